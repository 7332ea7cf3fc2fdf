r10: the top with its supply in one piece and the edge strips closed
====================================================================

The RTL of commit 7312e04 on the flow of commit db052e4: the supply grid
fixes of r10_supply, the 45 unread inputs listed and the scan ports'
functional budget, and the banks' edge strips closed on M1 to M6 before
the global route. Both levels were rebuilt from an empty build folder on a
new machine. The bank's flow, unchanged since bank r8, gave the same
database figures, and its whole sign-off run at this commit gave SIGNOFF
PASS again (setup +22.7 ps, hold +6.3 ps, die 3,959.9 um2). The top ran on
10 threads throughout.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - stage
     - wall time
   * - bank, synthesis to views, 4 threads
     - 25 min 13 s
   * - top synthesis
     - 1 min 28 s
   * - top floorplan (four steps)
     - 2 min 3 s
   * - top placement (global 4 min 46 s, resizing, detailed)
     - 7 min 35 s
   * - top clock tree and its repair
     - 6 min 4 s
   * - top global route, with pin access
     - 6 min 10 s
   * - top detailed route, 12 passes
     - 62 min 56 s

Placement and clock tree
------------------------

.. code-block:: text

   trunk rows: 178 sites at (163.890, 142.560), 4 taps
   spine via stacks: 24955 shapes removed, 9 rail pieces keep every stack
   pass density (west 38.4% of 9213 um2, fence 44.3% of 2498 um2, east 37.2% of 9213 um2)
   clock balance 3: registers 348.5 ps, bank clock pins 209.6 ps, lead 138.8 ps, target 142.7 ps
   [INFO RSZ-0046] Found 2754 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 2052 hold buffers.

Every floorplan rule of ``make top-check`` passes on the placed database.
The tree and its repair match r9's within a few buffers (r9: 2,087 hold
buffers).

Global route
------------

CUGR ended with a total wire overflow of 601 (r9: 1,225). The spine's
guide use by layer is the same as r9's (``make top-guide-map``,
runs/msq/r10_guide_map.png), so the gain lies at the banks' edges:

.. code-block:: text

   layer  mean  p99   max   gcells over 0.9  over 1.0
   M3     0.50  1.07  1.64      3619      2073
   M4     0.60  1.18  1.68      9363      4881
   M6     0.38  0.90  1.57       602       602

The cause of the spine's overflow was read on this database and is
recorded in r11_grt_trial.

Detailed route
--------------

.. code-block:: text

   violations after each pass: 16,406  5,528  4,161  747  496  472  427  422  419  416  410  410  403

The router converged faster than in r9 (20,579, 3,024, 2,266 and 1,057
after the first four passes) and ended at 403, against 624:

.. list-table::
   :header-rows: 1

   * - type, layer
     - count
   * - short, M6
     - 352
   * - cut spacing, V6
     - 41
   * - metal spacing, M3 and M6
     - 6
   * - end of line, M6
     - 2
   * - short, M3 and M5
     - 2

378 of the 403 lie within 10 um of the north edge and 20 at the south edge.
They are on the array pins' nets, against the bank (the abstract's M6
blockage) or the bank's M6 straps (``net:VDD``, ``net:VSS``). A typical
net, from the routed DEF:

.. code-block:: text

   - arr_wb_row[762] ( PIN arr_wb_row[762] ) ( hold11585 A )
     NEW M7 ( 159120 114960 ) ( * 166416 )
     NEW M6 ( 157584 166416 ) ( 159120 * )
     NEW M7 ( 157584 166416 ) ( * 168436 0 )

Its wire climbs to M7 in the spine on x 159.12 um, runs over the bank, and
jogs on M6 inside the bank's blockage, 2.3 um below the edge, to its pin on
x 157.584 um. Of the 124 violating array nets with a straight run over the
bank, none runs on its pin's track. In 93 of them the pin's track lies in
the same gcell as the guide, and nothing else uses that track over the
bank: the track assigner took another track of the guide's gcell, and with
no M6 over the bank the detailed router could mend it only with a jog
under the pin, where its repair window cannot move the 50 um run. In 31 the
guide itself ran in a neighbouring gcell column and jogged on M6 in the top
gcell row, which the closed strip leaves without capacity. Closing the
strips before the global route removed the jogs along the strip but not
these.

A fix that keeps each array wire on its pin's track from the spine is
tried in r11: every M7 track over a bank that neither carries an edge pin
nor lies beside a strap is blocked. Blocked before the global route, even
at half a wire's width, it raised CUGR's overflow to 3,834 (full width) and
2,496 (half width, with r11's layer fix), so it is made after the global
route, where each guide's gcell still holds its pin's track.

Finished copy
-------------

A copy of r10's routed database was taken through fill, the final report
and the GDS without an ECO round (2 threads), to try the hand-off views and
the flat checks on it. Across both levels, with the flows' own extraction:

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - FF
   * - clock insertion, ``clk`` to every flop and macro
     - 277.5 to 350.7 ps
     - 172.4 to 237.3 ps
   * - skew
     - 73.2 ps
     - 65.0 ps
   * - worst path across a bank edge, setup
     - +281.6 ps
     -
   * - worst path across a bank edge, hold
     - +15.1 ps
     - -6.6 ps

Flat hold across the bank boundary at FF fell from +6.9 ps (r9) to -6.6 ps
(a slice of ``u_bank5`` into the crossbar) before any ECO round. The whole
sign-off run of this finished copy, and the ECO stage's trial on another
copy, are recorded in runs/msq r10_signoff.
