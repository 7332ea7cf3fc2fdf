r11: detailed route with CUGR on M2 and the array pins' tracks kept
===================================================================

r10's clock tree database, routed again globally with the layer fix of
r11_grt_trial (commit fc6eab4), 10 threads: CUGR ended at a total overflow
of 145, as in the trial on 3 threads. Two detailed routes then ran side by
side on it, 7 threads each:

- r11a, the router as in r10;
- r11b, with every M7 track over a bank that neither carries an edge pin
  nor lies within 0.096 um of a strap blocked after the global route
  (flow/msq/detail_route_pre.tcl, 2,798 tracks). Blocked before the global
  route, the same tracks had raised CUGR's overflow to 3,834 at full width
  and 2,496 at half width, so they are made only for the detailed router.

.. code-block:: text

   r10   16,406  5,528  4,161  747  496  472  427  422  419  416  410  410  403
   r11a  19,591  (second pass stopped at 90% with 8,310)
   r11b  21,979  5,684  4,633  503  233  202  196  185  190  177  181  175  175

r11a was stopped in its second pass, to give its threads to r11b and to the
ECO stage, so the layer fix alone has no detailed-route result. r11b took
119 minutes on a machine loaded past its 15 cores, against 63 for r10
on 10 threads.

.. list-table::
   :header-rows: 1

   * - violations left
     - r10
     - r11b
   * - total
     - 403
     - 175
   * - within 10 um of the north edge
     - 378
     - 124
   * - at the south edge
     - 20
     - 19
   * - in the spine (M3 spacing to VSS, M7 shorts)
     - 4
     - 26
   * - M6 shorts at the north edge
     - 352
     - 109
   * - V6 cut spacing at the north edge
     - 41
     - 8

Of the 57 array nets that still violate at the north edge, every one jogs
on M6 over the bank. 41 run over the bank on a track that is not their
pin's and 16 reach M7 only at the jog. The tracks that they take are those
the blockage leaves open, the tracks within 0.096 um of a strap, which the
0.072 um spacing to a wide wire still allows from 0.088 um on, or another
pin's track. Example from the routed DEF:

.. code-block:: text

   - arr_rd_acc[1012] ...
     NEW M7 ( 328912 104272 ) ( * 166096 )
     NEW M6 ( 328912 166096 ) ( 329232 * )
     NEW M7 ( 329232 166096 ) ( * 168436 0 )

The next round blocks every track over a bank that carries no edge pin,
those beside the straps included, and reads whether any wire still runs on
a pin's track that is not its own. Of the spine's 26, 18 are M7 shorts
between array nets within 0.3 um of the north banks' edge, where the wires
now change track before the blocked tracks begin, and 8 are M3 spacing
faults to VSS; neither group was read further.

ECO stage on r11b (stopped)
---------------------------

The ECO stage of commit 38a338b ran on r11b's routed database, 7 threads.
Its timing before repair, which equals sign-off's on r10, and its own
timer after repair:

.. list-table::
   :header-rows: 1

   * - func mode
     - before repair
     - after repair (the stage's own timer)
   * - setup at SS
     - -22.5 ps, 25 endpoints, ``u_decode/dec[7]`` to ``u_issue/row_busy[98]``
     - +5.6 ps
   * - hold at SS
     - -3.7 ps, 3 endpoints
     - +5.7 ps
   * - hold at FF
     - -17.0 ps, 43 endpoints, ``ins_data[5]`` to ``u_ins_if/entry[3][5]``
     - +5.1 ps

The repair took 7.2 minutes and 171 new or resized cells, and 341 nets lost
their wires. The router then stopped twice on a pin without an access point
(the scan enable at ``u_wb``), and the stage destroyed those nets' wires and
started it again, 34 minutes in all. Its first pass ended with 2,514
violations and the second stood at 2,046 at 40%, so the run was stopped
after 63 minutes and no repaired database was written. Where the new
violations lay was not read on r11b. In the stage's trial on r10 most of
them were on the rerouted port nets among the array wires. The setup miss is the
requirements' named risk (the dual-issue select into ``row_busy``); it
grew from r10's -15.2 ps with the M2 wiring, as the global-route estimate
had shown (-23.5 against -18.0 ps).

r12 trial: the tracks beside the straps blocked too
---------------------------------------------------

r11b's global route again, with the tracks within 0.096 um of a strap
blocked as well (3,070 tracks), 12 threads, detailed route only. The router
followed r11b pass for pass:

.. code-block:: text

   r11b  21,979  5,684  4,633  503  233  202  196  185  190  177  181  175  175
   r12   22,120  5,670  4,636  501  233  198  192  181  186  173  178  172  172

After the fifth pass r12 had 133 violations at the north edge, against
r11b's 138, and it ended with 120 there, against 124. So the tracks beside the straps are not what the remaining jogs
use. With only the pins' own tracks left open over the banks in r12, a
wire that still jogs there can only have run on another pin's track, which
a blockage cannot close. r12's routed database was not read net by net, and
the change was not kept. The next step
is the pin placement itself, so that the track assigner finds each pin's
own track as the natural one (for example pins no closer than two tracks
in the columns that are full), or a route of the array wires over the banks
that the detailed router takes as given.
