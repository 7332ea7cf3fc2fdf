r10 sign-off: the supply in one piece, and the ECO stage's timer against sign-off
================================================================================

A copy of r10's routed database was taken through fill, the final report and
the GDS without an ECO round, and the whole sign-off run judged it
(``signoff run signoff/msq.toml -j 6`` with ``-D flow=`` pointing at the
copy, 75 minutes, not recorded in runs/signoff.csv). The ECO stage was tried
on another copy of the same routed database.

.. code-block:: text

   SIGNOFF FAIL msq (not signed off): 20 passed; failed: structure, placement, grid, sdc; open: routing, ir, drc, lvs, slack, electrical
   figures: die_area_um2=56935 cell_area_um2=8745.7 power_mw=169.58 setup_slack_ns=-0.015163 hold_slack_ns=-0.008808

Structure, placement, grid and sdc fail only because their rows in
signoff/pending no longer have anything under them ("nothing fails under the
pending row"), and the rows were removed.

What closed
-----------

.. list-table::
   :header-rows: 1

   * - check
     - r9
     - r10
   * - grid: supply pins and shapes cut off
     - 329 VDD, 123 VSS
     - none
   * - static IR drop
     - not measured
     - VDD 2.09%, VSS 2.19%
   * - drc: V6 spacing
     - 11,699 markers, most in the grid's via arrays
     - 5, all at the array wires' jogs
   * - structure: unread inputs
     - 45 not listed
     - 45 listed with their reason
   * - sdc: scan ports' functional budget
     - refused at 0 ps
     - 1 ps accepted
   * - placement: taps
     - trunk buffer on a well with no tap
     - passes
   * - lvs: shorts, router violations
     - 20 shorts, 624 violations
     - 184 shorts, 403 violations
   * - setup at SS
     - -9.6 ps (12 endpoints)
     - -15.2 ps (3 endpoints)
   * - hold at SS, FF
     - -17.9 ps, -12.8 ps
     - -8.2 ps, -8.8 ps (9 and 22 endpoints)
   * - slew at SS
     - 16 pins over
     - 182 pins over

The drop is over the top's 1.5% share, as the estimate on the placed
database said (2.17% and 2.00%). The worst cells lie at the spine's west
end, on the rows nearest the north banks:

.. code-block:: text

   fail drop/VDD: 2.094 % (at most 1.5), 14.7 mV at wire5953 (0.918, 113.94)
   fail drop/VSS: 2.194 % (at most 1.5), 15.4 mV at hold10432 (0.297, 114.75)

Its cause is not yet read from the drop map. It rests on the register file's
typical-only power view and is an estimate.

The well check finds one n-well without a tap, under the trunk buffer at
(168.534, 143.03) um. The trunk rows have a tap at each end, but their
blockage keeps the filler cells out, so the buffer's well does not reach
them. The shorts are the router's violations at the north edge
(runs/msq r10_route) and one M3 short to VSS in the spine. The slew misses
are the scan enable's pins in ``u_wb`` and the crossbar, worst 574.9 ps,
which the tree's repair had met on placement parasitics.

ECO stage against sign-off
--------------------------

The ECO stage extracts in a session of its own, as sign-off does, and times
each mode at SS and FF in a session of its own. Before repair, on the same
routed database, its figures equal sign-off's:

.. list-table::
   :header-rows: 1

   * - func mode
     - ECO stage, before repair
     - sign-off
   * - setup at SS
     - -15.163 ps, 3 endpoints
     - -0.015163 ns, 3 endpoints
   * - hold at SS
     - -8.170 ps, 9 endpoints
     - -0.00817 ns, 9 endpoints
   * - hold at FF
     - -8.808 ps, 22 endpoints
     - -0.008808 ns, 22 endpoints
   * - slew at SS, FF
     - 182, 138 pins over
     - 182, 138 pins over

Shift mode agrees the same way. In r9 the old stage read hold -63.7 ps at
2,658 endpoints on the router's result, where sign-off read -17.9 ps at 33.
Its repair session, with both corners loaded, read hold at FF 0.9 ps worse
(-17.9 against -17.0 ps on r11b's database) and repairs against that.

On the copy of r10 the repair changed 176 cells (10 slew buffers, 3 faster
cells for setup, 161 hold buffers) in under 8 minutes, and its own timer
then read setup +6.5 ps and hold +5.2 ps (SS) and +5.0 ps (FF). In the last
trial the port nets were left untouched and the router had the flow's 12
passes. It ended at 611 violations (the router's own result had 403), 49 of
the rerouted nets with violations, so the stage stopped as it should and
wrote no repaired database. The round took 105 minutes, most of it in
detailed routing, and the router stopped once on a pin without an access
point (``u_wb.result_row[621]/SE``) before the stage retried. On that failed
round's database, which still holds shorts, ``make top-eco-timing`` read
setup +2.4 ps, hold +5.2 ps (SS) and +4.5 ps (FF) and 140 slew pins at SS:
the worst scan-enable pins (575 ps) were not repaired. No sign-off run was
made on it. The timer also matched sign-off at every one of the bank's
5,928 endpoints a side, mode and corner, to 0.001 ps.
