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

![Top level, routed](runs/msq/r15_routed.png)

The top level of release 1.0, routed (run r15 of `msq`): the eight banks
in two rows, every top cell in the 63.99 um spine between them with the
front end at its centre, and the array and store pins (white) drawn on M7
over the banks from the north and south edges to the spine, where the
top's wires meet them.

## Targets

Every figure names the run that made it, and the records are in runs/. The
figures come from release 1.0 (doc/release.rst): run r15, `make signoff`
from a clean checkout at commit b94fc5d with the flow of commit 7993bc0
(runs/msq r15_signoff), and `signoff run --release` at both levels on its
databases at commit 091a943. The bank's figures equal those of its earlier
sign-off run r8, and r16 (a repeat of `make signoff` at commit 0ba04a1)
gave the same figures. The commits from 091a943 to d35b326 hold records
and documents only, and later ones add release 1.1 (below), which leaves
release 1.0's RTL and flow as they were. Figures that rest on the macro's typical-only Liberty or power view,
or on placement parasitics, are estimates. The figures of
release 1.2, the latest release (run r21), are under Release 1.2 below,
beside release 1.1's.

| target | specification | measured | run |
|---|---|---|---|
| core clock `clk` at SS, 0.63 V, 100 C, 5% OCV | 1,067 ps | bank +22.7 ps; top +3.6 ps; flat +3.6 ps (sign-off, extracted) | r15 |
| hold at FF, 8 ps uncertainty | met | bank +6.3 ps; top +1.8 ps at FF and +8.1 ps at SS; flat +4.1 ps at FF (+6.2 ps across a bank edge) | r15 |
| issue to array port, any bank | at most 7 cycles | 6 (every bank set, column and row address); the routed top's gate-level simulation passes every bench run | `msq_tb +test=latency`, r15 |
| sustained rate, two interleaved tiles | 2.0 rows a cycle | 2.000 (1,024 rows in 512 cycles) | `msq_tb +test=workload` |
| clock insertion, `clk` to every flop and macro, both levels | at most 595 ps | 273.6 to 352.9 ps flat at SS, 172.2 to 245.4 ps at FF (routed, sign-off's extraction of each level) | r15 |
| clock skew | at most 100 ps | 79.3 ps flat at SS, 73.2 ps at FF; inside each bank 25.0 ps at SS | r15 |
| SLVT share of cells | at most 32% | 14.0% of 125,318 flat cells, routed | r15 (runs/flat r4) |
| static IR drop per level | 1.5% (3% shared) | bank VDD 0.92%, VSS 1.15%; top VDD 1.41%, VSS 1.42% (estimates, typical-only macro power) | r15 |
| outline | 2:1, long side north | 337.392 x 168.75 um (56,935 um2, goal 57,500) | r15 |
| bank utilization at the start | 52% | 52.4% (outline 3,959.9 um2, goal 4,050) | r15 |
| spine density after the tree | 45% outside the fence, 50% inside | west 42.3%, fence 45.5%, east 40.9% | top r10 |
| channels between partitions | at most 12 um, wires and clock buffers only | 11.664 um; the centre channel holds the clock trunk's first buffer and its tap | r15 |
| port budgets | array 375 ps, `ins_*` 480, `ld_*` 585, `st_*` 480, ring 4 ns | in the SDC; met at sign-off at both levels | r15 |
| DRC, LVS | clean | clean at both levels (sign-off's routing, LVS and DRC checks) | r15 |
| routing layers | bank M1 to M6, top M1 to M7, M8 and M9 for power | set in the flow; checked by sign-off and the floorplan check | r15 |
| cells | planned: bank 7,300, top 47,000 (ceilings 14,600 and 94,000) | bank 7,345, top 47,361 at synthesis | r15 |
| testbench mutants | 26 of 30, 14 of 20 in control | top 27 of 30 and 17 of 20; bank 28 of 30 and 17 of 20 by its own bench, which binds at a release | r15 |
| coverage | 90% of lines and branches | 100% and 100% at both levels | sign-off |

Flat timing across both levels (r15: both netlists with sign-off's
extraction of each level, `make flat-timing`; runs/flat r4_routed.txt):

| mode, corner | setup worst | hold worst | across a bank edge, setup / hold |
|---|---|---|---|
| `func`, SS | +3.6 ps | +14.3 ps | +213.8 / +22.5 ps |
| `func`, FF | +177.4 ps | +4.1 ps | +536.2 / +6.2 ps |
| `shift`, SS | +5,462.1 ps | +14.3 ps | +5,462.1 / +22.5 ps |
| `shift`, FF | +5,638.3 ps | +4.1 ps | +5,638.3 / +6.2 ps |

## Release 1.1

Release 1.1 makes the ring's conflict counters stop at 65,535 and hold
until the core reset, where release 1.0 wraps them (doc/interface.rst,
Configuration ring). It is an ECO on release 1.0's final top database, and
`make signoff` still builds and signs off release 1.0 first, by the same
steps as before, then runs the ECO level `msq_eco` (doc/release.rst). The
figures below come from run e2 (runs/msq_eco e2_signoff): `make signoff`
from a clean checkout of commit a7da203, which rebuilt and signed off
release 1.0 (run r18, byte for byte r17's databases), then ran the ECO,
signed off the ECO level and passed its own checks. Its final database is
byte for byte that of run e1 (runs/msq_eco e1_eco), in which the same ECO
steps ran one by one, and every figure below equals e1's.

| figure | release 1.0 (r15, r18) | release 1.1 (e2, e1) |
|---|---|---|
| registers changed, proved against release 1.0's synthesis | | 32 of 13,607 |
| cells added / removed / resized / moved (sign-off's `[frozen]`) | | 119 / 92 / 0 / 0 |
| nets routed again (script / sign-off's count with the router's neighbours) | | 157 / 263 |
| setup at SS, top | +3.6 ps | +3.5 ps |
| hold at FF, top | +1.8 ps | +1.8 ps |
| flat setup at SS / hold at FF | +3.6 / +4.1 ps | +3.5 / +4.0 ps |
| clock insertion and skew, flat at SS | 273.6 to 352.9 ps, 79.3 ps | 273.6 to 352.9 ps, 79.3 ps |
| SLVT share, flat | 14.0% of 125,318 cells | 14.0% of 125,345 cells |
| static IR drop VDD / VSS (estimate) | 1.41% / 1.42% | 1.41% / 1.42% |
| power (estimate) | 169.14 mW | 169.15 mW |
| routing, LVS, DRC | clean | clean |
| Liberty views against flat timing | 144 paths within 3 ps | 144 paths within 3 ps, no fault |

## Release 1.2

Release 1.2 adds spare cells at both levels for metal-only changes after
tape-out (doc/integration.rst, Spare cells), with release 1.1's function
now in `rtl/` and `tb/`. It is signed off at both levels: run r21,
`make signoff NUM_CORES=12` in a clean clone whose top was built from
synthesis at commit 1158bc8 (runs/msq r21_signoff), gives SIGNOFF PASS at
`msq_bank` and `msq`, and every own check passes. `signoff run --release`
passes at both levels on r21's build, with the lock compared. Run r22,
one uninterrupted `make signoff` from a clean checkout of commit f6c7a8c
(1 h 47 min, runs/msq r22_signoff), passes again, and both levels' final
databases are byte for byte r21's. Release 1.2 is commit f6c7a8c
(doc/release.rst). The commits after it change records and documents
only: the interface, integration, plan and verification documents now
state the ring's pin timing, the capture window, the enables' delay, the
readies, the row order and the bank's reset edge exactly, with no change to
the RTL, tests or layout. Figures from r21, beside release 1.1's (e2):

| figure | release 1.1 (e2) | release 1.2 (r21) |
|---|---|---|
| bank: setup at SS / hold at FF | +22.7 / +6.3 ps | +16.8 / +7.1 ps |
| top: setup at SS | +3.5 ps | +9.6 ps |
| top: hold at SS / FF | +8.1 / +1.8 ps | +6.8 / +0.9 ps |
| top: slew | met | met (25 long wires get a repeater in the ECO stage) |
| flat setup at SS / hold at FF | +3.5 / +4.0 ps | +9.6 / +0.5 ps |
| clock insertion and skew, flat at SS | 273.6 to 352.9 ps, 79.3 ps | 285.2 to 371.7 ps, 86.5 ps |
| SLVT share, flat | 14.0% | 13.8% |
| static IR drop VDD / VSS, top (estimate) | 1.41% / 1.42% | 1.33% / 1.35% |
| spares: bank / top | none | 84 in 7 groups (0.97%) / 696 in 58 groups (1.27%) |
| farthest register from a spare group: bank / top | | 16.6 / 15.7 um (at most 20) |
| LEF of each level, array pin table | | equal to release 1.1's |
| `make signoff` wall time | 5 h 19 min (with the ECO) | 1 h 47 min on this machine (r22) |

The earlier runs r19 and r20 (runs/msq) missed hold at FF on one endpoint
and the slew limit at the end of a 147 um net. Global routing had put that
net on M2 with 99 M3 jogs, about twice the resistance that the ECO
stage's repair estimated. The Vt step's hold round now takes hold misses.
The ECO stage gives a repeater to each long wire to a cluster of loads
that is near the slew limit on the routed parasitics.

## Status

Both levels are signed off. Run r15, `make signoff` from a clean checkout
(3 h 42 min), gives SIGNOFF PASS at both levels, every own check passes,
and `signoff run --release` passes at both levels with nothing open
(`signoff/pending` is empty). That is release 1.0 (doc/release.rst). The
RTL is frozen at commit 7312e04. Run r16 repeated `make signoff` from a
clean checkout of commit 0ba04a1: the target exited 0, and both levels'
final databases and every sign-off figure equal r15's (runs/msq
r16_signoff).

Closed:

- Specification, reference model, RTL of both levels and two self-checking
  testbenches; sign-off's lock, design, bench, coverage and mutants pass at
  both levels, and CI runs coverage since the freeze.
- Floorplan revision 1 (doc/plan.rst, review cases R10 to R15 in
  doc/design_review.rst): the bank's width excess grows to 23.3 um, so the
  spine is 63.99 um and the die 56,935 um2.
- The bank on the new outline, routed with GDS, LEF and a Liberty view a
  corner, and signed off.
- The top's north and south edges: each array and store pin above a bank
  is drawn over the bank to the spine, so no wire jogs under the bank.
  Global route ends at an overflow of 1.
- The router's last violations: each route ends with a few M3 spacings
  between a signal and the VSS pad of a spine via stack. The ECO stage
  trims those stacks' via arrays to the cuts that stay clear of the signal
  (six in r15); sign-off's routing and LVS checks are clean.
- The top's supply: grid in one piece, taps in the trunk rows and beside
  the trunk buffer, DRC clean, and a static drop within the 1.5% share.
- Timing on the routed top: the ECO stage repairs on sign-off's own
  timing (its figures equal sign-off's) with the banks timed early for
  hold at 0.91, routes the design again, and a Vt swap step takes the last
  slew misses; setup, hold, recovery and slew are met at sign-off, and
  flat across both levels.
- Clock insertion and skew across both levels on the final data.
- The top's 45 unread inputs listed with their reason, and the scan ports'
  functional budget set from what the SoC does with them.
- Hand-off views (`make top-views`) with a Liberty check against flat
  timing, and the array pin order with its self-tests, rebuilt on r15.
- `make signoff` from a clean checkout, with the wall time of each step
  (runs/msq r15_signoff).
- Own checks with self-tests: four-state reset check, scan shift, flat
  timing, clock insertion, Vt share, floorplan targets of each level,
  array pin order, Liberty check.

Release 1.1 is signed off. Run e2, `make signoff` from a clean checkout
of commit a7da203 (5 h 19 min), gives SIGNOFF PASS at `msq_bank`, `msq`
and `msq_eco`, and every own check passes (runs/msq_eco e2_signoff); its
release 1.0 part (run r18) gave release 1.0's databases and figures
again, so release 1.0 is still built and signed off by the same target.
`signoff run --release` at the ECO level passes on e2's data with the
lock compared (31 checks).
Its own checks passed on the ECO's data:
the four-state reset check on the patched RTL, the scan flush of all 37
chains, flat timing in both modes at SS and FF, clock insertion and skew,
and the Vt share. The hand-off views were built with `make eco-views` on
e2's data, and their Liberty check found no fault.

Open, and weaknesses (doc/release.rst lists them with their figures):

- Release 1.2's hold at FF is thin: +0.9 ps at the top and +0.5 ps flat
  (release 1.1: +1.8 and +4.0 ps).
- Global routing still puts some long nets on M2. The ECO stage's
  repeaters mend those near the slew limit; the layer choice itself is
  not changed.
- The ECO stage's repair session reads slew differently from sign-off on
  a few long nets (`_43359_/Y`: within the limit in the session, 353 ps
  in sign-off's sessions). The Vt step therefore takes the misses that
  the sign-off sessions log, at most five for each mode and corner.
- The bank's bench judges no request made two cycles before `rst_n`
  falls, which the specification wants carried out, so a bank that
  dropped one would pass (doc/verification.rst, bank bench).

- Timing, power and IR figures that rest on the register file's
  typical-only views are estimates.
- Hold at FF holds by 1.8 ps at the top and 4.0 ps flat in release 1.1
  (4.1 ps in release 1.0).
- The ECO stage's pad check counts markers that the router's checker makes
  at its tiles' edges and that are not in the layout (runs/msq_eco
  e1_eco). It decides nothing, and sign-off's routing check judges.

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
| `make bank-spare-check`, `make top-spare-check` (and `-test`) | the spare cells of each level's final database against their plan, and the check's self-test |
| `make release-compare RELEASE_OLD=DIR`, `make release-compare-test` | each level's LEF and the array pin table against another release's, and the comparison's self-test |
| `make eco-sources`, `make eco-synth`, `make eco-cones`, `make eco-final` | the general steps of an ECO on a released top (release 1.1's method, doc/release.rst); not run at this commit |

`make signoff` builds release 1.2: both levels from the RTL to GDS and
views, the sign-off command at each level, the project's own checks (the
spare checks among them) and the top's hand-off views with their checks.
It passes only on SIGNOFF PASS at both levels with every own check passing.
It needs about 37 GB of memory at detailed routing; its wall time at
`NUM_CORES=12` is given under Release 1.2 with the run that measured it.
`scripts/stage_times.sh` prints the wall time of each stage. Releases 1.0
and 1.1 are rebuilt and signed off by `make signoff` at their own commits
(doc/release.rst).

Tools: the installed `signoff` command (the project's sign-off; only its
SIGNOFF PASS signs a level off), OpenROAD-flow-scripts in `/opt/orfs/flow`
with the ASAP7 platform, Yosys with `read_slang`, OpenROAD, Verilator 5,
Icarus Verilog, KLayout and Python 3. `build/` holds every output and is not
committed.

## Contents

| folder | contents |
|---|---|
| `doc/` | specification (`plan.rst`, `interface.rst`), verification plan, design review, integration notes, releases 1.0 to 1.2 (`release.rst`) |
| `rtl/` | SystemVerilog, one module per file |
| `macros/` | simulation model of `fakeregfile_64x64` |
| `model/` | Python reference model |
| `tb/`, `tests/` | testbenches, generated cases and their generator, inputs of the checks' self-tests |
| `constraints/` | SDC of each level and mode |
| `flow/` | OpenROAD-flow-scripts configuration and hooks of each level |
| `designs/`, `signoff/` | sign-off configuration, locked limits, open items (`signoff/pending`) |
| `scripts/` | own checks: flat timing and clock insertion, Vt share, scan shift, four-state reset |
| `runs/` | run tables, run records, layout pictures and report excerpts |
