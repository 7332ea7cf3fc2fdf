r20: the Vt step's hold round and a repeater trial on r19's database
=====================================================================

r19's top (runs/msq r19_signoff) missed hold at FF on one endpoint and the
slew limit on five pins. r20 takes r19's top results (copied into the work
tree's build folder) and runs the revised Vt step and a repeater trial on
them, at 4 and 8 threads in the work tree. It is not a run from a clean
checkout: the Vt step ran twice in place on its own output (first with
the hold round, commit ab8f10c's hold part; then with the logged slew
misses), which leaves the same cells swapped as one pass would, since a
second pass finds nothing left for the first round's rules. A clean
``make signoff`` with these steps has not run yet.

Vt step
-------

- Hold round: cells on a path that misses hold at FF move one Vt slower,
  undone where setup at SS then misses. It moved one cell,
  ``input489`` (``BUFx2``, LVT to RVT), on ``arr_wb_row[506]``.
- Logged slew misses: the step also takes the misses that the sign-off
  sessions logged, since its own session reads ``_43359_/Y`` within the
  limit where they read 351 ps. It moved ``_43359_`` (``INVx5``, RVT to
  SLVT).

The two cells are the only differences of master between r19's and r20's
final databases (a listing of every instance's master, compared). The
step's sign-off-equivalent sessions after it:

.. code-block:: text

   eco after func slow setup: 22.805 ps, 0 endpoints missing, u_decode/dec[10]$_DFFE_PP_/QN to u_issue/row_busy[103]$_SDFF_PP0_/D
   eco after func fast hold: 0.586 ps, 0 endpoints missing, arr_wb_row[1] to u_wb.result_row[1]$_DFF_P_/D
   eco after func slow max_slew: 4 pins over the limit
   eco after func slow max_slew:   u_load.g_beat[1].g_column[2].stored[61]$_DFF_P_/D  320.00  328.30   -8.30 (VIOLATED)

The spare check on r20's final database passes as on r19's (696 spares in
58 groups, farthest register 15.69 um).

Repeater trial
--------------

The four pins left are the D pins of the four load beats' ``stored[61]``
flops, at the end of ``net6121``: 147 um from ``wire6122``, the
``ld_data[317]`` port buffer, already a ``BUFx16f`` on SLVT, so no Vt swap
can help. ``flow/msq/eco_slew.tcl`` (``make top-eco-slew``) put a
``BUFx6f`` repeater halfway, at (154.70, 106.55) um, and routed the two
nets alone. The detailed router first stopped on a scan-enable pin
without an access point (DRT-1231, as in the ECO stage), whose net then
lost its wires, and its route ended at 38 violations, all between the new
wires and existing ones:

.. code-block:: text

   35 shorts, 3 Lef58EolKeepOut, all on M6 at y = 106.24 and 107.07 um
   19  net9618 and eco_slew_buf_1_out, every 4.0 um from x = 155.5 um
   13  bank_a[22] and net6121, every 4.0 um from x = 83.7 um
    3  u_issue/net8440 and eco_slew_buf_1_out
    2  net9626 and net6121
    1  u_commit/_0262_ and eco_slew_buf_1_out

The stage stops on any violation and wrote no database, so r20's final
database is the Vt step's. The repeater stage is therefore not part of
``make top-final``. What comes next, from the cause: the ECO stage's slew
repair works on estimated wires with a 5% margin (304 ps), and the routed
``net6121`` reached 328 ps, 8% above that aim, once the stage had routed
every net again; a larger margin there would buffer such a net before the
full route, with no local route around old wiring (not tried yet).

Sign-off
--------

``make signoff-top NUM_CORES=10`` on r20's final database in the work tree
at commit ab8f10c, with the lock compared (48 min):

.. code-block:: text

   PASS  slack        36 of 36 items passed, 308 s
   FAIL  electrical   7 of 13 items passed, 301 s
           fail slew/func/SS: 4 pins over; worst u_load.g_beat[1].g_column[2].stored[61]$_DFF_P_/D 0.3283 ns (at most 0.32), u_load.g_beat[0].g_column[2].stored[61]$_DFF_P_/D 0.3282 ns (at most 0.32)
   SIGNOFF FAIL msq (not signed off): 29 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, faults

Setup +22.8 ps at SS and hold +0.586 ps at FF, as the Vt step's sessions
read them; the lock, gatesim, mutants, DRC, LVS, IR (1.36%, estimate) and
``record`` pass. Only the four slew pins keep the top from sign-off. Hold
at FF is thinner than release 1.1's +1.8 ps.

Trial: a larger slew margin in the ECO stage
--------------------------------------------

The ECO stage ran again on r19's routed database with ``repair_design
-slew_margin 15`` in place of 5, at 12 threads in the work tree (a trial,
not committed). The repair found 46 slew misses on its estimated wires
(30 at 5%) and inserted 33 buffers in 37 nets (21 in 29), but not on
``net6121``: after the full reroute the stage's sign-off-equivalent
sessions read the same four D pins at 338.7 ps at SS (setup +9.4 ps, hold
+7.5 ps at SS and +0.9 ps at FF). The repair's estimate of that net is
therefore far below its routed slew, and the cause lies in the net's
routed path, which has not been read yet. The margin stays at 5%.
