r8: the bank on floorplan revision 1, signed off
================================================

The bank's RTL is unchanged since r7; only its width excess grew from 11 to
23.3 um, as the top's revised floorplan asks. The flow of commit c196979
rebuilt it from the floorplan to GDS and views at 4 threads (detailed
routing 19 minutes, 0 violations), and the whole sign-off run of the same
tree, with the new feed points below, gave SIGNOFF PASS and was recorded.

.. code-block:: text

   outline: cells 1514.6 um2, macros 468.2 um2, core 74.5 x 51.3 um, die 0 0 75.600 52.380
   pass utilization (52.4%, 75.60 x 52.38 um)
   [INFO DRT-0199]   Number of violations = 0.
   PASS  ir           2 of 2 items passed, 855 s
   PASS  drc          3 of 3 items passed, 982 s
   SIGNOFF PASS msq_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: die_area_um2=3959.9 core_area_um2=3822.9 cell_area_um2=1688.2 power_mw=17.345 setup_slack_ns=0.022679 hold_slack_ns=0.006258

The first sign-off run of this database failed only its IR check: the feed
points in signoff/msq_bank.toml were still those of the 57.78 um tall bank,
and the top row of them lay above the new outline ("power.sources: ['M6',
6.272, 55.437] lies on no wire of VDD"). flow/msq_bank/power_sources.tcl
printed them again from the routed database (seven columns of the top's M7
straps, ten M6 straps a net), and the second run passed.

.. list-table::
   :header-rows: 1

   * - figure
     - r7 (68.688 x 57.780 um)
     - r8 (75.6 x 52.38 um)
   * - die area (goal 4,050 um2)
     - 3,968.8 um2
     - 3,959.9 um2
   * - setup at SS
     - +25.0 ps
     - +22.7 ps
   * - hold at FF
     - +5.1 ps
     - +6.3 ps
   * - clock latency, skew
     - 165.9 ps, 19.6 ps
     - 162.6 ps, 24.4 ps
   * - static IR drop (1.5% per level)
     - 1.28% VDD, 1.15% VSS
     - 0.92% VDD, 1.15% VSS
   * - mutants (own bench alone)
     - 30 of 30, 19 of 20 (93.3%, 85.0%)
     - 30 of 30, 19 of 20 (93.3%, 85.0%)

The longer rows did not raise the drop: the feed points stand on every M6
strap, 5.4 um apart, and the shorter bank has fewer cells a strap. The drop
rests on the register file's typical-only power view and is an estimate.
Hold at FF keeps +6.3 ps, so flat timing across both levels still decides
the bank's hold margin.
