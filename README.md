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

![Top level, routed](runs/msq/r10_routed.png)

The top level on floorplan revision 1, routed (run r10 of `msq`): the eight
banks in two rows, every top cell in the 63.99 um spine between them with
the front end at its centre, and the top's M7 signal wires (grey) running
over the banks to the array pins on the north edge and the store, ring and
scan pins on the south edge.

## Targets

Every figure names the run that made it, and the records are in runs/. The
bank's figures come from its sign-off run r8 (commit 7de22f2, bank RTL
unchanged since 33a0d70), which a rebuild from an empty build folder at
commit db052e4 repeated with SIGNOFF PASS and the same figures. The top's
come from top r10 (RTL of commit 7312e04, flow of commit db052e4) and the
whole sign-off run of its routed database, finished without an ECO round
(runs/msq r10_signoff). Later flow changes were judged at global and
detailed route in r11 (commit a15084a) and have no sign-off run yet.
Figures that rest on the macro's typical-only Liberty or on placement
parasitics are estimates.

| target | specification | measured | run |
|---|---|---|---|
| core clock `clk` at SS, 0.63 V, 100 C, 5% OCV | 1,067 ps | bank +22.7 ps; top -15.2 ps at 3 endpoints (sign-off, extracted, no ECO round) | bank r8, top r10 |
| hold at FF, 8 ps uncertainty | met | bank +6.3 ps; top -8.8 ps at FF and -8.2 ps at SS (22 and 9 endpoints, no ECO round) | bank r8, top r10 |
| issue to array port, any bank | at most 7 cycles | 6 (every bank set, column and row address); the routed top's gate-level simulation passes every bench run | `msq_tb +test=latency`, top r10 |
| sustained rate, two interleaved tiles | 2.0 rows a cycle | 2.000 (1,024 rows in 512 cycles) | `msq_tb +test=workload` |
| clock insertion, `clk` to every flop and macro, both levels | at most 595 ps | 277.5 to 350.7 ps flat at SS, 172.4 to 237.3 ps at FF (routed, flows' own extraction) | top r10 |
| clock skew | at most 100 ps | 73.2 ps flat at SS, 65.0 ps at FF (routed, flows' own extraction); inside each bank 25.0 ps | top r10 |
| SLVT share of cells | at most 32% | 14.0% flat (bank 16.4%, top 11.1%), routed | runs/flat r3 |
| static IR drop per level | 1.5% (3% shared) | bank 1.15%; top VDD 2.09% and VSS 2.19% (estimate, typical-only macro power) | bank r8, top r10 |
| outline | 2:1, long side north | 337.392 x 168.75 um (56,935 um2, goal 57,500) | top r10 |
| bank utilization at the start | 52% | 52.4% (outline 3,959.9 um2, goal 4,050) | bank r8 |
| spine density after the tree | 45% outside the fence, 50% inside | west 42.3%, fence 45.5%, east 40.9% | top r10 |
| channels between partitions | at most 12 um, wires and clock buffers only | 11.664 um; the centre channel holds the clock trunk's first buffer | top r10 |
| port budgets | array 375 ps, `ins_*` 480, `ld_*` 585, `st_*` 480, ring 4 ns | in the SDC; the bank's met at sign-off; the top's within its slack misses above | bank r8, top r10 |
| DRC, LVS | clean | bank clean; top 403 router violations and 184 shorts at the north edge's array wires (r10), 175 router violations in r11 | bank r8, top r10 and r11 |
| routing layers | bank M1 to M6, top M1 to M7, M8 and M9 for power | set in the flow; checked by the floorplan check | bank r8, top r10 |
| cells | planned: bank 7,300, top 47,000 (ceilings 14,600 and 94,000) | bank 7,345, top 47,057 at synthesis | bank r2, top r2 |
| testbench mutants | 26 of 30, 14 of 20 in control | top 27 of 30 and 17 of 20; bank 30 of 30 and 19 of 20 (93.3% and 85.0% by the bank's own bench alone, which binds at a release) | top r10, bank r8 |
| coverage | 90% of lines and branches | 100% and 100% at both levels | sign-off |

## Status

The design is not signed off. The bank partition is: on the revised
outline its whole sign-off run gives SIGNOFF PASS (runs/msq_bank r8, and
again on a rebuild at commit db052e4). The top is routed on floorplan
revision 1, and its latest whole sign-off run (runs/msq r10_signoff, on
r10's routed database without an ECO round) fails on the items below. The
RTL is frozen at commit 7312e04.

Closed:

- Specification, reference model, RTL of both levels and two self-checking
  testbenches; sign-off's lock, design, bench, coverage and mutants pass at
  both levels, and CI runs coverage since the freeze.
- Floorplan revision 1 (doc/plan.rst, review cases R10 to R15 in
  doc/design_review.rst): the bank's width excess grows to 23.3 um, so the
  spine is 63.99 um and the die 56,935 um2.
- The bank on the new outline, routed with GDS, LEF and a Liberty view a
  corner, and signed off (SIGNOFF PASS, bank r8).
- Clock gates: one gate per bank column for every wide gated register, the
  store rows' enables registered a cycle early. Flat insertion and skew on
  the routed top meet their limits (r10).
- The top's supply grid in one piece, with taps in the trunk rows and no
  V6 spacing marker in its via arrays (runs/msq r10_supply, r10_signoff).
- The top's 45 unread inputs listed with their reason, and the scan ports'
  functional budget set from what the SoC does with them (sign-off's
  structure and sdc pass, r10).
- The ECO stage times the routed top as sign-off does: before repair its
  figures equal sign-off's on the same database (runs/msq r10_signoff).
- Hand-off views (`make top-views`) with a Liberty check against flat
  timing, which agreed to 0.0 ps on every judged path of a finished copy
  of r10, and the array pin order with its self-tests.
- Own checks with self-tests: four-state reset check, scan shift, flat
  timing, clock insertion, Vt share, floorplan targets of each level,
  array pin order, Liberty check.

Open, with the figures and reasons in `signoff/pending` and `runs/`:

- The top's routing at the north edge: array wires that run over a bank on
  another track than their pin's and jog on M6 under it. r10 ended with
  403 router violations and 184 shorts; with CUGR routing M2 and the spare
  M7 tracks over the banks blocked, r11 ends detailed routing at 175, 124
  of them at the north edge, through the tracks beside the straps that
  stay open (runs/msq r10_route, r11_route).
- Global route overflow: 601 in r10, 145 with CUGR given M2 (r11).
- The top's static IR drop: VDD 2.09% and VSS 2.19% against its 1.5%
  share, worst at the spine's west end; the cause is not read yet.
- One n-well in the trunk rows without a tap: the rows' blockage keeps the
  filler out between the taps and the trunk buffer.
- The top's timing without an ECO round: setup -15.2 ps, hold -8.2 ps (SS)
  and -8.8 ps (FF), 182 slew misses on the scan enable's pins. The ECO
  stage repairs them in its own timer in about 7 minutes, but its reroute
  of the touched nets has not yet finished on a routed top, so no repaired
  database has been judged.
- Flat hold across the bank boundary at FF is -6.6 ps on r10 without an
  ECO round (+6.9 ps in r9).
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
