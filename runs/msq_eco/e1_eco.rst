e1: the release 1.1 ECO on release 1.0's routed top
===================================================

Release 1.1 makes the ring's conflict counters stop at 65,535 (interface
document, Configuration ring). Run e1 made the change as an ECO on release
1.0's final top database, with the steps of ``eco/rules.mk`` at
``NUM_CORES=12`` on 2026-12-23. The released database came from a clean
``make signoff NUM_CORES=12`` of commit d35b326 (run r17, see below), and
the ECO's scripts are those of commit 7db36e9 with the filler and routing
fixes of the next commit.

Release 1.0's database
----------------------

Run r17 rebuilt release 1.0 from a clean clone of commit d35b326: the bank
from RTL to views in 16 min 39 s, the bank's sign-off in 16 min 57 s
(SIGNOFF PASS, with the bank's release figures), and the top to its final
database in 2 h 10 min 8 s. Its ECO stage logged the six trimmed stacks and
the five pad-check markers of r15 at the same places. The top's sign-off
and own checks of r17 were stopped after they had started, to give the
machine to the ECO; release 1.0's top sign-off figures below are r15's.
The ECO's own sign-off compares its final database with r17's.

The patch
---------

``make eco-synth`` runs the top's own synthesis on the patched RTL (21 s).
A change of one module moved ABC's mapping across the whole top (other
masters and Vt flavours in every module), so the changed registers cannot
be found by comparing the netlists' text. ``make eco-cones`` runs
``eco/cones.py``, which matches the 13,607 registers of the two netlists by
name and proves each register's next-state function equal or not with
Yosys's ``equiv_simple``, each unproven point then getting a miter of its
own (``sat -prove``).

.. code-block:: text

   registers compared        13607
   registers proved equal    13575
   registers changed         32
   registers undecided       0
   other compare points      4263
   other points not equal    0
   cells in new cones        119
   run time                  200.1 s

The 32 are ``u_ring.pair_count[15:0]`` and ``u_ring.load_count[15:0]``.
Their new cones hold 119 cells on 784 sites. Their 36 inputs are the
outputs of registers: the counters themselves, ``u_issue/pair_conflict``,
``u_load.load_conflict``, ``hold_done`` and the core reset register. The
script checked every name of the patch against the released database, and
that the database's scan flop with SE at 0 holds the synthesised flop's
state. Its self-test (``make eco-cones-selftest``) was run once on the
netlists of r17: equal netlists give no change, a buffer in place of an
inverter shows the registers that it drives, and a lost register, a broken
netlist or Liberty and a wrong name each stop the script.

Goals, set from the patch before its routing ran (``signoff/msq_eco.toml``):
no released cell moved or resized, at most 903 cells added and 936 removed
(fillers counted, one a site of the new cells), and at most 310 nets routed
again (the cones' 155 nets and as many again for the detailed router's
neighbours).

The edit
--------

``make eco-final`` runs ``eco/apply.tcl`` on the released database and
then the flow's own fill, final report and GDS merge. The script opens an
incremental global route, takes the fillers out, adds the 119 cells,
connects them to the registers' nets, moves the 32 D pins to the new cones
and removes what then drives nothing. The new cells start at the mean of
their pins and are legalised with every other cell locked. The rows are
filled again, and a filler that stands where a released one stood, of the
same master, takes its name back. Only the nets whose pins changed lose
their wires and are routed again.

.. code-block:: text

   eco: 148673 cells in the released database, 119 cells in the patch
   eco: 91430 fillers taken out
   eco: 119 cells added, 32 register inputs moved to them
   eco: 92 dead cells and 92 dead nets removed
   eco: new cells legalized, at most 0.68 um from their start, 0.5 min
   eco: 91152 fillers as released, 278 released fillers removed
   eco: 156 nets to route again, 0.6 min
   eco: net10014 at u_xbar.xbar_acc\[195\]$_DFF_P_/SE loses its wires
   eco: 0 router violations left, 19.3 min
   eco: cells added 388 (fillers included), removed 370, resized 0; 157 nets routed again

The first detailed route stopped in pin access on a scan-enable pin that
the ECO had not touched (DRT-1231, as in the release's own ECO stage). That
net lost its wires and the second route ran four passes: 152, 36, 31 and 0
violations, at a peak of 16.1 GB. The 92 removed cells are the old cones:
86 gates from ``_56795_`` to ``_56882_``, five from ``_57670_`` to
``_57674_``, and one inverter in ``u_issue`` that only the old cones used. They are
listed under the ECO level's ``[frozen]`` exceptions with their reason.
Two earlier attempts of the step failed and were fixed: put back by name,
the released fillers overlapped the legaliser's new ones (DPL-0033), and
the router's command line was given to ``tee`` in pieces.

Sign-off's figures of what changed (``[frozen]``) count the logic cells and
every net whose wiring differs:

.. list-table::
   :header-rows: 1

   * - figure
     - e1
     - goal
   * - cells added
     - 119
     - at most 903
   * - cells removed
     - 92
     - at most 936
   * - cells resized
     - 0
     - 0
   * - cells moved
     - 0
     - 0
   * - nets rerouted
     - 263
     - at most 310

Ports, pins, pin order, outline and the clock tree are unchanged, and no
other released cell moved. The router moved 106 nets beyond the 157 that
the script routed again: the detailed router keeps no wire fixed, as
``signoff help closing`` warns. The fillers that the ECO placed again were
not counted by the placement item.

Layout
------

``make eco-picture`` draws the ECO's final top as release 1.0's picture
is drawn (``make top-picture``), and a window around the new cones.

.. list-table::
   :header-rows: 1

   * - release 1.0 (runs/msq r15_routed.png)
     - release 1.1, e1 (e1_routed.png)
   * - .. image:: ../msq/r15_routed.png
          :width: 100%
     - .. image:: e1_routed.png
          :width: 100%

At this scale the two are alike: 119 cells on 784 sites among the spine's
cells do not show. ``e1_new_cones.png`` is the window that holds the new
cones: the new cells in red, every other
cell drawn dark (registers brown), and the wires of the nets that the ECO
routed again coloured by layer (M2 blue, M3 green, M4 yellow, M5 pink, M6
and M7 white). Most new cells stand in one cluster at the east end of the
window, with a few single cells to the west, joined to it by long
wires.

.. image:: e1_new_cones.png
   :width: 100%

Sign-off
--------

``make signoff-eco`` at 12 cores, the first time without the exception list
and without the ECO level's row in ``runs/signoff.csv``:

.. code-block:: text

   FAIL  frozen       5 of 6 items passed, 334 s
           fail placement: 92 changes: _56795_ (removed), _56796_ (removed), ...
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL msq_eco (not signed off): 29 passed; failed: frozen, record

The removed cells were then listed under ``[frozen]`` with their reason,
the ECO level's rows were added to ``runs/signoff.csv``, and the second run
(``make signoff-eco NUM_CORES=12 SIGNOFF_ARGS=--record``, 36 min, in the
work tree, where the lock is compared) passed:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 386 s
   PASS  goals        8 of 8 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS msq_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

Then ``signoff run signoff/msq_eco.toml --release -j 12`` on the same
data, with the lock compared and the recorded figures checked (34 min,
beside a CI run):

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  frozen       ...
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS msq_eco: 31 passed; not applicable: antenna, rebuilt, faults

In the first run, every check other than those two passed, among them gatesim (every run, ``saturate`` too,
from four starts on the patched synthesis and on the final netlist with
the banks inside), equiv, rtl, routing, LVS, DRC, IR and the goals.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (r15)
     - release 1.1 (e1)
   * - setup, ``func`` SS
     - +3.56 ps
     - +3.48 ps (``u_decode/dec[9]`` to ``u_issue/seq_entry[2][4]``)
   * - hold, ``func`` FF
     - +1.822 ps
     - +1.823 ps (``arr_wb_row[4]`` to ``u_wb.result_row[4]``)
   * - hold, ``func`` SS
     - +8.063 ps
     - +8.086 ps (``ld_data[261]``)
   * - static IR drop, VDD / VSS (estimate)
     - 1.41% / 1.42%
     - 1.41% / 1.42%
   * - power (estimate)
     - 169.14 mW
     - 169.15 mW
   * - cell area
     - 8,822.8 um2
     - 8,825.5 um2
   * - routing, LVS, DRC
     - clean
     - clean (0 violations, 0 shorts, 0 of 58,217 nets open)

The worst paths are those of the release: the new cones are not on them.
The setup path lost 0.08 ps; its cause was not traced.

Pad-check markers on ``_05405_``
--------------------------------

The release's ECO stage read five markers of one net, ``_05405_``, in the
router checker's box around a trimmed stack (runs/msq r15_signoff), which
sign-off's routing check did not find. We read them on r17's final
database, which gives the same five, with the scripts and logs in
``pad_markers/``:

- In the layout, ``_05405_`` has one continuous M3 wire where the marker
  reports a 0.008 um gap between two via pads. In the GDS the M3 there is
  one rectangle, 0.018 x 0.448 um, with no width, spacing, notch, corner or
  end-of-line finding against the technology LEF's M3 rules (each of those
  KLayout checks was first seen to fail on a GDS made to break it).
- The checker works in tiles of 7 x 7 global-routing cells (3.99 um), each
  loading the shapes within 2.0 um of it. One tile's loaded area ends at
  x 113.720 um, and the net's M3 track lies 0.004 um past it, so that tile
  sees the two vias' pads but not the wire that joins them. The markers
  come and go with the boxes that reach that tile column, whatever their
  size:

  .. code-block:: text

     box check: stack04 (112, 106.81) - (116, 110.81) 0 markers
     box check: stack06 (111, 105.81) - (117, 111.81) 5 markers
     box check: stack20 (104, 98.81) - (124, 118.81) 9 markers
     box check: marker (113.70, 111.50) - (113.76, 111.58) 0 markers
     box check: cols27_28 (112.0, 111.50) - (113.8, 111.58) 5 markers
     box check: cols28_29 (113.7, 111.50) - (115.5, 111.58) 0 markers

- With the global-routing grid moved (origin shifted by 0.5 um, or cells
  of 0.6, 13.1, 17 or 21.3 um), the pad check's box shows none. The whole
  die on the flow's grid gives 270 markers, all within 0.042 um of a tile's
  loaded-area edge, and none of their 130 M3 boxes has a finding in the
  GDS. On a 0.6 um grid the whole die gives 240 others, none on
  ``_05405_``.

The markers are therefore not in the layout, and the ECO has nothing to
remove there. The pad check still counts such markers, so it stays a
report that decides nothing, and sign-off's routing check judges.

Wall time
---------

.. list-table::
   :header-rows: 1

   * - step
     - wall time
   * - ``eco-synth``
     - 21 s of synthesis
   * - ``eco-cones`` (proof and name check)
     - 3 min 20 s
   * - ``eco-route`` (``eco/apply.tcl``, both routes)
     - 19.5 min
   * - fill, final report and GDS merge
     - 2 min 50 s
   * - ``signoff-eco`` at 12 cores, beside CI
     - 37 min

Own checks and views
--------------------

On e1's data, with the records beside this file:

- ``make eco-xcheck``: the four-state reset check on the patched RTL, as
  written and as muxes, XCHECK PASS (e1_own_checks.txt).
- ``make eco-scan-flush``: all 37 chains, 35,483 scan flops, shifted
  through the final netlists of both levels (e1_own_checks.txt).
- ``make eco-flat-checks``: no setup or hold violation in either mode at SS
  and FF (setup +3.5 ps at SS, hold +4.0 ps at FF, +6.1 ps across a bank
  edge); insertion 273.6 to 352.9 ps with 79.3 ps of skew at SS and 172.2
  to 245.4 ps with 73.2 ps at FF; SLVT 14.0% of 125,345 flat cells
  (e1_flat_checks.txt). The first Vt share run read the top alone, because
  the target named only the top's netlist; the target now names both.
- ``make eco-views`` and ``make eco-liberty-check``: 144 paths within 3 ps
  and no fault (e1_liberty_check.txt). Against release 1.0's check, two
  paths moved by 0.1 ps.

Release 1.0's own flat hold at FF was +4.1 ps and +6.2 ps across a bank
edge; the ECO's reroute took 0.1 ps of each.

What was not run
----------------

- ``make signoff`` as a whole, from a clean checkout, with the ECO steps:
  the steps above ran one by one on r17's databases. ``make eco-synth``
  was run through its target once, into a scratch folder, and gave the
  same netlist as the step above apart from its source-path attributes.
- Release 1.0's top sign-off and own checks on r17's databases.
