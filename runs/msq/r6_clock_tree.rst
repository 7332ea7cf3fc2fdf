r6: the top's clock tree, and the first detailed route
======================================================

The flow of commit 681573f from synthesis, with the routed bank's views
(bank r6) at SS and FF, through the clock tree, CUGR global routing and
the start of detailed routing, on 8 threads.

Why FastRoute overflowed
------------------------

Trial routes of r5's placed database (kept in the plan, Array wires over
the banks) read the router's own capacity in the database's gcell grid:

- FastRoute, M2 to M7 (the flow's range): over a bank, M7 is blocked on
  all 9 tracks of each 0.57 um gcell; over a channel or the spine, 1 of 9
  (the 10% reserve).
- FastRoute, M2 to M8 or M2 to M9: over a bank, 6 of 9 blocked.
- CUGR, M2 to M7: over the north bank row, 35 to 64 tracks used of 58 to
  80 in each run of ten gcells, routes included.

FastRoute takes M7 as blocked wherever the layer below is blocked and M7
is the top routing layer, so over a bank it had no track at all, and it
sent the array and store wires over the banks on M3 and M5 at capacity 0.
The M7 supply straps were not the cause (r5). CUGR reads M7 over the banks
as open, save the straps, and routes each array wire straight down it.
CUGR also counts the supply via stacks in the spine, whose pads on M3 to
M6 cut the horizontal tracks that cross a strap, which FastRoute skips.

Clock tree
----------

Three attempts stopped in legalization before the tree held:

- The tree builder put the banks on a macro tree with the 15 clock gates
  and inserted 20 to 30 delay buffers along the trunk in the centre
  channel, which has no rows, and its root in the front-end fence, which no
  other cell may enter. The trunk now has a buffer in the channel's trunk
  rows and one at the top of the spine, and the fence goes after
  placement.
- With the banks on the tree, the builder delayed the whole register tree
  by the banks' inner insertion and left the gated registers about 150 ps
  early: 13,573 hold misses, 1,954 hold buffers that the spine could not
  legalize. The banks' clock pins now leave the net before the tree and are
  fed from the trunk afterwards.
- The core-clock scan chains were then stitched again by clock leaf, which
  took hold repair to 589 buffers, met at a 10 ps margin. Hold buffers on
  the north and south ports start at the die edge, 214 rows from the spine,
  so the last legalization may move a cell up to 250 um.

.. code-block:: text

   clock balance 0: registers 338.2 ps, bank clock pins 120.2 ps, lead 218.0 ps, target 184.0 ps
   clock balance 3: registers 338.2 ps, bank clock pins 155.3 ps, lead 182.9 ps, target 184.0 ps
   scan reorder: chain 32 has 3371 flops on 147 clock leaves
   final |  0 |  24 |   6 | 0 | 1 | +0.0% | -11.096 | -40870.9 | -11.4 | 4 | u_store.g_row\[6\].u_gate.u_icg/ENA
   final |  4 | 589 |   0 | +1.1% | 10.005 | 0.000 | u_xbar.b_data[276]$_DFF_P_/D

Setup after the tree misses by up to 11.1 ps on four clock-gate enables of
the store rows, at SS with placement parasitics. The gates stand early in
the tree, and their enables come from registers at its leaves.

Global and detailed routing
---------------------------

CUGR reported a total wire overflow of 52,667 and 32,631 nets with some
overflow (the bottleneck in the top gcell row, on M4). Detailed routing
stopped in its first iteration:

.. code-block:: text

   [ERROR DRT-0255] Maze Route cannot find path of net arr_rd_acc[0] in worker of routeBox ( 0 151620 ) ( 3990 154980 ).

``arr_rd_acc[0]`` had its pin on the first M7 track of the die, 16 nm from
the west edge. The outer columns' pins now keep 1 um from the west and east
edges.
