r11: global route trial, CUGR given M2
======================================

A trial on r10's databases, with the bank edge strips closed before the
global route as in r10. We read r10's global route, tried one placement
change from 3_3_place_gp and one router change at 5_1_grt, and judged both
at global route. All runs used 3 threads, against r10's 10.

r10 as routed
-------------

CUGR ended r10 with less overflow than r9 (1,225), but the spine's map looks
the same, with its hot spots in the middle third around the fence:

.. code-block:: text

   [INFO GRT-0020] Min routing layer: M2
   Nets with overflow: 2060.
   Total via count:       525961
   Total wire overflow:   601
   Min resource:          -10.20701754385965
   Bottleneck:            (3, 281, 295)

   layer  mean  p99   max   gcells over 0.9  over 1.0
   M3     0.50  1.07  1.64      3619      2073
   M4     0.60  1.18  1.68      9363      4881
   M6     0.38  0.90  1.57       602       602

.. image:: r10_guide_map.png

In the M4 gcells over 1.0 we counted each net's guides by its kind and
length. 68% of that demand comes from nets between the top's own cells,
whose median half-perimeter is 5 um, and 56% from nets shorter than 30 um.
Bank-port nets add 15%, about half of it the A elements, which all eight
banks send to one OR tree beside the fence. Clock nets add 8.5%, and scan,
array-port and scan-port nets 2.6%, 2.6% and 0.7%. The fence covers 12% of
the spine and holds 29% of the M4 gcells over 1.0. There the front end's own
nets make 46% of the demand. Its cells carry 12.6 to 13.2 pins/um2, against
9.5 to 10 beside it and 6 to 8 at the spine's ends. Every cell pin has an
access point (``#stdCellPinNoAp = 0``).

The guides show why short nets reach M4. Not one of the 176,843 guides on M2
is a wire. All of them are single gcells (pin access and vias), while M3
holds 147,115 single-gcell guides, mostly the via landings of connections
that climb from M2 to M4. CUGR in this OpenROAD build takes the signal layer
range one level high, the fault that upstream OpenROAD corrected in its
change "grt: fix CUGR min routing layer index". Given M2 to M7, it routes
signals on M3 to M7. The spine's horizontal wiring therefore has only M4 and
M6, and the local connections that the detailed router would make on M2 go
to M4. That is where the overflow sits. The hot spots follow the pin density
(the front end) and the ends stay cool.

First trial: placer density 0.41 (dropped)
------------------------------------------

Before the guides were read by layer, the overflow looked like a matter of
density. With ``PLACE_DENSITY`` at 0.45 over a top-level utilization of
37.3%, the placer fills the bins it uses to the target and leaves holes near
the ends, so the middle third stood at 46% to 49% of the spine after the
tree. At 0.41 the cells spread out, but the wires grew longer and the
overflow did not fall:

.. code-block:: text

   original HPWL          715286.4 u      (r10: 648930.6 u)
   clock balance 0: registers 486.5 ps, bank clock pins 165.7 ps, lead 320.8 ps, target 142.7 ps
   Total wire overflow:   626
   [INFO GRT-0018] Total wirelength: 971631 um

The spread also stretched the gated clock nets (one gate's sinks went from
73 to 156 um of wire on average), so the registers' mean arrival came 138 ps
later than in r10 and twelve delay stages went ahead of the bank columns. In
the tree's repair a store column gate's enable then missed setup by 69.7 ps.
The guide map got worse on M3 (2,416 over 1.0) and M4 (5,917). The setting
stays at 0.45.

Fix
---

The global route hook (``flow/msq/global_route_pre.tcl``) wraps
``global_route``. For the CUGR call it sets the signal layers to M1 to M7,
which this build routes on M2 to M7. It then puts the block's range back to
M2 to M7, because the block's range is what the later stages read, and it
stops the stage if any signal guide runs along M1, which is what a build
without the fault would do. Pin access runs before the wrapper and is
unchanged, with r10's counts (13,038 access points generated, 10,897 valid
via access points, no pin without one). In a scratch session the stop
refused a stand-in route that put a three-gcell M1 guide on one net
(``global route: net9751 has a wire on M1``).

On r10's clock tree database in a session of its own (CUGR without the pin
access step, 3 threads), the same change alone took the overflow from 579 to
202, so the gain does not come from the thread count.

Results
-------

.. code-block:: text

   [INFO GRT-0020] Min routing layer: M1
   Nets with overflow: 41.
   Total via count:       387510
   Total wire overflow:   145
   Min resource:          -6.1
   Bottleneck:            (1, 281, 295)

.. list-table::
   :header-rows: 1

   * - figure
     - r10
     - r11
   * - CUGR total wire overflow
     - 601
     - 145
   * - nets with overflow after maze routing
     - 2,060
     - 41
   * - vias
     - 525,961
     - 387,510
   * - wirelength
     - 872,743 um
     - 866,073 um
   * - wire guides on M2, M3, M4, M6
     - 0, 80,906, 81,124, 10,572
     - 62,352, 83,854, 26,852, 2,420
   * - single-gcell guides on M3
     - 147,115
     - 50,205
   * - guide map, M3 mean, p99, gcells over 1.0
     - 0.50, 1.07, 2,073
     - 0.41, 0.95, 380
   * - guide map, M4 mean, p99, gcells over 1.0
     - 0.60, 1.18, 4,881
     - 0.41, 0.93, 244
   * - guide map, M6 gcells over 1.0
     - 602
     - 22
   * - guide map, M2 gcells over 1.0
     - 1
     - 1,416
   * - M4 wire guides alone, gcells over raw tracks
     - 2,322
     - 49
   * - density, placed (west, fence, east)
     - 38.4%, 44.3%, 37.2%
     - same placement
   * - density after the tree and repair
     - 42.3%, 45.5%, 40.9%
     - same
   * - setup at SS, global-route parasitics
     - -18.0 ps, TNS -333.7 ps
     - -23.5 ps, TNS -467.8 ps
   * - hold, both corners, global-route parasitics
     - -8.9 ps
     - -7.5 ps

.. image:: r11_grt_trial_guide_map.png

The guide map counts every guide against the raw tracks. M2's column
therefore includes the single gcells of every pin and overstates that layer.
Counted by wires alone, M2 averages 0.26 of its tracks and has one gcell
over them. Density comes from ``make top-check`` on 3_5_place_dp and
4_1_cts, and every rule passes. The timing rows come from a session that
routed r10's clock tree database again without the pin access step (610 and
199 overflow). The worst setup path in both ends at ``u_issue/row_busy``.
The 5.5 ps loss was not traced, and the more resistive M2 wires are the
likely reason.

The remaining overflow sits where CUGR puts its bottleneck, on M2 in the top
gcell row over ``u_bank1``'s east end (x about 160 um). There the bank's
abstract and the closed edge strip leave M1 to M6 no track. CUGR reports no
figure for each gcell. Array nets still have 283 guide gcells in the edge
rows over a bank, against 492 in r10, so those rows probably hold most of
the 145. In the spine, M4 wires alone exceed the raw tracks in 49 gcells,
and the map's remaining hot spots lie inside the fence and beside it.

Not run
-------

- Detailed routing on these guides, so whether the router fits the M2 wires
  beside pin access is not known, nor the effect on the array pins'
  violations at the north edge.
- The ECO stage and sign-off. The timing above rests on global-route
  parasitics and typical-only macro models, so it is an estimate.
- The trials ran on 3 threads, and r10 on 10. The scratch sessions compare
  both router settings on one thread count.
