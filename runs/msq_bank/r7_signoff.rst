r7: whole sign-off of the routed bank
=====================================

The database, GDS and views are those of r6. Only the top-level testbench
changed: both resets now start high and fall 100 ps later, so that the
asynchronous clears of the reset synchronizers fire from any random start.
Before, the starts of seeds 1 and 3 already held ``ring_rst_n`` at 0, the
bench's first drive made no edge, and gate-level simulation failed in every
test with "ring_out high in ring reset" at 13.71 ns.

``signoff run signoff/msq_bank.toml -j 4 --record`` then gave SIGNOFF PASS,
with 28 checks passed and six not applicable. The figures equal those of r6
in ``runs/signoff.csv``.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 1 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 34 s
   PASS  size         2 of 2 items passed, 36 s
   PASS  structure    6 of 6 items passed, 36 s
   PASS  grid         7 of 7 items passed, 55 s
   PASS  lvs          7 of 7 items passed, 92 s
   PASS  equiv        6 of 6 items passed, 94 s
   PASS  rtl          6 of 6 items passed, 136 s
   PASS  crossings    2 of 2 items passed, 310 s
   PASS  macros       7 of 7 items passed, 407 s
   PASS  parasitics   3 of 3 items passed, 453 s
   PASS  electrical   13 of 13 items passed, 454 s
   PASS  slack        36 of 36 items passed, 454 s
   PASS  corners      11 of 11 items passed, 454 s
   PASS  coverage     3 of 3 items passed, 455 s
   PASS  routing      6 of 6 items passed, 520 s
   PASS  exceptions   3 of 3 items passed, 596 s
   PASS  constrained  19 of 19 items passed, 596 s
   PASS  clocks       10 of 10 items passed, 596 s
   PASS  sdc          20 of 20 items passed, 597 s
   PASS  bench        14 of 14 items passed, 598 s
   PASS  power        3 of 3 items passed, 625 s
   PASS  ir           2 of 2 items passed, 746 s
   PASS  gatesim      22 of 22 items passed, 807 s
   PASS  mutants      2 of 2 items passed, 1061 s
           note: all: 93.3% by the design's own bench alone, which is what binds at a release
           note: control: 85.0% by the design's own bench alone, which is what binds at a release
           note: survivor 108 (control): rtl/msq_bank.sv:98: '!acc_zero_in' stuck at 1 in 'acc_read_in && !acc_zero_in', in the logic of acc_ram_read
   PASS  drc          3 of 3 items passed, 1070 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: bench_issue_to_array_cycles=6 bench_rows_per_cycle=2 synth_cells=7345 die_area_um2=3968.8 core_area_um2=3833.4 cell_area_um2=1689 wire_length_um=95127 power_mw=17.365 period_ns=1.067 setup_slack_ns=0.025035 hold_slack_ns=0.005054 timed_endpoints=11856 exceptions=2 excepted_endpoints=0
   SIGNOFF PASS msq_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Not changed here: the hold margin at FF is still +5.1 ps, which flat timing
across both levels must confirm once the top is routed.
