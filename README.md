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

![Top level, routed](runs/msq/r9_routed.png)

The top level on floorplan revision 1, routed (run r9 of `msq`): the eight
banks in two rows, every top cell in the 63.99 um spine between them, with
the front end at its centre.

## Targets

Every figure names the run that made it, and the records are in runs/. The
bank's figures come from its sign-off run r8 (commit 7de22f2, bank RTL
unchanged since 33a0d70). The top's come from top r9 (RTL of commit
7312e04; flow of commit c196979 to global route, e62906d for detailed
routing and cb75c5e for fill and GDS) and its whole sign-off run, which
judged the router's own result without an ECO round, with the constraints
of commit cb75c5e. Figures that rest on the macro's typical-only Liberty or on
placement parasitics are estimates.

| target | specification | measured | run |
|---|---|---|---|
| core clock `clk` at SS, 0.63 V, 100 C, 5% OCV | 1,067 ps | bank +22.7 ps; top -9.6 ps at 12 endpoints (sign-off, extracted) | bank r8, top r9 |
| hold at FF, 8 ps uncertainty | met | bank +6.3 ps; top -12.8 ps at FF and -17.9 ps at SS (33 and 8 endpoints) | bank r8, top r9 |
| issue to array port, any bank | at most 7 cycles | 6 (every bank set, column and row address); the routed top's gate-level simulation passes every bench run | `msq_tb +test=latency`, top r9 |
| sustained rate, two interleaved tiles | 2.0 rows a cycle | 2.000 (1,024 rows in 512 cycles) | `msq_tb +test=workload` |
| clock insertion, `clk` to every flop and macro, both levels | at most 595 ps | 283.3 to 370.8 ps flat at SS, 179.1 to 266.4 ps at FF (routed, extracted) | runs/flat r3 |
| clock skew | at most 100 ps | 87.5 ps flat at SS, 87.3 ps at FF (routed, extracted); inside each bank 25.0 ps | runs/flat r3 |
| SLVT share of cells | at most 32% | 14.0% flat (bank 16.4%, top 11.1%), routed | runs/flat r3 |
| static IR drop per level | 1.5% (3% shared) | bank 1.15%; top not measured, since its supply nets are not in one piece | bank r8, top r9 |
| outline | 2:1, long side north | 337.392 x 168.75 um (56,935 um2, goal 57,500) | top r9 |
| bank utilization at the start | 52% | 52.4% (outline 3,959.9 um2, goal 4,050) | bank r8 |
| spine density after the tree | 45% outside the fence, 50% inside | west 42.2%, fence 45.5%, east 41.0% | top r9 |
| channels between partitions | at most 12 um, wires and clock buffers only | 11.664 um; the centre channel holds the clock trunk's first buffer | top r9 |
| port budgets | array 375 ps, `ins_*` 480, `ld_*` 585, `st_*` 480, ring 4 ns | in the SDC; the bank's met at sign-off; the top's within its slack misses above | bank r8, top r9 |
| DRC, LVS | clean | bank clean; top 624 router violations and 20 shorts at the north edge | bank r8, top r9 |
| routing layers | bank M1 to M6, top M1 to M7, M8 and M9 for power | set in the flow; checked by the floorplan check | bank r8, top r9 |
| cells | planned: bank 7,300, top 47,000 (ceilings 14,600 and 94,000) | bank 7,345, top 47,057 at synthesis | bank r2, top r2 |
| testbench mutants | 26 of 30, 14 of 20 in control | top 27 of 30 and 17 of 20; bank 30 of 30 and 19 of 20 (93.3% and 85.0% by the bank's own bench alone, which binds at a release) | top r9, bank r8 |
| coverage | 90% of lines and branches | 100% and 100% at both levels | sign-off |

## Status

The design is not signed off. The bank partition is: on the revised
outline its whole sign-off run gives SIGNOFF PASS (runs/msq_bank r8). The
top is routed on floorplan revision 1 and has its first whole sign-off run
(runs/msq r9), which fails on the items below. The RTL is frozen at commit
7312e04.

Closed:

- Specification, reference model, RTL of both levels and two self-checking
  testbenches; sign-off's lock, design, bench, coverage and mutants pass at
  both levels, and CI runs coverage since the freeze.
- Floorplan revision 1 (doc/plan.rst, review cases R10 to R15 in
  doc/design_review.rst): the bank's width excess grows to 23.3 um, so the
  spine is 63.99 um and the die 56,935 um2. A trial of the old netlist on it
  (runs/msq r8) met the spine's density targets after the tree, where a
  59.94 um spine did not, and cut CUGR's overflow from 40,880 to 1,758.
- The bank on the new outline, routed with GDS, LEF and a Liberty view a
  corner, and signed off (SIGNOFF PASS, bank r8).
- Clock gates: one gate per bank column for every wide gated register, the
  store rows' enables registered a cycle early. The tree's balance reads
  both sides at the slow corner against the bank view's own insertion.
  Skew across both levels after the tree: 63.0 ps at SS and 70.4 ps at FF
  (placement parasitics), where r7 gave 148.0 and 107.7.
- The cause of r7's hold buffers (about 3,500 wide-bus endpoints whose
  clocks split near the root, and a balance target that mixed corners); the
  r6 count of 589 was the repair's last pass only.
- The top routed (r9): detailed routing ends after 12 passes with 624
  violations, and the top's GDS with the banks merged in is built. The
  routed netlist passes gate-level simulation, equivalence, crossings,
  power and mutants in sign-off.
- Own checks with self-tests: four-state reset check, scan shift, flat
  timing, clock insertion, Vt share, floorplan targets of each level (now
  with the spine's density by region), array pin order.

Open, with the figures and reasons in `signoff/pending` and `runs/`:

- The top's routing at the north edge: 624 violations and 20 shorts where
  the array pins' wires meet their M7 pins over the banks (runs/msq r9).
- The top's supply: the spine's first and last rows and the trunk rows
  reach no strap, so VDD and VSS are not in one piece and the top's IR drop
  is not measured; the trunk rows have no tap.
- The top's timing without an ECO round: setup -9.6 ps, hold -17.9 ps (SS)
  and -12.8 ps (FF), 16 slew misses. The ECO stage exists (make top-final
  runs it) but its hold repair did not finish in 25 minutes and was stopped.
- 45 unread inputs of the top are not yet listed with a reason. The scan
  outputs' functional budget was set to zero for r9's sign-off run, which
  sign-off refuses; the 480 ps budget is back and not yet judged on the
  routed top.
- Flat timing on the routed top misses inside the top only (runs/flat r3):
  setup -9.6 ps at SS, hold -4.2 ps at SS and -12.8 ps at FF; across the
  bank boundary it keeps +47.6 ps of setup at SS and +6.9 ps of hold at FF.
  Flat insertion (283.3 to 370.8 ps), skew (87.5 and 87.3 ps), the SLVT
  share (14.0%) and the routed top's scan flush pass.
- `make signoff` has not run from a clean checkout; no release.

## Use

The project's test command, which CI runs (`.ci/run`):

    make ci

It runs the installed sign-off command on the RTL and the testbench of both
levels (lock, design, bench, mutants, coverage), the bank's flow through placement
with its checks and an early sign-off run, the top's early sign-off run, and
the project's own checks with their self-tests. Other targets:

| target | what it does |
|---|---|
| `make bank-place`, `make top-place` | a level through placement |
| `make bank-cts`, `make bank-route`, `make bank-final`, `make bank-views` | the bank's later stages and views |
| `make top-cts`, `make top-grt`, `make top-route`, `make top-final`, `make top-views` | the top's later stages (the ECO stage runs between detailed routing and fill) and views |
| `make top-check`, `make top-guide-map` | the top's floorplan targets with the spine's density by region; the global route's guide use over the spine |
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
