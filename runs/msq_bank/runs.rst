Bank partition runs
===================

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cell area (um2)
   * - r1, stand-in
     - detailed placement
     - +147.5
     - 0
     - -9.3 (ideal clocks)
     - 
     - 
     - 1,760
   * - r2, first RTL
     - detailed placement
     - +95.7
     - 0
     - -10.8 (ideal clocks)
     - 
     - 
     - 1,533
   * - r3, CI from clean
     - detailed placement
     - +95.7
     - 0
     - -10.8 (ideal clocks)
     - 0 (trial route)
     - 
     - 1,533
   * - r4, first clock tree
     - clock tree, stopped in hold repair
     - +57.6
     - 0
     - -54.9 (SS, before repair)
     - 
     - 
     - 1,642
   * - r5, first detailed route
     - detailed route, stopped after iteration 1
     - +19.4
     - 0
     - +9.9 (FF)
     - 0
     - 1,577 (router)
     - 1,681
   * - r6, routed
     - GDS, views, sign-off
     - +25.0
     - 0
     - +5.1 (FF)
     - 0
     - 0
     - 1,689

   * - r7, sign-off of r6
     - whole sign-off run, SIGNOFF PASS
     - +25.0
     - 0
     - +5.1 (FF)
     - 0
     - 0
     - 1,689

   * - r8, floorplan revision 1 (75.6 x 52.38 um), whole sign-off run, SIGNOFF PASS
     - GDS, views, whole sign-off run
     - +22.7
     - 0
     - +6.3 (FF)
     - 0
     - 0
     - 1,688
   * - r9, release 1.2 with spare cells (84 in 7 groups), SIGNOFF PASS; rebuilt byte for byte by ``make signoff`` r19
     - GDS, views, whole sign-off run (runs/msq_bank r9_spares)
     - +16.8
     - 0
     - +7.1 (FF)
     - 0
     - 0
     - 1,701
