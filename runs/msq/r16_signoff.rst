r16: ``make signoff`` from a clean checkout, repeated at commit 0ba04a1
=======================================================================

``make signoff NUM_CORES=12`` from a clean clone of commit 0ba04a1 with an
empty build folder, begun on 2026-12-22 at 14:16:34. It is the release run
r15 repeated with the corrected reading of each level's verdict line
(commit 5d5b2b0), so that the target's own exit status is shown. The design
and flow are those of release 1.0; the commits between 091a943 and 0ba04a1
hold records and documents only.

Result
------

.. code-block:: text

   SIGNOFF PASS msq_bank: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS msq: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   make signoff: SIGNOFF PASS at both levels and every own check passed

The target exited 0. ``lock`` is not applicable in the clone, which has no
lock beside it; the release runs of r15 compared it.

Wall time of each step (``build/signoff/make_signoff.times``), 4 h 06 min
in all. A CI run of the repository's test command shared the machine from
17:24 to 18:23, which slowed the top's sign-off and the own checks.

.. code-block:: text

   bank-views       14:16:34  14:36:45    0 h 20 min 11 s  exit 0
   signoff-bank     14:36:45  15:00:20    0 h 23 min 35 s  exit 0
   top-final        14:36:45  17:17:16    2 h 40 min 31 s  exit 0
   signoff-top      17:17:16  17:57:01    0 h 39 min 45 s  exit 0
   xcheck           17:57:01  17:57:19    0 h 00 min 18 s  exit 0
   bank-scan-flush  17:57:19  17:58:11    0 h 00 min 52 s  exit 0
   top-scan-flush   17:58:11  18:07:08    0 h 08 min 57 s  exit 0
   bank-check       18:07:08  18:07:09    0 h 00 min 01 s  exit 0
   top-check        18:07:09  18:07:14    0 h 00 min 05 s  exit 0
   flat-checks      18:07:14  18:23:02    0 h 15 min 48 s  exit 0

Against r15
-----------

Both levels' final databases (``6_final.odb``) are byte for byte those of
r15 (equal MD5 sums). The GDS files differ in their bytes; their content was
not compared. Of the sign-off reports' figures (86 for the bank, 94 for the
top), each equals r15's except the RTL simulation's wall time. The flat
checks gave r15's figures: insertion 273.6 to 352.9 ps and 79.3 ps skew at
SS, 172.2 to 245.4 ps and 73.2 ps at FF, SLVT 14.0% of the flat cells, and
no setup or hold violation. The top's step took 22 minutes longer than in
r15 at the same thread count; the cause was not looked into.
