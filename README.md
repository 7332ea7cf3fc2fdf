# Honeyguide-MSQ

Honeyguide-MSQ is the matrix instruction sequencer and accumulator store of a
CPU cluster's matrix unit. It takes decoded matrix instructions over a 64-bit
valid/ready port, renames four architectural 16x16 FP32 accumulator tiles onto
eight physical tiles, issues single-row micro-ops two at a time in program
order, and feeds the outer-product array that abuts its north edge with about
1,620 bits a cycle. Results come back four cycles later and are written into
eight bank partitions (`msq_bank`), each with two 64x64 register-file macros
and a slice of the 32 x 512-bit operand registers. The design is built in
ASAP7 at 937.5 MHz (1,067 ps) with OpenROAD-flow-scripts.

![Top level after its clock tree](runs/msq/r7_clock_tree.png)

The top level after its clock tree (run r7 of `msq`): the eight banks in two
rows, every top cell in the spine between them, with the front end at its
centre, and the clock trunk's first buffer halfway down the centre channel.
The top is not yet routed.

## Targets

Every figure names the run that made it, and the records are in runs/. The
bank's figures come from bank r6 and its sign-off run r7 (commit 3a094a1),
the top's from top r7 (commit 079724f) and the flat ones from runs/flat r2
(commit df46cbd), all on the RTL of commit 33a0d70, which has not changed
since. Figures that rest on the macro's
typical-only Liberty are estimates.

| target | specification | measured | run |
|---|---|---|---|
| core clock `clk` at SS, 0.63 V, 100 C, 5% OCV | 1,067 ps | bank routed +25.0 ps (sign-off, extracted); top after its clock tree -22.9 ps at six clock-gate enables (placement parasitics), not routed | bank r7, top r7 |
| hold at FF, 8 ps uncertainty | met | bank routed +5.1 ps at FF, +15.2 ps at SS; top after its tree met at the flow's 10 ps margin, not routed | bank r7, top r7 |
| issue to array port, any bank | at most 7 cycles | 6 (every bank set, column and row address) | `msq_tb +test=latency` |
| sustained rate, two interleaved tiles | 2.0 rows a cycle | 2.000 (1,024 rows in 512 cycles) | `msq_tb +test=workload` |
| clock insertion, `clk` to every flop and macro, both levels | at most 595 ps | 324.8 to 472.8 ps flat at SS, 213.9 to 321.6 ps at FF (top after its tree with placement parasitics, bank extracted); not measured on a routed top | runs/flat r2 |
| clock skew | at most 100 ps | missed: 148.0 ps flat at SS, 107.7 ps at FF (same estimate), from the load beat registers' gated subtrees; inside each bank 19.6 ps | runs/flat r2, bank r7 |
| SLVT share of cells | at most 32% | 12.5% flat (bank 15.8%, top 8.0%), placement stage | runs/flat r1 |
| static IR drop per level | 1.5% (3% shared) | bank 1.28%; top not measured | bank r7 |
| outline | 2:1, long side north | 309.744 x 154.980 um (48,004 um2, goal 48,600) | top r7 |
| bank utilization at the start | 52% | 52.2% (outline 3,968.8 um2, goal 4,000) | bank r3 |
| channels between partitions | at most 12 um, wires and clock buffers only | 11.664 um; the centre channel holds the clock trunk's first buffer | top r7 |
| port budgets | array 375 ps, `ins_*` 480, `ld_*` 585, `st_*` 480, ring 4 ns | in the SDC; bank's met at sign-off; top not routed | bank r7 |
| routing layers | bank M1 to M6, top M1 to M7, M8 and M9 for power | set in the flow; checked by the floorplan check | bank r3, top r7 |
| cells | planned: bank 7,300, top 47,000 (ceilings 14,600 and 94,000) | bank 7,345, top 47,057 at synthesis | bank r2, top r2 |
| testbench mutants | 26 of 30, 14 of 20 in control | top 27 of 30 and 17 of 20; bank 30 of 30 and 19 of 20 (93.3% and 85.0% by the bank's own bench alone, which binds at a release) | sign-off; bank r7 |
| coverage | 90% of lines and branches | 100% and 100% at both levels | sign-off |

## Status

The design is not signed off. The bank partition is: its whole sign-off run
gives SIGNOFF PASS (runs/msq_bank r7). The top is not: it is placed and has
its clock tree and a global route, and its detailed routing has not
finished.

Closed:

- Specification, reference model, RTL of both levels and two self-checking
  testbenches; sign-off's lock, design, bench, coverage and mutants pass at
  both levels.
- The bank, routed with GDS, LEF and a Liberty view a corner, and signed off
  (SIGNOFF PASS, bank r7). Gate-level simulation from every random start
  passes since the bench gives both resets a real falling edge.
- The cause of the top's global-route overflow (r5): FastRoute takes M7 as
  blocked over every bank, since the bank's abstract blocks M6 below it and
  M7 is the top routing layer (`make top-router-capacity`,
  runs/msq r7_router_capacity.txt). The top is routed globally with CUGR,
  which sees M7 open over the banks.
- The top's clock tree: trunk buffers in the centre channel and at the top of
  the spine, the banks fed early from the trunk by their own insertion, scan
  chains stitched again by clock leaf (runs/msq r6, r7).
- Own checks with self-tests: four-state reset check (Icarus on the RTL as
  written and as muxes), scan shift, flat timing (clock gates handled by a
  constraint, no Liberty edit), clock insertion, Vt share, floorplan targets
  of each level (now with `rst_n` on the south edge), array pin order.
- `make signoff` is written: both levels to GDS and views, the sign-off
  command at each level, and the own checks. It has not yet run from a clean
  checkout, since the top does not route through.

Open, with the figures and reasons in `signoff/pending` and `runs/`:

- The top's detailed routing (runs/msq r7): CUGR still reports an overflow
  of 40,880, and detailed routing ended its first iterations with 130,115
  and then 54,661 violations. The wires over the banks fit on M7 (523 shorts
  left there); the spine's M2 to M4 and M6 hold most of the rest, so the
  spine is over-full as placed. No routed top, GDS, views or whole sign-off
  run exists for it.
- Six clock-gate enables of the store rows miss setup by up to 22.9 ps
  after the top's tree (placement parasitics): the gates stand early in the
  tree and their enables come from registers at its leaves.
- Hold repair after the top's tree needed 4,172 buffers in r7 (589 in r6),
  mostly on the load and crossbar registers; the cause of the rise is not
  yet read from the paths.
- Clock skew across both levels misses the 100 ps limit on the top after
  its tree (148.0 ps at SS, 107.7 ps at FF, placement parasitics for the top,
  runs/flat r2): the tree builder leaves the load beat registers' gated
  subtrees up to 119 ps after the top's other registers. Flat setup misses
  by 2.1 ps at `scan_out[32]` and hold by 7.3 ps from `ins_data` at SS.
- Flat timing, insertion and skew on routed data, the top's IR drop and the
  SLVT share after routing are not measured.
- Hold at FF inside the bank keeps only +5.1 ps, which flat timing must
  confirm.
- RTL freeze is not declared.

## Use

The project's test command, which CI runs (`.ci/run`):

    make ci

It runs the installed sign-off command on the RTL and the testbench of both
levels (lock, design, bench, mutants), the bank's flow through placement
with its checks and an early sign-off run, the top's early sign-off run, and
the project's own checks with their self-tests. Other targets:

| target | what it does |
|---|---|
| `make bank-place`, `make top-place` | a level through placement |
| `make bank-cts`, `make bank-route`, `make bank-final`, `make bank-views` | the bank's later stages and views |
| `make top-cts`, `make top-grt`, `make top-route`, `make top-final`, `make top-views` | the top's later stages and views |
| `make top-router-capacity`, `make top-pin-order` | the global router's tracks over a bank; the array port's pin order |
| `make xcheck`, `make flat-checks`, `make vt-share` | own checks |

`make signoff` rebuilds both levels from the RTL to GDS and views, runs the
sign-off command at each level and the project's own checks, and passes only
on SIGNOFF PASS at both levels with every own check passing.

Tools: the installed `signoff` command (the project's sign-off; only its
SIGNOFF PASS signs a level off), OpenROAD-flow-scripts in `/opt/orfs/flow`
with the ASAP7 platform, Yosys with `read_slang`, OpenROAD, Verilator 5,
Icarus Verilog, KLayout and Python 3. `build/` holds every output and is not
committed.

## Contents

| folder | contents |
|---|---|
| `doc/` | specification (`plan.rst`, `interface.rst`), verification plan, design review, integration notes |
| `rtl/` | SystemVerilog, one module per file |
| `macros/` | simulation model of `fakeregfile_64x64` |
| `model/` | Python reference model |
| `tb/`, `tests/` | testbenches, generated cases and their generator, inputs of the checks' self-tests |
| `constraints/` | SDC of each level and mode |
| `flow/` | OpenROAD-flow-scripts configuration and hooks of each level |
| `designs/`, `signoff/` | sign-off configuration, locked limits, open items (`signoff/pending`) |
| `scripts/` | own checks: flat timing and clock insertion, Vt share, scan shift, four-state reset |
| `runs/` | run tables, run records, layout pictures and report excerpts |
