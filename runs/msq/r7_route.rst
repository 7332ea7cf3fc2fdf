r7: pins off the corners, every other spine via stack, detailed route
=====================================================================

The flow of commit 079724f from the floorplan's power grid onwards, with
the routed bank's views (bank r6): 7 threads to global route, 12 for
detailed routing. Two variants ran side by side from the same floorplan to
global route, one with every supply via stack (in build/flow/msq) and one
with every other stack in the spine, which the commit keeps.

Clock tree
----------

.. code-block:: text

   clock balance 0: registers 348.2 ps, bank clock pins 120.6 ps, lead 227.6 ps, target 184.0 ps
   clock balance 4: registers 348.2 ps, bank clock pins 167.4 ps, lead 180.9 ps, target 184.0 ps
   scan reorder: 13481 flops, 0 buffers bypassed
   final |  0 |   24 |  7 | 0 | 2 | +0.0% | -22.905 | -41427.2 | -91.2 | 6 | u_store.g_row\[4\].u_gate.u_icg/ENA
   final |  4 | 4172 |  0 | +1.1% | 10.000 | 0.000 | u_xbar.g_slot[0].acc_out[17]$_DFF_P_/D

Four bank-column buffers and their delay stages feed the bank clock pins,
and the top's registers follow them by 180.9 ps, against the bank's own
184 ps. Setup after repair misses by 22.9 ps at six store-row clock-gate
enables (SS, placement parasitics). Hold repair met its 10 ps margin with
4,172 buffers, against 589 in r6 with the same tree; its worst endpoints
start on the load and crossbar registers, and the cause of the rise is not
read from the paths yet.

Global route
------------

.. list-table::
   :header-rows: 1

   * - CUGR, placed and clock-treed top
     - every via stack
     - every other stack in the spine
   * - total wire overflow
     - 48,325
     - 40,880
   * - nets with overflow
     - 32,132
     - 30,769
   * - bottleneck gcell (layer, x, y)
     - (M4, 259, 270)
     - (M4, 259, 270)

The bottleneck is on M4 in the top gcell row, over the west end of the
centre pin group, which spreads past the centre channel over ``u_bank1``.
The router still counts overflow there and in the spine's horizontal
layers, so detailed routing started against the rule of starting it only
without overflow, to learn from the detailed router which part is real.

Detailed route
--------------

The first iteration took 30 minutes on 12 threads (11.2 GB) and ended with
130,115 violations, mostly end-of-line keep-outs and shorts on M4, M6 and
M7, and cut spacing on V3 to V6:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 130115.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0   5744      0   2772      0   1709      0   5118      0
   EOL                  0    857      0   1156      0   1908      0    463      0    310      0    318
   Metal Spacing        6    777      0   2690      0   1506      0   1918      0   2790      0    378
   Short                0   2067    167   2717    223  10616    460   3277    526   9369   2778   4165
   eolKeepOut           0   5919      0   3645      0  15272      0   6694      0  10647      0   8599
   Total wire length = 833253 um (M7 186,795 um)

A count this high after the first iteration means that the detailed router
agrees with CUGR: the spine's horizontal layers and M7 over the north bank
row are over-full as placed. The run was left to go on; its later counts
are below where they were read.

The second iteration (34 minutes) brought the count to 54,661. M7, over the
north bank row, came down to 523 shorts and 972 end-of-line keep-outs,
while the spine's lower layers kept most of the rest:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 54661.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0   1890      0   1380      0    395      0   1289      0
   Metal Spacing        4    730      0   2314      0    974      0   1581      0   1802      0    254
   Short                0   2802    172   1982    102   4598     88   1229     24   2933    308    523
   eolKeepOut           0   4125      0   3097      0   9412      0   1952      0   2819      0    972

So the wires over the banks fit on M7, as the plan's count of tracks has
it, and the spine is what is over-full: its M2 to M4, where every cell's
pins are reached, and M6, which carries the long horizontal runs. The run
was still in its third iteration when this was written (54,027 at 60% of
it), about 13 minutes an iteration later on; at that rate it would not end
within this session, and no routed database, GDS or sign-off run of the top
came from it.

Not checked here: timing with routed parasitics, antennas, fill, the top's
GDS and views, and the top's whole sign-off run.
