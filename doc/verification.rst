Honeyguide-MSQ verification
===========================

The testbench ``msq_tb`` drives the top ``msq`` at its ports only and checks
every array operand and every store beat against the reference model
``model/msq_model.py``. We wrote the model and the bench from the
specification (Honeyguide-MSQ interface and Honeyguide-MSQ plan), not from
the RTL. The model runs an instruction stream
in program order, so its expectations carry no timing: the bench compares
each operand and store beat with the next expected one as it appears, and
leaves the design free in how the ports interleave, as the specification
allows.

The generator ``tests/gen_cases.py`` runs the model with fixed seeds and
writes each run's instructions, load beats, expected operands and store
beats, and a table of segments (the traffic between two core resets) to
``tests/cases/NAME/``. The bench reads them with ``$readmemh``. Regenerate
with ``python3 tests/gen_cases.py`` after a change to the model or the
generator, and commit the result with them.

Reference model
---------------

The model keeps the architectural state between two core resets:

- the rename map (ZAn on physical tile n after reset) and the free list as
  a queue, 4, 5, 6, 7 after reset. MOPZ, ZERO and TLOAD take the head, and
  the displaced tile joins the tail. Because retire is in program order the
  order of the queue does not depend on timing, so every physical tile, and
  with it every tag, is predictable.
- 128 zero flags, all set by reset and by ZERO and MOPZ for the fresh tile,
  cleared by any write of the row. A MOPA row with its flag set goes out
  with ``zero_acc`` and a zero accumulator.
- the tile rows and the 32 operand registers. Registers are unknown after
  reset and the model raises an error when a case reads one before writing
  it, so no case depends on undefined contents.
- the bank hash in force, and from it each row's bank set and address.

For every outer-product row it records the instruction number, the tag
(``fmt``, ``zero_acc``, set, address), the A element, B and the accumulator
row as read, in program order with row 0 first. For TSTORE and VSTORE it
records the beats. Cases end with a TSTORE of every tile and a VSTORE of
every written register, so the final state is checked through the store
port.

Array stand-in
--------------

The bench's array model takes ``arr_rd_*`` in every cycle and returns each
valid slot on ``arr_wb_*`` exactly four cycles later, in the same slot, with
bits 6:0 of the tag. It is not reset by ``rst_n``, so results of operands
sent before a core reset arrive while the core is in reset. An invalid
result slot carries random data. The arithmetic is an exact integer rule,
the same in the model and the bench, per 32-bit lane of the row:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - ``fmt``
     - lane result, modulo 2^32
   * - 0 (FP32)
     - acc + a * b
   * - 1 (BF16 pairs)
     - acc + a[15:0] * b[15:0] + 3 * a[31:16] * b[31:16]

The accumulator is taken as zero where ``zero_acc`` is set. It is not the
array's arithmetic: the weight 3 and the lane products make a swapped lane,
element, half or format, or a row written to the wrong place, show up in a
later operand or store.

Cluster models
--------------

- Instruction source: offers the segment's words with random gaps, holds
  ``ins_data`` while waiting and drives random data while ``ins_valid`` is
  low. In the latency run it offers a word only after 40 quiet cycles.
- L2 load model: offers the segment's beats in order, ahead of the
  instructions that take them, with a random delay after each accepted beat.
- Store sink: random ``st_ready``, or long stretches low in the backpressure
  run.

Random numbers come from the bench's own generators, seeded from the run's
name, so a run repeats exactly on any simulator and from any start state.

All three restart with ``rst_n`` (Honeyguide-MSQ interface, Core reset):
at the first edge in reset they drop what they were offering and point at
the next segment. The source and the L2 model offer its first word and beat,
and the sink raises ``st_ready``, as soon as ``rst_n`` rises.

At power-up ``ring_rst_n`` is held over two ``ring_clk`` edges, and the ring
is written with the first segment's hash and enables while ``rst_n`` is
still low. ``ring_clk`` runs at 10 ns with an offset of 3.71 ns from
``clk``, which takes its period from ``+period_ns``.

Checks
------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - check
     - fails when
   * - operands
     - a valid slot differs from the next expected row in tag, A, B or
       accumulator, a single slot is not the one of the row's bank set, a
       pair is not two consecutive rows of one instruction in different sets,
       or an operand is sent that the model does not expect
   * - stores
     - a beat differs from the next expected one, or is not expected
   * - port rules
     - an invalid slot's acc, tag or A changes, B changes with no slot valid,
       ``st_valid`` or ``st_data`` changes while ``st_ready`` is low
   * - reset
     - ``ins_ready``, ``ld_ready``, ``st_valid`` or ``arr_rd_valid`` is high
       from the second edge in reset to the tenth after ``rst_n`` rises, or
       a ready is still low at the twelfth; a control output is unknown
       once reset has acted
   * - row reuse
     - a row that is accumulated is on ``arr_rd_*`` less than 13 cycles after
       its last read, so its write-back was still in flight
   * - dual issue
     - a pair appears while ``dual_issue_en`` is known to be clear
   * - move enables
     - the outer product behind a MOVA or MOVV comes more than 12 cycles
       after the one before it with the move's enable set, or fewer than 14
       with it clear
   * - ring
     - a chain read back differs from what was shifted in, a capture's
       configuration, ``capture_ok`` or counters are wrong (below), or
       ``ring_out`` is high in ring reset or unknown
   * - progress
     - nothing moves for 6,000 cycles while the segment has work left, or a
       run passes 200,000 cycles

The bench prints ``BENCH FAIL`` and raises ``$error`` at the first failure,
which ends the run.

The ring is read slowly, one shift every three ring cycles, and sampled
before the next shift, so the reading does not depend on how many registers
``ring_out`` and the ring inputs pass through. After a capture the first
shift comes exactly 9 ring cycles after the cycle with ``ring_capture``
high, so a chain that loads late is caught. Writes shift the 38 bits back to
back and then pulse ``ring_update``.

Counters are judged against the model:

- ``pair_conflicts`` is never above the number of rows whose successor in
  the same instruction sits in the same bank set, and is zero with the
  default hash or with dual issue off.
- at the end of a segment with only outer products and register loads,
  every row's successor is queued and ready when the row is oldest, so the
  count equals that of the greedy in-order pairing, which the model computes.
- ``load_conflicts`` is zero in a segment without TLOAD and not zero where a
  TLOAD runs beside back-to-back outer products, whose write-backs hold both
  write ports.
- a capture whose request reaches the core in reset returns ``capture_ok``
  clear and the counters of the last snapshot that the ring received (zero
  after a ring reset), also when the core leaves reset before the chain
  loads.
- a second capture three ring cycles into a pending one is ignored. Had it
  been taken, its load would land in the middle of the read.

Runs
----

Each run is one plusargs entry, ``+test=NAME``, with ``+period_ns`` added by
sign-off. Cycles are core cycles at 1.067 ns.

.. list-table::
   :header-rows: 1
   :widths: 14 68 8

   * - run
     - covers
     - cycles
   * - ``kinds``
     - every instruction kind, opcodes 10 to 15 as NOP, junk in unused and
       reserved fields, MOPA and MOPZ in both formats, ZERO then MOPA (all
       rows ``zero_acc``), TLOAD, MOVA from a zeroed row, MOVV into a zeroed
       row, free list wrap-around
     - 588
   * - ``mix1``
     - 300 random instructions on eight registers, default ring settings
     - 2,536
   * - ``mix2``
     - 300 random instructions on all 32 registers, hash 2 (r[3]), moves
       only on an idle back end, ``st_ready`` low 70% of cycles
     - 4,742
   * - ``mix3``
     - two segments of 150: hash 3 with dual issue off, then hash 1; the
       core reset between them changes the hash
     - 3,701
   * - ``latency``
     - MOPA on ZA0 to ZA3 and MOPZ into tiles 4 to 7, each on an idle unit,
       so every bank set, column and row address is measured
     - 994
   * - ``backpressure``
     - tile and register stores with ``st_ready`` low for 20 to 80 cycles at
       a time
     - 3,061
   * - ``interlock``
     - loads and MOVA followed at once by readers with slow L2 beats, TLOAD
       then MOPA, MOVV then MOPA, MOVA and MOVV then stores, younger VLOADs
       of registers that slow readers still need (A and B of a MOPA whose
       rows wait for write-backs, a MOVV source, a VSTORE behind a TSTORE)
       with their beats already in the block, load, reader, load, reader on
       one register, a row read right after its write-back, MOVV into a row
       with a write-back in flight, two loads of one register, then every
       register as the A and as the B of such a slow reader
     - 3,989
   * - ``core_reset``
     - ``rst_n`` over five edges in mid-load, mid-store and with results in
       flight, then a one-cycle pulse in the same state; each time the next
       segment's instruction, beat and store are offered as ``rst_n`` rises
     - 624
   * - ``ring_reset``
     - ``ring_rst_n`` alone in mid-traffic with hash 1 and dual issue off,
       a shift in the first ring cycle after it ends, read-back of the
       chain, an update taken at the next core reset, a capture, and the
       chain's defaults after an idle ring reset
     - 5,683
   * - ``ring``
     - ``dual_issue_en`` cleared and set again during traffic, captures
       during traffic and at rest under hashes 0, 3 and 1, a capture during
       a long core reset and one during a short reset that ends before the
       chain loads, a capture while another is pending, a TLOAD beside
       back-to-back outer products, MOVA and MOVV between outer products
       with their enables set and clear, and the priority of shift over
       update and of update over capture
     - 18,907
   * - ``workload``
     - the sustained workload, below
     - 678

Figures
-------

``FIGURE issue_to_array_cycles N`` (``latency``) is the largest value over
every row of (cycle on ``arr_rd_*``) minus (acceptance cycle) minus 4 minus
k, for rows 2k and 2k+1. The specification (Honeyguide-MSQ interface,
Timing seen at the ports) fixes issue at four cycles after acceptance on an
idle unit, and k more for the pair of rows 2k and 2k+1. The run fails if any
of the 128 physical rows is not measured or N is above 7.

``FIGURE rows_per_cycle X`` (``workload``) divides the rows sent to the
array by the cycles from the first row sent to the last, inclusive. The
workload is 64 MOPAs alternating between ZA0 and ZA1, preceded in each pair
by loads of A, B0 and B1 into one of ten register triples in turn, so that
no load waits for a reader. The instruction source and the L2 model add no
delay and ``st_ready`` stays high. The run fails below 2.0. It runs at
``+period_ns`` and gives the activity for power.

Where the specification is open
-------------------------------

- The first ring cycle after a ring reset is taken as the one that ends at
  the third rising edge of ``ring_clk`` after ``ring_rst_n`` rises, when the
  two-flop synchronizer has let go. A shift in that cycle must take effect.
- Invalid slots are checked to hold their fields at all times, in reset too.
- The readies are expected high by the twelfth edge after ``rst_n`` rises
  and low through the tenth, from the 10 or 11 cycles that the
  specification gives for leaving reset.
- The exact ``pair_conflicts`` count rests on the reading that the row
  after the oldest is ready whenever it is queued and its row has no write
  in flight.
- A move with its enable clear issues at least 13 cycles after the last
  micro-op, so the next outer product is at least 14 cycles behind the one
  before. With the enable set the specification gives no bound. We take it
  that the move issues as soon as it is ready: at once for MOVA, and for
  MOVV once its write slot eight cycles ahead is free, which the
  write-backs of the outer product before it delay by about seven cycles.
  The bench allows up to 12.

Results
-------

We ran the eleven runs with Verilator 5.046 (``verilator --binary
--timing``, the design's RTL, the macro model and the bench), and the
sign-off command's bench, coverage and mutant checks on the same files.
Gate-level simulation has not been run yet.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - check
     - result
   * - every run
     - BENCH PASS, 1.5 s of simulation for all eleven together
   * - ``latency``
     - ``issue_to_array_cycles 6`` (limit 7)
   * - ``workload``
     - ``rows_per_cycle 2.000``, 1,024 rows in 512 cycles
   * - coverage
     - 100% of 598 lines and of 188 branches
   * - mutants
     - 27 of 30 caught, and 17 of 20 in control logic; 29 of 30 and 17 of
       20 on a second draw (``--seed 2``)

Every survivor of the first draw is a bank's accumulator or B read enable
stuck at 1, or the hold path of its A output stuck at 0. These change a
bank output only in cycles whose read was not requested, which the top
never uses, so no run at the top's ports can see them. A bench of
``msq_bank`` alone would be needed for that.

Bank partition bench
--------------------

The testbench ``msq_bank_tb`` drives one ``msq_bank`` at its ports, with
``OPREG_ENTRIES`` at its default of 32 and the macro model, and checks every
output in every cycle against its own model of the bank's storage: 64
accumulator rows of 128 bits and 32 operand registers of 64 bits. We wrote
it from the specification (Honeyguide-MSQ interface, Bank partition ports).
The bank's sign-off configuration lists it as an extra bench, so the bank's
mutants are judged by it as well as by ``msq_tb``. It takes no case files.

The bench changes the inputs at the falling edge of ``clk`` and judges the
outputs just before the next one. It keeps the requests of the last four
cycles with the value that each read returns, and a read that was taken
sets its expected output three cycles after it was on the pins. Between
reads an expected output keeps its value, so a port that loads without a
read fails as soon as its source differs. The model applies an accumulator
write two cycles after it was on the pins and an operand register write in
its own cycle, ahead of that cycle's reads, which gives the outcomes of
nearby reads and writes of one entry that the specification lists.

Stimulus
^^^^^^^^

- Every port that is not requested carries random addresses, indexes, A
  selects, zero flags and write data, so a register that loads without its
  valid changes an output or a later read.
- ``scan_en`` is held low and ``scan_in`` is random.
- Random traffic comes in phases of 50 to 450 cycles. Each phase draws its
  read and write rates (10, 50 or 90%), its share of zero reads (below 60%)
  and its share of addresses taken from four hot rows and registers (below
  90%), so that reads and writes of one entry often meet.
- Rows and registers are unknown until written, and an output is not judged
  until a read of a known entry, a zero read or a disabled A slot has
  reached it. The random runs write every row and register after the
  power-up reset.

The specification lets a request taken in the cycle before ``rst_n``
falls be carried out or dropped. The bench leaves a request unjudged when
``rst_n`` is low in either of the two cycles after it: such a read leaves
its output unjudged until the next read of that port, and such a write
leaves its entry unjudged until it is written again. The directed run keeps
two idle cycles ahead of every reset, so every one of its requests is
checked, and it fails if one was cut. This leaves a gap: a request two
cycles before ``rst_n`` falls must be carried out, and no run judges one, so
a bank that dropped it would pass.

Runs
^^^^

.. list-table::
   :header-rows: 1
   :widths: 22 68 10

   * - run
     - covers
     - cycles
   * - ``+test=directed``
     - power-up reset with traffic, every row and register written back to
       back and read back on all three ports with the A select stepping
       through its 16 values, outputs holding while their entries are
       rewritten and the idle pins move, zero reads among normal reads of
       one row and a zero flag with no read, every A select back to back and
       with moving selects between reads, for every row a write among reads
       of it in the six cycles around it, for every register a write among
       reads on both operand ports, two writes of one entry in successive
       cycles, a 64-cycle reset with requests to every row and register and
       everything read back after it, and eight one-cycle resets between
       taken requests
     - 1,146
   * - ``+test=random +seed=1``
     - random traffic on every port, with a reset of 1 to 6 cycles in about
       one cycle in 500, half of them with requests in flight
     - 30,381
   * - ``+test=random +seed=2``
     - the same, another draw
     - 30,338
   * - ``+test=reset +seed=3``
     - random traffic with a reset in about one cycle in 25
     - 17,995

Checks
^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - check
     - fails when
   * - outputs
     - ``rd_acc_data``, ``rd_b_data`` or either A slot of ``rd_a_data``
       differs from the model in a cycle where the model knows it
   * - scan
     - ``scan_out`` is not zero
   * - activity
     - an output is judged in fewer than half of the cycles, or fewer than
       one accumulator read in ten cycles is taken
   * - progress
     - a run passes 100,000 cycles

The bench prints ``BENCH FAIL`` and raises ``$error`` at the first
mismatch, which ends the run.

Results
^^^^^^^

Every run gives ``BENCH PASS``, in 0.8 s of simulation for all four. The
runs reach 100% of the bank's 71 lines and 19 branches.

Each of these faults, made in a copy of the bank RTL, fails all four runs:

- the accumulator output register loading in every cycle
- the B output register also loading one cycle early
- the A element select inverted
- an A slot that is not enabled passing its element (slot 1 only)
- the A output register cleared in cycles without a read
- the accumulator write one cycle late
- the operand register write one cycle late
- an accumulator write taken while ``rst_n`` is low
- a ``scan_out`` bit that follows a zero read in reset

.. list-table:: Mutants of the bank
   :header-rows: 1
   :widths: 18 27 27 28

   * - draw
     - ``msq_tb`` alone
     - ``msq_bank_tb`` alone
     - both
   * - default
     - 28 of 30, 17 of 20
     - 30 of 30, 19 of 20
     - 30 of 30, 19 of 20
   * - ``--seed 2``
     - 28 of 30, 13 of 20
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20
   * - ``--seed 3``
     - 29 of 30, 14 of 20
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20

No bench at the bank's ports can catch the survivors. The accumulator
macro's read enable stuck at 1, or set on a zero read, reads the macro when
no read needs it, and the output register takes macro data only for a normal
read, which follows its own macro read. A clock gate's test enable stuck at 0
acts only with ``scan_en`` high, which functional mode never uses.

Where the specification is open
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

- The order of the bank's two elements in an operand register slice is
  taken to be element 0 in bits 31:0, as everywhere else in the interface.
- ``rd_acc_zero`` without ``rd_acc_valid`` is taken as no read, so the
  output holds.
- ``scan_out`` is zero only in the RTL. On a netlist with stitched chains it
  carries the chains, so the scan check holds for the RTL alone.

Four-state reset check
----------------------

``make xcheck`` runs ``scripts/xcheck.sh``, which simulates the bench
``tb/msq_xcheck_tb.sv`` in Icarus Verilog 13 (``iverilog -g2012``) on the
RTL files listed in ``designs/msq.json`` and the macro model, as written.
Every input of ``msq`` starts unknown, and data stays unknown whenever it
is not valid. From the third cycle of the power-on reset the bench samples
at every falling edge of ``clk``:

- ``ins_ready``, ``ld_ready``, ``st_valid`` and ``arr_rd_valid``
- the tag, accumulator row and operands of a valid array slot, and the data
  of a valid store beat
- ``ring_out``, once the ring reset has acted

An unknown bit in any of them fails the run, and so does a ready or valid
that is not low in reset. The traffic is a repeated round of ZERO, two
VLOADs, a MOPA, a TSTORE and a VSTORE, while the configuration ring is
written, captured and shifted out. The run also fails if the rounds do not
finish.

An ``if`` or ``case`` on an unknown select takes one branch in RTL
simulation, so an unknown that reaches only such a select does not show at
the outputs. The check therefore runs the bench a second time on a Yosys
conversion of the same files (``read_slang``, ``proc`` and the mux mapping
passes), in which every branch is a ``?:`` mux that passes an unknown
select on, and both runs must pass. The script also accepts a netlist with
its cell models (``scripts/xcheck.sh NETLIST.v CELLS.v``). Icarus warns that constant part selects in
``always_comb`` blocks are not fully supported. It makes those blocks
sensitive to the whole vector, which changes how often they are evaluated
but not their values.

``make xcheck-selftest`` runs the check on the RTL, which must pass, and on
a copy with ``tests/cases/xcheck/dec_valid_reset.patch`` applied, which
removes the reset of the decoder's valid register and must fail with an
unknown output. A compile error or a run without a verdict fails the check.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - run
     - result
   * - RTL as written, and as muxes
     - XCHECK PASS in both, 1,058 cycles, 27 rounds, 432 rows out and back,
       459 store beats
   * - RTL as written with the patch
     - XCHECK FAIL, ``ins_ready`` and ``ld_ready`` unknown from cycle 51

Release 1.1
-----------

Release 1.1 changes only the conflict counters, which stop at 65,535 in
place of wrapping (Honeyguide-MSQ interface, Configuration ring). Its RTL
and testbench were release 1.0's with two patches applied in a copy (at
commit a7da203). From release 1.2 the patches are part of ``rtl/`` and
``tb/``, and ``saturate`` is in the top's list of bench runs, so sign-off's
bench, coverage, mutant and gate-level checks at the top run it. The bench
gains one run, and the eleven others are unchanged.

.. list-table::
   :header-rows: 1
   :widths: 14 68 8

   * - run
     - covers
     - cycles
   * - ``saturate``
     - hash 3 with dual issue on, and a looped program of outer products
       on ZA0 (bank set 0) and ZA1 (bank set 1) in runs of 11, each run with
       a TLOAD after its fifth MOPA that waits for the run's write-backs in
       its own set. Three captures: with traffic stopped when
       ``pair_conflicts`` is 15 below the top, during traffic once both
       counts are past the top by at least 256 (with a core reset while the
       chain is read out), and one loop after that reset
     - 77,211

The run bounds each count from the ports and expects the release 1.1
reading of it, ``min(count, 65535)``, which the reference model gives as
``counter_reading(count, "1.1")``:

- ``pair_conflicts`` is the rows seen on the array port less each outer
  product's last row, with up to eight rows issued and not yet seen. The
  first capture must read exactly 65,520, the second 65,535, and the third
  exactly 330.
- ``load_conflicts`` lies between the cycles in which the oldest load is
  known to be a waiting TLOAD whose set takes a result, and every cycle
  within one of a result in the set of a TLOAD that may be oldest. The
  first capture must read above zero and below 65,535, the second 65,535,
  and the third above zero, each within its bounds.

The load bounds are about 1,600 apart at the first capture and rest on
three facts that the interface document does not state: the front end
holds at most five words (plan, Front end), ``ld_ready`` low with a beat
offered means that the beat buffer is full, and the timing around a
result's arrival, which the bench allows for with a window of three
cycles. The held value is read once, during traffic.

Results on the release 1.1 RTL, with sign-off's bench, coverage and mutant
checks on the ECO level's configuration at commit a7da203:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - check
     - result
   * - every run
     - BENCH PASS, all twelve in 1.8 to 3.0 s of simulation on a loaded
       machine, ``saturate`` in 0.8 to 1.3 s
   * - gate level (sign-off's gatesim, runs e1 and e2)
     - every run, ``saturate`` too, passes from four starts on the patched
       synthesis and on the ECO's final netlist with the banks inside;
       ``saturate`` took 3.5 s on the synthesised netlist
   * - ``saturate`` on release 1.0's RTL
     - BENCH FAIL at the second capture: ``pair_conflicts 4062 past the
       top, expected 65535 to 65535``
   * - coverage
     - 100% of 603 lines and of 188 branches
   * - mutants
     - 27 of 30 caught, and 17 of 20 in control logic

The draw holds no mutant of the saturation logic. Twelve made by hand in
the counters were each caught by ``saturate``. Their kinds are no
saturation, the reduction AND as an OR, the condition's AND as an OR, a
stop at 65,534 or at 32,767, the two counters' conditions swapped, and a
lost counter reset.
