r8: trial of floorplan revision 1 before the bank is routed
============================================================

The r7 netlist (RTL of commit a7b6432) placed, clock-treed and routed
globally with CUGR on the revised outline, against views of the bank taken
from its clock tree stage on the new outline (placement parasitics). Two
trials ran, 6 threads to global route. Figures here rest on placement
parasitics and on the register file's typical-only view, so they are
estimates.

Trial A: width excess 21.3 um
-----------------------------

Bank 74.736 x 53.460 um, die 333.936 x 166.86 um, spine 59.94 um, fence at
42% utilization, placer density 0.45. The floorplan check's density rule
after the tree and repair:

.. code-block:: text

   FAIL density: 2 faults, first: {west at 46.3%, over 45%} {east at 45.3%, over 45%}
        (west 46.3% of 8277 um2, fence 41.5% of 2807 um2, east 45.3% of 8273 um2)

Both regions outside the fence missed 45% while the fence stood at 41.5%,
so the width excess grew and the fence shrank. The largest spine inside the
57,500 um2 goal comes from a width excess of 23.3 um: the bank then rounds
to 75.6 x 52.38 um (175 columns of 0.432 um, 97 row pairs), the die to
337.392 x 168.75 um (56,935 um2) and the spine to 63.99 um. At 23.5 um the
bank widens to 76.032 um and the die reaches 57,501 um2. The fence went to
47%, which moves about 300 um2 of rows to the regions outside it.

The first attempt at this trial used bank views from the bank's placed
database. Their clock pin carries the whole unbuilt tree's load, so the
bank clock pins read 651 ps and the balance step added 40 delay stages.
The views are now written from the bank's tree when it has one
(flow/msq/bank_views.tcl).

Trial B: width excess 23.3 um
-----------------------------

.. code-block:: text

   pass outline (337.39 x 168.75 um)
   pass channels (channels 11.664 11.664 11.664 um, spine 63.99 um)
   pass density (west 38.2% of 9206 um2, fence 44.4% of 2512 um2, east 37.1% of 9206 um2)   placed
   pass density (west 40.8% of 9206 um2, fence 46.0% of 2512 um2, east 39.4% of 9206 um2)   after the tree and repair

The balance step now reads both sides at the slow corner and takes the
bank's mean insertion from its slow view (the mean of its shortest and
longest clock paths, 150.4 ps in the view of the bank's tree stage), where
r7 averaged early fast and late slow arrivals against a fixed 184 ps:

.. code-block:: text

   clock balance 0: registers 377.7 ps, bank clock pins 165.0 ps, lead 212.8 ps, target 150.4 ps
   clock balance 4: registers 378.0 ps, bank clock pins 223.5 ps, lead 154.6 ps, target 150.4 ps
   [INFO RSZ-0046] Found 2166 endpoints with hold violations.

Hold repair then placed 1,751 buffers, against 3,708 in trial A with the old
balance. The trunk rows in the centre channel are closed before repair, since
trial A legalized 27 hold buffers of north pins there (the channels rule
failed).

Clock insertion and skew across both levels (scripts/clock_insertion.sh,
top after its tree with placement parasitics, bank from its tree stage):

.. list-table::
   :header-rows: 1

   * - corner
     - insertion (ps)
     - skew (ps)
     - latest sink
   * - SS
     - 294.8 to 386.0
     - 91.2
     - u_store.st_data[371]
   * - FF
     - 179.8 to 265.5
     - 85.7
     - u_store.st_data[371]

Global route with CUGR ended with a total wire overflow of 1,758 (r7:
40,880). CUGR gives no overflow by layer, so the table below is FastRoute's
on the placed database, which takes M7 over the banks as blocked and so
overstates M7, and the map is the guides' use of each gcell against the raw
tracks, worst layer of M2 to M6 (make top-guide-map):

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              654810        281808           43.04%             8 /  0 / 31396
   M3              894689        536265           59.94%             0 /  5 / 67634
   M4              699011        288091           41.21%             9 /  0 / 10431
   M5              668884        167913           25.10%             0 /  4 / 19844
   M6              473597         81586           17.23%             9 /  0 / 6466
   M7              549327         77556           14.12%             0 /  5 / 30905

   guides against raw tracks over the spine (gcell 0.570 um)
   layer  mean  p99   max   gcells over 0.9  over 1.0
   M3     0.49  1.07  1.64      3677      2119
   M4     0.66  1.18  1.77     12837      7088
   M6     0.45  1.01  1.57       864       864

   spine cut at x = 81.43 um: M2 13%, M4 35%, M6 13% of tracks

.. image:: r8_trial_guide_map.png

The hot spots lie in the spine's middle third, around the fence and along
the spine's edges under the centre columns, mostly on M4. Both ends of the
spine are cool. The layout after the tree:

.. image:: r8_trial.png

Result
------

The revised outline meets the density targets after the tree and repair
with 4.2 to 5.6 points to spare outside the fence and 4.0 inside, and the
skew across both levels meets 100 ps at SS and FF before any clock-gate
change. CUGR still reports 1,758 of overflow, 4% of r7's. The bank runs to
sign-off on the 75.6 x 52.38 um outline (bank r8), and the top continues as
r9 with the clock-gate RTL. The trial's netlist keeps one gate a store row,
so its setup at the store-row enables says nothing about the new RTL.
