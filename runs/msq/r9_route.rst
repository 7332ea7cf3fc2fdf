r9: the top on floorplan revision 1 with the per-column clock gates
====================================================================

The RTL of commit 7312e04 (one clock gate per bank column, store-row
enables registered a cycle early) on the flow of commit c196979, against
the routed bank's views (bank r8): 6 threads to global route, 10 and then
12 for detailed routing.

Placement and clock tree
------------------------

.. code-block:: text

   Front-end fence 40.07 x 61.83 um at x 148.66, 8998 cells, 1164 um2 of cells
   clock trunk: clkbuf_trunk_channel at (168.048, 142.830), clkbuf_trunk_spine at (168.048, 114.480), 5819 loads
   clock balance 0: registers 346.6 ps, bank clock pins 165.6 ps, lead 181.1 ps, target 142.7 ps
   clock balance 3: registers 346.8 ps, bank clock pins 209.5 ps, lead 137.3 ps, target 142.7 ps
   [INFO RSZ-0046] Found 2831 endpoints with hold violations.
   pass density (west 42.2% of 9213 um2, fence 45.5% of 2498 um2, east 41.0% of 9213 um2)

The tree's repair left no setup violation at the flow's 10 ps margin (SS,
placement parasitics) and placed 2,087 hold buffers (214 um2); cell area
went from 8,067 to 8,805 um2. No clock-gate enable fails setup any more.

Clock insertion and skew across both levels after the tree
(scripts/clock_insertion.sh, top with placement parasitics, the routed
bank's database with placement parasitics, so estimates):

.. list-table::
   :header-rows: 1

   * - corner
     - top registers (ps)
     - bank leaves (ps)
     - all (ps)
     - skew (ps)
   * - SS
     - 300.0 to 345.3
     - 327.3 to 363.0
     - 300.0 to 363.0
     - 63.0
   * - FF
     - 184.0 to 239.1
     - up to 254.3
     - 184.0 to 254.3
     - 70.4

Each column's gate now drives 128 flops under its own column, and the
leaves of one gate spread by 2.6 to 15.7 ps (median 5.5 ps, SS, the
session's own estimate), where a whole-row gate's spread by up to 94 ps in
trial A. Skew meets 100 ps at both corners with 30 ps to spare, so the
top was routed.

Global route
------------

CUGR ended with a total wire overflow of 1,225 (trial B: 1,758; r7:
40,880). The guides' map (runs/msq/r9_guide_map.png, make top-guide-map)
has its hot spots in the spine's middle third, on M4 mostly:

.. code-block:: text

   layer  mean  p99   max   gcells over 0.9  over 1.0
   M3     0.49  1.07  1.71      3625      2181
   M4     0.60  1.18  1.68      9578      5216
   M6     0.39  0.90  1.46       623       623

Detailed routing started on this overflow, since it was small and spread
thin.

Detailed route, first attempt (stopped)
---------------------------------------

.. code-block:: text

   violations after each pass: 20,579  3,024  2,266  1,057  907  846  805  786  774  773  712  630

A pass took 3 to 4 minutes from the fifth on. After five passes, 657 of the
846 violations stood at the north die edge over the banks, 625 of them over
columns 1 and 2, all on the array pins' nets (arr_wb_row, arr_rd_acc,
arr_rd_b, arr_wb_tag), as shorts and end-of-line and spacing faults on M2
to M6 within 0.3 um of the edge:

.. code-block:: text

   Metal Spacing   srcs: net:arr_rd_acc[181] inst:u_bank1   bbox = (117.5570, 168.4490) - (117.9710, 168.5120) on Layer M6
   Metal Spacing   srcs: inst:u_bank1 net:arr_wb_row[252]   bbox = (158.8320, 168.4490) - (158.8500, 168.4660) on Layer M3

The bank's abstract blocks M1 to M6 from its edge at the spine up to
52.079 um, 0.3 um short of its outer edge (LEF OBS RECT 0.54 0 75.06
52.079), and the router used that open strip to jog the array wires into
their M7 pins, against the blockage. Columns 1 and 2 hold their 640 pins on
fewer free tracks, since the centre group takes part of theirs. At 3 to 4
minutes a pass the router would have needed about three more hours for its
64 passes, so it was stopped after twelve.

Detailed route, second attempt (stopped)
----------------------------------------

The strip was closed on M1 to M6 before routing (an obstruction along each
bank's outer edge). The violations rose instead: the first pass ended
with 37,667 violations (20,579 without the strips) and the second stood at
44,314 at 70%, so the run was stopped and the obstruction dropped.

Detailed route, third attempt
-----------------------------

As the first, with the router stopped after 12 passes, 14 threads, 64
minutes. It repeated the first attempt pass for pass and ended with 624
violations:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 630.
   [INFO DRT-0199]   Number of violations = 624.
   Design area 40485 um^2 71% utilization.

ECO stage
---------

On the router's result with OpenRCX parasitics, both corners loaded:

.. code-block:: text

   eco before:
   worst slack max 227.6
   worst slack min -63.7
   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0046] Found 2658 endpoints with hold violations.
           0 |       0 |       0 |            0 |    +0.0% | -63.676 | -17263.979 | u_ins_if/valid_in$_DFF_P_/D

Hold with extracted parasitics misses by up to 63.7 ps, where the tree's
repair had met a 10 ps margin with placement parasitics. The stage's hold
repair ran single-threaded with the incremental global route open and had
not finished its first report line after 10 minutes. So that the pass
reaches a whole sign-off run in this session, fill, the final report and
the GDS were built from the router's own result in a copy of the work
folder, and that database is the one judged below; the ECO stage went on
beside it. It was stopped after 25 minutes, still in its first hold pass,
to leave the cores to the sign-off run; its result was never written. A
repair of that size needs a different order (hold repair before the
incremental global route is opened, or with the sign-off run's SPEF), which
is open.

Whole sign-off run
------------------

``signoff run signoff/msq.toml -j 14 --record`` on that database
(``-D flow=`` pointing at the copy), both modes, after the scan outputs'
functional budget was set to the whole cycle (commit cb75c5e; the database
was built against the older 480 ps, which is stricter). Its SS timing audits
took 40 minutes on one thread each, and the whole run 44 minutes. It ended
SIGNOFF FAIL and recorded its figures in runs/signoff.csv (setup -9.6 ps,
hold -17.9 ps, die 56,935 um2, cell area 8,746.9 um2, 169.6 mW). What it
found, by check:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - bench, coverage, mutants, gatesim, equiv, rtl, crossings, power, macros, corners, parasitics, size
     - pass; gate-level simulation of the routed netlist passes every run. Those of these with a row in
       signoff/pending are reported as failing only because the row was stale ("nothing fails under
       the pending row"), and the rows are removed
   * - slack
     - setup at SS -9.6 ps (12 endpoints, u_decode/dec[8] to u_issue/row_busy[15]); hold -17.9 ps at SS
       (8 endpoints, scan_in[34] to a store-row SI pin) and -12.8 ps at FF (33 endpoints, worst
       u_wb.op_data[380] to u_load.g_beat[2].g_column[2].stored[117]/SI)
   * - electrical
     - 16 pins over the 320 ps slew limit at SS (worst scan_out_buffer_32/Y, 338.5 ps); scan_in[34]
       meets logic without a port buffer
   * - structure
     - arr_rd_tag[6] and [15] constant (the slot's bank set; now listed under [[allow]] with that reason);
       45 unread inputs, among them ins_data[21:23] and arr_wb_tag[6] and [13], not yet listed
   * - placement, lvs wells
     - the trunk's channel buffer stands on a well with no tap (the trunk rows have none)
   * - grid, ir, lvs opens
     - VDD and VSS are not in one piece: 329 and 123 pins, on the spine's first and last rows and the
       trunk rows, reach no strap, so the drop is not measured
   * - routing, lvs shorts
     - the router's 624 violations: 639 entries in the sign-off's list, on the array pins' nets at the
       north edge, and 20 shorts between them (two with a supply)
   * - sdc
     - the scan outputs' functional output delay of 0 is refused (sign-off wants a budget above zero), so
       the 480 ps budget is restored
   * - drc (116 of 578 windows)
     - 11,699 V6 spacing markers in the grid's M6 to M7 via arrays in the spine (add_pdn_connect needs a
       wider -cut_pitch there), and 16 markers on M4, M6, V4 and M6 bends at the north edge

Cause and next round
--------------------

The array pins' violations come from the wires' last micrometre into their
M7 pins over the banks, which the router jogs through the strip that the
bank's abstract leaves open (above). Closing the strip outright made
routing worse. The next round should give the abstract a blockage to the
bank's edge (write_abstract_lef without the 0.3 um margin) or keep the
pins off adjacent tracks in columns 1 and 2, and it should connect the
spine's edge rows and the trunk rows to the grid and put taps in the trunk
rows. The timing misses are small enough for the ECO stage once its hold
repair runs in time.
