r19: release 1.2's first ``make signoff`` from a clean checkout
===============================================================

``make signoff NUM_CORES=12`` from a clean clone of commit b8ed39d with an
empty build folder, begun on 2026-12-23 at 13:28:55. It is the first build
of release 1.2: release 1.1's RTL (the saturating conflict counters, now
in ``rtl/``), release 1.0's floorplan, pins, supply grid, clock plan and
repair steps, and the spare cells of both levels. Commit fed8b1b (the flat
checks' handling of the spare flops' tied clocks, and documents) was pulled
into the clone during the top's build, before any own check ran; it
changes no flow script.

Result
------

.. code-block:: text

   SIGNOFF PASS msq_bank: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL msq (not signed off): 27 passed; failed: slack, electrical; not applicable: lock, frozen, antenna, rebuilt, faults
   make signoff: not signed off, failed: signoff-top

The top misses two things, both left by the ECO stage's reroute:

.. code-block:: text

   fail hold/func/FF: -0.002669 ns (at least 0), arr_wb_row[506] to u_wb.result_row[506]$_DFF_P_/D; 1 of 29094 endpoints miss, by 0.002669 ns in all
   fail slew/func/SS: 5 pins over; worst _43359_/Y 0.3511 ns (at most 0.32), u_load.g_beat[1].g_column[2].stored[61]$_DFF_P_/D 0.3283 ns (at most 0.32)

Every other check of the top passed: structure, equiv, LVS, routing, DRC,
IR, power, gatesim (24 of 24, the ``saturate`` run among them), bench,
coverage (100% of lines and branches), mutants (27 of 30, 17 of 20 in
control logic), crossings, clocks, SDC and ``record`` (17 of 17). The
ECO stage's timing before its Vt step read the same two misses to the
digit (``eco before func fast hold: -2.669 ps``, 11 slew pins before the
Vt swaps and 5 after), so its sign-off-equivalent sessions agree with
sign-off on this database.

Cause
-----

- Hold: the ECO stage repaired hold to +5.0 ps at FF on its estimated
  wires (``eco repaired repair timer fast hold: 5.026 ps``), then routed
  every net again in detail, and the routed wires took 7.7 ps from the
  port path ``arr_wb_row[506]`` to ``u_wb.result_row[506]``. Release 1.0's
  worst hold was the same kind of path (``arr_wb_row[4]``, +1.8 ps).
- Slew: ``_43359_`` (``INVx5`` on RVT) drives ``rd_b_index[1]`` to the
  eight banks; the Vt step did not swap it, because its own session reads
  that pin's slew within the limit where sign-off's sessions read 351 ps.
  ``net6121`` runs 147 um from ``wire6122``, the ``ld_data[317]`` port
  buffer (``BUFx16f`` on SLVT, at x = 81.2 um), east to the four load
  beats' ``stored[61]`` flops (x = 227.5 to 228.6 um): 328 ps at their D
  pins, and no Vt swap can help a driver that is already the strongest
  SLVT buffer.
- Neither path goes through a spare cell, and no spare drives anything;
  the two misses come from a placement and route of new RTL and spares
  that differ everywhere from release 1.1's.

The fixes (run r20, runs/msq runs) are a hold round in the Vt step
(``flow/msq/eco_vt.tcl``: cells on a failing hold path one Vt slower,
undone where setup then misses), the Vt step taking the slew misses that
the sign-off sessions logged, and a repeater stage
(``flow/msq/eco_slew.tcl``) for a slew miss that no Vt swap can take.

Own checks
----------

All passed in the clean run:

- ``xcheck``, the scan flush of the bank's 4 and the top's 37 chains;
- the floorplan checks of both levels;
- the spare checks and their self-tests at both levels (top below);
- flat timing in both modes at SS and FF, clock insertion and the Vt
  share;
- the hand-off views (``make top-views``, 17 min 31 s), the array pin
  order and its self-tests, the Liberty check (144 paths within 3 ps, no
  fault) and its self-test.

.. code-block:: text

   spares: 696 in 58 groups, 1.27% of 54958 logic cells (spares and tie cells excluded); 696 tie cells
   spares by kind (in the database): nand2 116, nor2 116, inv 116, buf 58, aoi21 58, oai21 58, xor2 58, mux2 58, dff 58
   farthest tie cell from its spare: 1.46 um (spare_g22_dff_0_tie)
   registers: 13606; farthest from a group: u_store.g_column\[3\].data_out\[36\]$_DFF_P_ at (283.58, 77.89) um, 15.69 um from spare_g45; 0 farther than 20 um
   PASS spare check: 696 spares in 58 groups, all tied, unloaded and as planned

The creation step planned 46 groups by share (1.1% of 49,923 logic cells at
global placement: 19 west of the fence, 8 in it and 19 east of it) and
added 12 for reach (4 west and 8 east, mostly at port registers along the
spine's north and south edges, away from the crowd), 58 in all. At the top the reach
sets the count, so the spares are 1.27% of the final logic cells, within
the plan's 2%.

Flat timing (both levels' netlists with sign-off's extraction of each):

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup worst
     - hold worst
     - across a bank edge, setup / hold
   * - ``func``, SS
     - +17.9 ps
     - +13.7 ps
     - +291.8 / +25.4 ps
   * - ``func``, FF
     - +174.4 ps
     - +0.4 ps
     - +573.2 / +6.3 ps
   * - ``shift``, SS
     - +5,386.1 ps
     - +13.7 ps
     -
   * - ``shift``, FF
     - +5,597.5 ps
     - +0.4 ps
     -

Clock insertion flat: 284.7 to 371.8 ps at SS with 87.1 ps of skew, 175.6
to 262.2 ps at FF with 86.6 ps (limits 595 ps and 100 ps). SLVT share
13.8% of the flat cells.

What the neighbours are given
-----------------------------

``scripts/release_compare.py`` on r19's views against release 1.1's (e2's
build at commit a7da203: its top LEF from ``make eco-views``, the bank's
LEF, and the array pin table that ``make top-pin-order`` wrote from e2's
final database, committed as runs/msq_eco e2_array_pins.csv):

.. code-block:: text

   macro msq_bank: size 75.6 x 52.38 um, 498 pins (498 in the old abstract), 516 pin shapes
   SAME
   macro msq: size 337.392 x 168.75 um, 3840 pins (3840 in the old abstract), 3870 pin shapes
   SAME
   array pin table: 2660 rows (2660 in the old table)
   SAME
   release_compare self-test: PASS (moved pin, lost pin, changed size and swapped row caught; equal inputs pass)

The array pin table of r19 is committed as r19_array_pins.csv. The
obstructions of each abstract (one shape a layer) are printed and not
judged.

Wall time
---------

.. code-block:: text

   make signoff: started 2026-12-23 13:28:55 at commit b8ed39d
   bank-views       2026-12-23 13:28:55  13:45:22    0 h 16 min 27 s  exit 0
   signoff-bank     2026-12-23 13:45:22  14:01:31    0 h 16 min 09 s  exit 0
   top-final        2026-12-23 13:45:22  15:55:05    2 h 09 min 43 s  exit 0
   xcheck           2026-12-23 15:55:05  15:55:29    0 h 00 min 24 s  exit 0
   bank-scan-flush  2026-12-23 15:55:29  15:56:42    0 h 01 min 13 s  exit 0
   top-scan-flush   2026-12-23 15:56:42  16:10:52    0 h 14 min 10 s  exit 0
   bank-check       2026-12-23 16:10:52  16:10:54    0 h 00 min 02 s  exit 0
   top-check        2026-12-23 16:10:54  16:11:03    0 h 00 min 09 s  exit 0
   spare-checks     2026-12-23 16:11:03  16:11:16    0 h 00 min 13 s  exit 0
   top-views        2026-12-23 16:11:16  16:28:47    0 h 17 min 31 s  exit 0
   top-pin-order    2026-12-23 16:28:47  16:28:51    0 h 00 min 04 s  exit 0
   top-pin-order-test 2026-12-23 16:28:51  16:29:08    0 h 00 min 17 s  exit 0
   top-liberty-check 2026-12-23 16:29:08  16:31:44    0 h 02 min 36 s  exit 0
   top-liberty-check-test 2026-12-23 16:31:44  16:31:47    0 h 00 min 03 s  exit 0
   signoff-top      2026-12-23 15:55:05  16:42:54    0 h 47 min 49 s  exit 2
   flat-checks      2026-12-23 16:42:54  16:59:31    0 h 16 min 37 s  exit 0

3 h 31 min in all, within the 4.5 h aim: the top's sign-off now runs beside
the own checks and views, and the flat checks, which read its results,
come after it. Inside ``top-final`` the first detailed route took 37 min
and the ECO stage 59 min.

Layout
------

.. image:: r19_spares.png

The routed top with the spare cells in magenta and a frame 2 um around
each of the 58 groups: spread over the spine in proportion to its cells,
denser in the front-end fence at the centre, and with the groups that
reach adds along the spine's north and south edges.
