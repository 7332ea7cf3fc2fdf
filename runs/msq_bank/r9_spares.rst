r9: release 1.2's bank, with spare cells
========================================

The bank of release 1.2: release 1.0's RTL, floorplan, pins, supply grid,
clock plan and repair steps, with the spare cells that
``flow/common/spares.tcl`` creates after global placement. ``make
bank-views NUM_CORES=12`` built it from the RTL at commit b8ed39d in the
work tree (about 20 min), and ``make signoff`` from a clean clone of the
same commit (run r19 of the top, runs/msq r19_signoff) built it again in
16 min 27 s: both final databases are byte for byte the same (equal SHA-1
sums of ``6_final.odb``).

Sign-off
--------

``make signoff-bank NUM_CORES=3`` in the work tree, where the lock is
compared, and the clean run's own bank sign-off (lock not applicable):

.. code-block:: text

   SIGNOFF PASS msq_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``signoff run signoff/msq_bank.toml --release -j 3`` on the same
database, in the work tree at commit fed8b1b (the bank's flow and
configuration as at b8ed39d), with the lock compared:

.. code-block:: text

   SIGNOFF PASS msq_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``structure``, ``equiv``, ``lvs`` and every timing group pass with the
spares in the netlist; none of them needed an entry for the spares.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 and 1.1 (r8)
     - release 1.2 (r9)
   * - setup at SS
     - +22.7 ps
     - +16.8 ps
   * - hold at FF
     - +6.3 ps
     - +7.1 ps
   * - clock latency, skew at SS
     - 162.6 ps, 24.4 ps
     - 165.0 ps, 21.5 ps
   * - static IR drop VDD / VSS (estimate)
     - 0.92% / 1.15%
     - 0.92% / 1.15%
   * - power (estimate)
     - 17.345 mW
     - 17.350 mW
   * - cell area
     - 1,688.2 um2
     - 1,700.9 um2
   * - placed cells
     -
     - 8,921
   * - mutants by its own bench, all / control
     - 93.3% / 85.0%
     - 93.3% / 85.0%

The worst setup path is the same in both runs: ``rst_n`` through its input
buffer to ``acc_write_in``, a port path whose budget counts from the mean
clock arrival. The data arrival is 8.9 ps later (the input delay 2.5 ps
later, since the mean arrival rose, and the input buffer's net 1.0 fF
heavier) and the capture clock 3.1 ps later: a different placement of the
same port path, not a path through a spare cell, since no spare drives
anything. The margin stays above the targets.

Spare check
-----------

``make bank-spare-check`` on the final database:

.. code-block:: text

   spares: 84 in 7 groups, 0.97% of 8625 logic cells (spares and tie cells excluded); 84 tie cells
   spares by kind (in the database): nand2 14, nor2 14, inv 14, buf 7, aoi21 7, oai21 7, xor2 7, mux2 7, dff 7
   farthest tie cell from its spare: 2.73 um (spare_g03_nor2_0_tie)
   registers: 2740; farthest from a group: u_opreg.g_entry\[29\].stored\[23\]$_DFF_P_ at (24.70, 51.44) um, 16.63 um from spare_g03; 0 farther than 20 um
   PASS spare check: 84 spares in 7 groups, all tied, unloaded and as planned

The creation step planned seven groups (1.1% of the 7,623 logic cells at
global placement, 84 spares) and needed none more for reach: its farthest
register was 15.9 um from a group's centre before legalization.
``make bank-spare-check-test`` broke the database in the check's session
and got exactly the expected faults: ``connected``, ``reach``,
``removed``, ``resized``, ``touchable``, ``unplaced``, ``unplanned`` and
``untied``.

The bank's LEF abstract against release 1.1's (``make release-compare``,
release 1.1's bank being release 1.0's, from run r18):

.. code-block:: text

   macro msq_bank: size 75.6 x 52.38 um, 498 pins (498 in the old abstract), 516 pin shapes
   obstructions (not judged): old LVTN 1, LVTP 1, M1 1, M2 1, M3 1, M4 1, M5 1, M6 1, RVTN 1, RVTP 1, SLVTN 1, SLVTP 1; new LVTN 1, LVTP 1, M1 1, M2 1, M3 1, M4 1, M5 1, M6 1, RVTN 1, RVTP 1, SLVTN 1, SLVTP 1
   SAME

Layout
------

.. image:: r9_spares.png

The routed bank with the spare cells in magenta and a frame 2 um around
each group: three in the upper half, where the logic spans the full
width, and four in the lower half between the register-file macros
(purple).
