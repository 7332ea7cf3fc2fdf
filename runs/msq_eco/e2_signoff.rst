e2: ``make signoff`` from a clean checkout, with the release 1.1 ECO inside
==========================================================================

``make signoff NUM_CORES=12`` from a clean clone of commit a7da203 with an
empty build folder, begun on 2026-12-23 at 05:38:05. The target builds and
signs off release 1.0 as before (this part is run r18 of the top, see
runs/msq runs), then runs release 1.1's ECO on the database that it has
just built (this part is run e2), signs off the ECO level and runs its own
checks. It is the first run of release 1.1 through the whole target; e1
ran the same ECO steps one by one (runs/msq_eco e1_eco).

Result
------

.. code-block:: text

   SIGNOFF PASS msq_bank: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS msq: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   SIGNOFF PASS msq_eco: 30 passed; not applicable: lock, antenna, rebuilt, faults
   make signoff: SIGNOFF PASS at msq_bank, msq and msq_eco, and every own check passed

``lock`` is not applicable in the clone, which has no lock beside it. At
the ECO level, ``frozen`` (7 of 7, the 92 removed cells under its
exception list), ``goals`` (8 of 8) and ``record`` (17 of 17, every figure
equal to the row recorded from e1) passed, with gatesim (24 of 24),
routing, LVS, DRC, IR, power, equiv and every timing group. The mutant
check drew the same survivors as in e1 (27 of 30 caught, and 17 of 20 in
control logic), none of them in the saturation logic.

Release run and views
---------------------

Once the ECO's database was built, ``signoff run signoff/msq_eco.toml
--release -j 4 --out build/signoff/msq_eco.release`` ran on e2's data
from a work tree at commit a7da203, where the lock is compared (about
1 h 20 min, beside the target's own ECO sign-off and checks, the views
below and a CI run):

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  frozen       7 of 7 items passed
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS msq_eco: 31 passed; not applicable: antenna, rebuilt, faults

In the clean clone, ``make eco-views NUM_CORES=4`` (13 min) built the
hand-off views into ``build/views/msq_eco/`` (GDS with the banks merged,
LEF, Liberty and stand-alone SDC for each mode at SS, typical and FF,
netlists and SPEF of both levels), and ``make eco-liberty-check``
(1 min 50 s) judged 144 paths within 3 ps with no fault. Its table of
paths is line for line e1's (runs/msq_eco e1_liberty_check.txt).

Wall time
---------

Each step as ``build/signoff/make_signoff.times`` gives it, 5 h 19 min
in all. Release 1.0's part took 3 h 51 min; the ECO level's build took
25 min 43 s, and its sign-off and own checks 1 h 02 min.

.. code-block:: text

   make signoff: started 2026-12-23 05:38:05 at commit a7da203
   bank-views       2026-12-23 05:38:05  05:58:54    0 h 20 min 49 s  exit 0
   signoff-bank     2026-12-23 05:58:54  06:19:04    0 h 20 min 10 s  exit 0
   top-final        2026-12-23 05:58:54  08:25:22    2 h 26 min 28 s  exit 0
   signoff-top      2026-12-23 08:25:22  09:02:43    0 h 37 min 21 s  exit 0
   xcheck           2026-12-23 09:02:43  09:03:00    0 h 00 min 17 s  exit 0
   bank-scan-flush  2026-12-23 09:03:00  09:04:01    0 h 01 min 01 s  exit 0
   top-scan-flush   2026-12-23 09:04:01  09:13:56    0 h 09 min 55 s  exit 0
   bank-check       2026-12-23 09:13:56  09:13:58    0 h 00 min 02 s  exit 0
   top-check        2026-12-23 09:13:58  09:14:05    0 h 00 min 07 s  exit 0
   flat-checks      2026-12-23 09:14:05  09:29:05    0 h 15 min 00 s  exit 0
   eco-synth        2026-12-23 09:29:05  09:30:40    0 h 01 min 35 s  exit 0
   eco-cones        2026-12-23 09:30:40  09:33:43    0 h 03 min 03 s  exit 0
   eco-final        2026-12-23 09:33:43  09:54:48    0 h 21 min 05 s  exit 0
   signoff-eco      2026-12-23 09:54:48  10:29:41    0 h 34 min 53 s  exit 0
   eco-xcheck       2026-12-23 10:29:41  10:29:54    0 h 00 min 13 s  exit 0
   eco-scan-flush   2026-12-23 10:29:54  10:41:30    0 h 11 min 36 s  exit 0
   eco-flat-checks  2026-12-23 10:41:30  10:57:10    0 h 15 min 40 s  exit 0

Inside ``eco-final``, the ECO script (``eco/apply.tcl``) took 17.9 min,
17.7 of them in the detailed route of the touched nets (e1: 19.5 and
19.3).

Against r17 and e1
------------------

- Release 1.0: both levels' final databases (``6_final.odb``) are byte
  for byte those of r17 (equal MD5 sums), which is release 1.0's clean
  rebuild that e1 started from. The top's sign-off, which r17 did not
  finish, gave r15's figures (setup +3.56 ps, hold +1.822 ps at FF, cell
  area 8,822.8 um2, power 169.14 mW) and passed its ``record`` check
  against them. The flat checks gave r15's figures: insertion 273.6 to
  352.9 ps with 79.3 ps skew at SS, no setup or hold violation.
- Release 1.1: the patched synthesis differs from e1's only in its
  source-path attributes (12,779 lines, each a ``src`` attribute). The ECO
  script logged the same edit (119 cells added, 92 dead cells and nets
  removed, 156 nets to route again, new cells at most 0.68 um from their
  start, 0 router violations), and the ECO's final database is byte for
  byte e1's (equal MD5 sums). Its sign-off figures equal e1's: setup
  +3.481 ps at SS, hold +1.823 ps at FF, cell area 8,825.5 um2, power
  169.15 mW (estimate).
- The ECO level's own checks on e2's data gave e1's figures: XCHECK PASS
  on the patched RTL; all 37 chains shifted; flat timing with no
  violation in either mode at SS and FF (setup +3.5 ps at SS, hold +4.0 ps
  at FF, +6.1 ps across a bank edge); insertion 273.6 to 352.9 ps with
  79.3 ps skew at SS; SLVT 14.0% of 125,345 flat cells.

Since e2's ECO database equals e1's, e1's layout pictures
(runs/msq_eco e1_routed.png, e1_new_cones.png) and its routing, pad-marker
and Liberty-check records stand for e2.
