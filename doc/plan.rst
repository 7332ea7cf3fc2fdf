Honeyguide-MSQ plan
===================

Honeyguide-MSQ is the matrix instruction sequencer and accumulator store of
a CPU cluster's matrix unit, built in ASAP7 at 937.5 MHz (1,067 ps) with
OpenROAD-flow-scripts. It is hardened in two levels: the bank partition
``msq_bank``, placed eight times with two ``fakeregfile_64x64`` macros each,
and the top ``msq``, which holds the front end, the read crossbar, the
write-back broadcast and the port logic. The ports, the instruction set and
the ring are in the interface document. This plan is the rest of the
specification.

The rename scheme follows the register renaming and completion queue of the
MPC7450 RISC Microprocessor Family Reference Manual (Instruction Pipeline,
section 2.3) and the in-order completion of the e500 Core Reference Manual
(Superscalar Pipeline, section 3.2).

Pipeline
--------

Front end
^^^^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 10 20 70

   * - stage
     - unit
     - work
   * - F0
     - ``msq_ins_if``
     - input register and a four-entry skid queue, ``ins_ready`` registered
   * - F1
     - ``msq_decode``
     - operation, sources, destination, whether a fresh tile is needed
   * - F2
     - ``msq_rename``, ``msq_commit``
     - map lookup, free list, commit queue entry, operand register pending
       state, stall checks
   * - F3
     - ``msq_issue`` (row sequencer)
     - writes up to two micro-ops a cycle into the issue queue; loads go to
       ``msq_load`` from F2 and never enter the sequencer

An instruction accepted in cycle 0 is in the F0 register in cycle 1, decoded
in cycle 1, renamed in cycle 2, split in cycle 3, and its first micro-op can
issue in cycle 4. The decoder and rename keep taking instructions while the
sequencer splits, through a four-instruction queue between rename and the
sequencer, so loads and other short instructions cost the issue queue no
cycles.

Rename
^^^^^^

The rename map has four entries of three bits. The free list is a queue of
physical tile numbers, 4, 5, 6, 7 after reset. MOPZ, ZERO and TLOAD take the
head of the free list and remember the displaced tile, which joins the tail
when the instruction retires. The commit queue holds 16 instructions in
program order. Rename stalls when the commit queue is full, when the
instruction needs a tile and the free list is empty, or when the instruction
writes an operand register whose write is still pending.

Operand registers are not renamed. Each has a pending bit, set at rename by
VLOAD or MOVA and cleared when the write lands (the cycle in which the write
is in the operand broadcast register). At rename each source register's
pending bit is copied into the instruction as a wait bit. Only the copy holds
the instruction's micro-ops, and it clears when the awaited write lands.
Because a register has at most one write pending, the write that clears the
register's pending bit is the one that the copy waits for. An older reader
never waits for a younger writer.

Each operand register also records its youngest reader (a commit queue
index), set at the rename of every instruction that reads it and cleared when
that instruction's last micro-op has issued. A VLOAD copies this record at
rename and may write only once that instruction's last micro-op issued at
least two cycles before the write enters the broadcast register. In-order
issue means that every older reader has read the register by then. MOVA needs
no such record: it issues after every older reader.

ZERO and MOPZ set a zero flag on each row of the fresh tile (128 flags, all
set by a core reset). A row's flag clears when any write of the row lands. A
MOPA row with its flag set goes out with ``zero_acc``, and a store or MOVA of
the row reads zeros. ZERO has no micro-ops and completes at rename.

Issue
^^^^^

The issue queue has eight micro-op entries and issues in program order. In
each cycle the select sends the oldest micro-op when it is ready, and with it
the next one when that is ready, belongs to the same outer product, is in the
other bank set, and ``dual_issue_en`` is set. Only outer-product rows pair.
Stores and moves issue alone. The micro-ops of an outer product or a TSTORE
are its rows in ascending order, row 0 first.

A micro-op is ready when:

- its tile row has no write in flight (one pending bit for each of the 128
  physical rows, set at issue of a write-back or MOVV, or at the rename of a
  TLOAD for all 16 rows, and cleared when the write is in the accumulator
  broadcast register),
- its instruction's operand wait bits are clear,
- a store micro-op has a store credit,
- a MOVV finds its bank set's write slot free eight cycles ahead,
- a move whose enable is clear finds the back end idle.

The select, the bank-set check and the update of the busy-bank reservation
table finish in one cycle, beside the crossbar. The reservation table holds,
for each bank set, the accumulator write port's use in the next 14 cycles,
and the operand write port's use in the next seven. Write-backs and MOVV
reserve their cycles at issue. A later issue never needs a cycle that an
earlier one holds, except MOVV (8 cycles) against an outer product issued 6
cycles earlier (14 cycles), which the select checks. Load beats use the
cycles left free.

Read path
^^^^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - cycle
     - read path (issue in cycle 0)
   * - 0
     - select, reservation update, request register in the spine
   * - 1
     - request wires to the banks, bank input register
   * - 2
     - macro read address and operand register select applied
   * - 3
     - macro data and operand read multiplexers, bank output register
   * - 4
     - slices to the spine, crossbar register
   * - 5
     - slot and A-element selection, array port output register
   * - 6
     - operands on ``arr_rd_*``

Issue to the array port is six cycles for every bank, one under the limit of
seven. The seventh cycle is held in reserve for a retiming stage if the
farthest bank needs it, and then every bank gets it.

Write paths
^^^^^^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 25 15 15 15 30

   * - write
     - issue
     - broadcast register
     - written
     - row or register readable by a micro-op issued in
   * - array result
     - 0
     - 12
     - 14 (macro)
     - 13
   * - MOVV
     - 0
     - 6
     - 8 (macro)
     - 7
   * - MOVA
     - 0
     - 6
     - 7 (operand register)
     - 7
   * - TLOAD beat
     -
     - k
     - k + 2 (macro)
     - k + 1
   * - VLOAD beat
     -
     - k
     - k + 1 (operand register)
     - k + 1

Results are on ``arr_wb_*`` in cycle 10, in the spine input register in 11
and in the broadcast register in 12. A read's macro address is applied two
cycles after its issue, so a row written in cycle 14 can be read by a
micro-op issued in cycle 13. Two interleaved tiles reuse a row every 16
cycles, three cycles of slack.

The rate of two rows a cycle also needs the operand loads of one pair of
outer products to go to registers that the previous pair does not read.
A VLOAD into a register that an older outer product still reads waits for its
last row, and the next reader then waits for the beat to land. With the same
three registers in every group the rate falls to 1.69 (1,024 rows in 605
cycles, measured on the RTL with a variant of the workload). Software rotates
the registers, and the workload of the testbench does.

Stores
^^^^^^

Store rows leave the crossbar register in cycle 5 and enter the store
buffer in ``msq_store``, seven rows and the store output register, eight in
all. The buffer feeds the store output register,
which moves on when it is empty or ``st_ready`` is high. A credit returns to
the issue queue one cycle after a beat is taken, from a registered copy of
the transfer, so eight credits cover the six cycles from issue to the buffer
and the credit return.

Completion and retire
^^^^^^^^^^^^^^^^^^^^^

A shadow pipeline carries each micro-op's commit queue index beside the
read path and through the array's four cycles, so each write-back is counted
against its instruction. An instruction is complete when its 16 write-backs
have reached the broadcast register (MOPA, MOPZ), its rows have entered the
store buffer (TSTORE, VSTORE), its write has reached the broadcast register
(MOVA, MOVV, VLOAD, TLOAD beats), or at rename (ZERO, NOP). The oldest
complete instruction retires, one a cycle, and returns its displaced tile to
the free list.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - module
     - contents
   * - ``msq``
     - top: units, reset synchronizers, eight ``msq_bank`` instances
   * - ``msq_ins_if``
     - instruction input register and skid queue
   * - ``msq_decode``
     - instruction decode
   * - ``msq_rename``
     - map, free list, operand register pending bits and youngest readers,
       zero flags
   * - ``msq_commit``
     - 16-entry commit queue, completion counts, retire
   * - ``msq_issue``
     - row sequencer, 8-entry issue queue, select, reservation table, row
       pending bits, store credits
   * - ``msq_req``
     - request register and bank request wires, shadow pipeline
   * - ``msq_xbar``
     - crossbar register, slot and A-element selection, array port output
       register
   * - ``msq_wb``
     - array result input register, accumulator and operand broadcast
       registers
   * - ``msq_load``
     - load beat buffer, load instruction queue, load writes
   * - ``msq_store``
     - store buffer and store output register
   * - ``msq_ring``
     - chain, holding registers, capture handshake, counters' snapshot
   * - ``msq_sync``
     - two-flop synchronizer wrapper
   * - ``msq_clock_gate``
     - clock gate wrapper with a test enable
   * - ``msq_bank``
     - bank partition: two ``msq_acc_ram``, one ``msq_opreg``
   * - ``msq_acc_ram``
     - wrapper of ``fakeregfile_64x64``
   * - ``msq_opreg``
     - operand register slice, ``OPREG_ENTRIES`` x 64 flops, two read ports,
       one write port, one clock gate an entry

Clocks and resets
-----------------

``clk`` and ``ring_clk`` are asynchronous. Each reset is asserted
asynchronously and released through a two-flop synchronizer in its own
domain, and every other register takes the synchronized reset synchronously,
because ASAP7 has no scan flop with an asynchronous reset. Data registers
(operand registers, pipeline data) have no reset. The core reset is held for
eight cycles after the synchronizer releases it, so that every array result
of operands sent before the reset arrives while the core is still in reset
and is discarded.

Every crossing goes through ``msq_sync``. From the ring to the core: the five
holding register bits and the capture request. From the core to the ring: the
capture acknowledge. Request and acknowledge are levels that return to zero
(a four-phase handshake), so the idle state is also the reset state of both
domains and a reset of either side can neither fake an answer nor start a
second snapshot. The snapshot register is read by the ring only after the
acknowledge has been synchronized, while it is held.

Floorplan
---------

The die is a 2:1 rectangle, long side north. The banks stand in two rows of
four, and the top's logic fills a horizontal spine between the rows that
reaches the west edge. Bank set 0 (``u_bank0`` to ``u_bank3``) is the north
row, bank set 1 (``u_bank4`` to ``u_bank7``) the south row, mirrored (MX) so
that every bank's pins face the spine. Column c holds ``u_bank(c)`` and
``u_bank(c+4)``.

- Channels between bank columns are 12 um at most and carry wires and clock
  buffers. The centre channel carries the clock trunk from ``clk`` on the
  north edge to the spine.
- Array pins sit on M7 above the column that owns their lanes, and a pin
  above a bank is drawn over the bank to the spine, so that its track is
  held where the banks leave no M6 for a jog. The A
  elements and tags sit above the centre channel. Store pins sit likewise on
  the south edge. The instruction and load pins are on M4 and M6 at the
  spine's west end.
- The front end is fenced at the spine centre.
- Inside a bank the two macros stand against the side edges, pins facing the
  operand registers between them, and the bank's pins are on M3 and M5 along
  the spine-facing edge with the clock pin at its centre.
- Banks route on M1 to M6 and have their supply pins on M6 straps. The top
  routes on M1 to M7 and builds its mesh on M8 and M9.

The spine is sized by the cells it holds. The first outline sized it by its
busiest horizontal cut, about 40 um, and its die goal of 48,600 um2 came
from that spine. The top's placement and first detailed route on that
outline (runs/msq r5, r7) showed that the cut does not bind: the cut used
35% of its tracks, while the top's cells filled 75% of the spine outside the
front-end fence and routing stopped near 54,000 violations on the spine's M2
to M4 and M6. The outline keeps its structure and changes the bank's
aspect, which sets the spine's height (section Spine height).

Cell density
^^^^^^^^^^^^

The top's standard cells are held to a density in each part of the spine
after the clock tree and repair. The floorplan check
(``flow/msq/check_floorplan.tcl``, rule ``density``) measures it on the
placed database as cell area over row area, fill cells aside, west of the
fence, inside it and east of it.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - part of the spine
     - density, at most
     - placed (trial B)
     - after the tree and repair (trial B)
   * - west of the front-end fence
     - 45%
     - 38.2%
     - 40.8%
   * - inside the fence
     - 50%
     - 44.4%
     - 46.0%
   * - east of the fence
     - 45%
     - 37.1%
     - 39.4%

The targets do not follow from one clean point. The bank routed clean with
its cells at about 50% of its core less its macros, but no net passes
through a bank, and the spine carries every horizontal wire of the top. The
trial on the new outline tests them (runs/msq r8, section Spine height), and
the measured columns are its second outline, trial B. Two settings of the
flow follow from the targets:

- The front-end fence is sized at 47% utilization before the tree
  (``MSQ_FENCE_UTILIZATION``, 0.5 on the first outline and 0.42 in trial A).
  The fence is removed at the clock tree, and the tree and repair then add
  buffers inside its box, so it starts below its 50% target.
- The placer's target density is 0.45 (``PLACE_DENSITY``, 0.75 on the first
  outline), the target outside the fence. At 0.75 the placer packs cells
  locally far above the spine's average.

Sizes
^^^^^

The first synthesis of each level sets the sizes (bank run r2, top run r2,
in runs/).

.. list-table::
   :header-rows: 1

   * - figure
     - planned
     - first synthesis
   * - bank cells, ``OPREG_ENTRIES`` = 32
     - 23,000
     - 7,345 (2,740 flops)
   * - bank cells, ``OPREG_ENTRIES`` = 16
     -
     - 4,510 (1,681 flops)
   * - top cells, banks aside
     - 18,000
     - 47,057 (13,574 flops)

We keep ``OPREG_ENTRIES`` at 32, the value of the allowed range that comes
nearest the planned bank size, and correct the planned sizes to about 7,300
cells a bank and 47,000 at the top. The bank is smaller than planned because
the operand register read ports are AND-OR trees on registered one-hot
selects (about 1,900 OA22 cells), not multiplexer trees. The top is larger
because its port and pipeline registers are wide: the store buffer and its
output register (4,096 flops), the crossbar and array port registers
(3,216), the write-back input and broadcast registers (2,560), the four-beat
load buffer (2,048), and an inverter after most flops, since the scan-ready
flop has only an inverted output.

The bank outline follows from its synthesized area at 52% utilization, with
the width a fixed amount above the height, because the bank's aspect sets
the spine (section Spine height). The bank's synthesis gives 1,514.6 um2 of
standard cells and 468.2 um2 for its two macros, so its core is (1,514.6 +
468.2) / 0.52 = 3,813 um2. With the width 23.3 um above the height
(``MSQ_WIDTH_EXCESS``) this is 74.5 x 51.2 um. A 0.54 um margin on each
side, rounded up to whole 0.432 um columns and 0.54 um row pairs, makes a
die of 75.6 x 52.38 um (175 columns and 97 row pairs, 3,959.9 um2) around a
core of 74.5 x 51.3 um, which the bank's floorplan check reads as 52.4%
utilization. The first outline, 11 um wider than tall, was 68.688 x 57.780
um (3,968.8 um2), against 84 x 73 um in the first estimate. The die then
follows from the banks:

- Bank columns stand on a pitch of the bank width plus a channel, rounded
  down to 0.432 um (the common multiple of the site and the M3 and M5
  pitches, so the banks' pins stay on the top's tracks). With channels of at
  most 12 um this gives int((75.6 + 12) / 0.432) x 0.432 = 87.264 um and
  channels of 87.264 - 75.6 = 11.664 um.
- The die width is three pitches and a bank, 3 x 87.264 + 75.6 = 337.392
  um.
- The spine takes half the width less two bank heights, 168.696 - 104.76 =
  63.936 um, rounded to whole 0.27 um rows: 63.99 um (237 rows). The die is
  2 x 52.38 + 63.99 = 168.75 um high.

The die area is 56,935 um2 (337.392 x 168.75 um), against 48,004 um2
(309.744 x 154.980 um, spine 39.42 um) on the first outline.

The outline goals are 4,050 um2 for the bank and 57,500 um2 for the die.
They were set from the outline of the first trial (trial A in section Spine
height: width excess 21.3 um, bank 3,995.4 um2, die 55,720 um2) with the
rounding of whole columns and row pairs and one step of spine growth, and
the committed outline uses that step.

- One more row pair takes the bank to 75.6 x 52.92 = 4,000.8 um2, one more
  column to 76.032 x 52.38 = 3,982.6 um2.
- A width excess of 22 um gives a spine of 62.1 um and a die of 56,371 um2.
  At 23 um the die is 56,935 um2, but the bank is still one row pair higher
  and the spine is 62.91 um. From about 23.05 to 23.35 um the bank rounds to
  75.6 x 52.38 um on the same die, and the spine reaches 63.99 um, the
  largest inside the goal. Beyond that the bank widens to 76.032 um (176
  columns), and at 23.5 um the die is 339.12 x 169.56 um, 57,501 um2, just
  over the goal.

No requirement changes with the goals: 2:1, long side north, partitions at
52% and channels of at most 12 um.

Top-level sizes
^^^^^^^^^^^^^^^

The outline follows from the bank's outline, the channel limit and the 2:1
rule. With bank width w and height h, column pitch p (bank plus channel)
and spine height s:

- width W = 3p + w
- height H = 2h + s = W / 2

The column pitch is kept on 0.432 um, the common multiple of the site
(0.054 um) and the M3 and M5 pitches (0.036 and 0.048 um) that carry the
bank's pins, so that every bank's pins stay on the top's tracks. It is the
largest such pitch whose channel stays within 12 um. The spine then takes
the whole rows left between the two bank rows.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - figure
     - value
     - from
   * - bank outline w x h
     - 75.600 x 52.380 um
     - bank cells and macros at 52%, w - h = 23.22 um
   * - column pitch p
     - 87.264 um (202 x 0.432)
     - largest on the grid with p - w <= 12 um
   * - channel p - w
     - 11.664 um
     -
   * - die W x H
     - 337.392 x 168.750 um (W/H = 1.9994)
     - W = 3p + w, H nearest W/2 in whole rows
   * - spine s
     - 63.990 um (237 rows)
     - H - 2h
   * - die area
     - 56,935 um2
     - goal 57,500 um2
   * - banks
     - 31,679 um2 (56%)
     -
   * - spine
     - 21,590 um2
     - every cell of the top
   * - channels
     - 3,666 um2
     - wires only, beside the bank rows

Spine height
^^^^^^^^^^^^

The spine holds every cell of the top. The channels beside the bank rows
carry wires only: a register placed up a channel pulls its array or store
wire sideways over a bank, where the banks leave no horizontal layer.

On the first outline the spine was 39.42 um. As placed on it (runs/msq
r5), the top's 7,985 um2 of cells (49,367 cells, 13,574 flops) filled 75% of
it outside the fence and 55% inside, 65% over the whole spine. In r7
detailed routing ended its second iteration with 54,661 violations, most on
M2 to M4, where every cell's pins are reached, and on M6, which carries the
long horizontal runs. M7 over the banks was nearly clean (523 shorts). So
the spine's height is set by its cells, and the wires across it are checked
against that height.

The height follows from the bank's aspect. With bank width w, bank height
h and channel c, the die is W = 3(w + c) + w = 4w + 3c wide and H = 2h + s
high. The 2:1 rule, H = W / 2 = 2w + 1.5c, then gives:

- s = 2w + 1.5c - 2h = 2(w - h) + 1.5c

The bank's area is fixed by its cells at 52% and the channel by its 12 um
limit, so the spine grows only with the bank's width excess, by two microns
for each micron. The first bank, 10.908 um wider than tall, gave 2 x
10.908 + 1.5 x 11.664 = 39.31 um, 39.42 um in whole rows. The bank is now
23.22 um wider than tall (23.3 um before its outline is rounded to whole
columns and row pairs), which gives 2 x 23.22 + 1.5 x 11.664 = 63.94 um,
63.99 um in whole rows, and a spine of 337.392 x 63.99 = 21,590 um2.

The front end holds about 1,170 um2 of cells after synthesis (9,076 cells),
and the rest of the top about 6,815 um2 at r5's placed size of 7,985 um2,
both before the tree and repair. The fence and the density check both count
the rows between the banks' 1 um halos, 61.83 um of the spine's height. On
this outline:

- the fence at 47% covers 1,170 / 0.47 = 2,490 um2, a box of 40.28 x 61.83
  um at the spine centre, in which the check counts 2,512 um2 of rows,
- the rows outside the fence, 9,206 um2 on each side as the check counts
  them, hold the other cells at 6,815 / 18,412 = 37.0%,
- the tree and repair can then grow the cells by 45 / 37.0 = 1.22 outside
  the fence and by 50 / 46.6 = 1.07 inside it (1,170 over 2,512 um2), 22%
  and 7%, before either part reaches its target.

The trial of this outline (runs/msq r8) placed the r7 netlist, built its
clock tree, repaired it and routed it globally with CUGR, against views of
the bank taken from the bank's clock tree stage on its new outline, before
the bank was run again. Its figures rest on placement parasitics and are
estimates.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - trial A
     - trial B
   * - width excess
     - 21.3 um
     - 23.3 um
   * - bank
     - 74.736 x 53.46 um
     - 75.6 x 52.38 um
   * - die
     - 333.936 x 166.86 um
     - 337.392 x 168.75 um
   * - spine
     - 59.94 um
     - 63.99 um
   * - fence utilization
     - 42%
     - 47%
   * - density after the tree and repair (west, fence, east)
     - 46.3%, 41.5%, 45.3%
     - 40.8%, 46.0%, 39.4%
   * - floorplan check, ``density``
     - fails
     - passes

Trial A missed 45% on both sides of the fence while the fence stood at
41.5%, so the width excess grew to 23.3 um, the largest spine inside the die
goal (section Sizes), and the fence went to 47%, which moves about 300 um2
of rows to the parts outside it. Trial B, on the committed settings, placed
the cells at 38.2% west of the fence, 44.4% inside it and 37.1% east of it.
After the tree and repair every part kept 4.0 to 5.6 points below its
target. The cells grew by about 7% outside the fence and 4% inside it,
within the growth derived above.

CUGR ended trial B with a total overflow of 1,758, against 40,880 in r7. Its
hot spots lie in the spine's middle third, around the fence and along the
spine's edges under the centre columns, mostly on M4. Both ends of the spine
are cool. The width excess cannot grow further inside the die goal, so the
bank goes to sign-off on this outline (runs/msq_bank r8) and the top is
routed in detail on it (runs/msq r9).

The busiest cut of the spine is still between columns 0 and 1. Every west
pin's net for columns 1 to 3 and the front end crosses it: load data for
columns 1 to 3 (384), the instruction word (64), requests to the two banks
of column 0 (about 64) and column 0's A outputs (64), about 580 wires
before the top's own nets. At 39.42 um the trial global route of the placed
top counted 870 nets across it (289 on M2, 375 on M4, 253 on M6), 35% of
the 1,021 M2, 821 M4 and 616 M6 tracks. At 63.99 um the spine holds about
1,660 M2 (seven a row), 1,330 M4 and 1,000 M6 tracks, so the same nets take
under a quarter of them. In trial B the routing guides across the cut (x =
81.43 um, in the first channel) took 13% of the M2, 35% of the M4 and 13%
of the M6 tracks. The instruction and load pins at the west end have about
2,330 M4 and M6 tracks.

Other ways to a larger spine were weighed and set aside:

- A full-height region at the west end for the front end and the load
  buffer. The die grows to about 61,000 um2, and the select loop and the
  request registers leave the centre.
- Top cells in the channels. The channels would no longer carry wires only,
  and a register up a channel pulls its array wire sideways over a bank.
- Shallower store or load buffers. They cut the throughput that the
  specification gives.

Array wires over the banks
^^^^^^^^^^^^^^^^^^^^^^^^^^

Over a bank the abstract blocks M1 to M6, so the array and store wires
cross the bank rows on M7 alone, straight from their pins to the spine. The
pins keep the order of their registers along the spine, so no wire needs a
jog over a bank. Each crosses a bank row 5.4 um shorter than on the first
outline (52.38 against 57.78 um).

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - array nets above each column (4 lanes of 32 bits, 5 nets a bit)
     - 640
   * - A elements, tags and valids above the centre channel
     - 100
   * - M7 tracks over one bank (75.6 um at 0.064 um)
     - 1,181
   * - of those, clear of the M7 supply straps and their keep-out
     - about 1,010
   * - use of the free M7 tracks over a bank
     - 63%
   * - store nets below each column (south row)
     - 128 (130 under column 1)

The straps take about 170 of the tracks over a bank (14 straps at 5.4 um
spacing), so the use is counted against the free tracks. On the first
outline the array wires took 69% to 71% of them, and r7's detailed route
left 523 shorts on M7 over the north bank row. The route on this outline
must leave no M7 violation over the banks after the ECO stage.

The global router is what decides whether the top routes, though, and
FastRoute does not see the M7 tracks: where M6 is blocked under it and M7
is the top routing layer, it takes M7 as blocked too, so it counted no M7
track over any bank and sent the array wires over the banks on M3 and M5
(runs/msq r5). With M8 added to its range it still left only 3 or 4 of the
9 M7 tracks in each 0.57 um cell over a bank, against about 5 wires. It
also skips the supply via stacks in the spine when it counts tracks. CUGR
reads both as they are, so the top is routed globally with CUGR.

Clock insertion by level
^^^^^^^^^^^^^^^^^^^^^^^^

The cap of 595 ps from ``clk`` to every flop and macro clock pin is shared
as 280 ps in the top, from ``clk`` to the bank clock pins, 220 ps inside a
bank, and 95 ps of margin. The longest top branch runs from ``clk`` at the
north centre down the centre channel to the spine centre (52.38 + 32.0 =
84.4 um), then along the spine to the clock pin of column 0 or 3 (168.696 -
37.8 = 130.9 um) and out to the bank edge (32.0 um): 247 um in all. At
about 0.6 ps/um for a repeated M5 clock wire and five BUFx12 stages this is
near 200 ps, within the 280 ps. In trial B the bank clock pins' mean
arrival was 223.5 ps at SS after balancing.

Across both levels trial B measured an insertion of 294.8 to 386.0 ps at
SS, with 91.2 ps of skew, and 179.8 to 265.5 ps at FF, with 85.7 ps of skew
(``scripts/clock_insertion.sh``, the top after its tree with placement
parasitics and the bank from its tree stage). The first outline's estimate
after the tree was 472.8 ps at SS (runs/flat r2).

The top's own registers talk to the banks' registers every cycle, so they
are balanced to the banks' leaves rather than to the bank clock pins. The
tree is built for the top's registers and clock gates alone. The banks'
clock pins are then fed from the trunk through one buffer under each bank
column, and buffers are added ahead of the tree's root or ahead of the
column buffers until the registers' mean arrival follows the bank pins' by
the bank's own mean insertion, within 6 ps. Both sides are read at the slow
corner, and the bank's mean insertion is the mean of the shortest and the
longest clock path in the bank's slow view, (125.2 + 160.1) / 2 = 142.7 ps
for the routed bank on this outline (150.4 ps in trial B, which used the view
of the bank's tree stage). A mean over both corners would mix
early fast arrivals with late slow ones. Two rows in the middle of the
centre channel's north half take the trunk's first buffer, so the wire
from the pin is cut in two, and a second buffer at the top of the spine
drives the tree.

In trial B the balancing ended with the registers 154.6 ps behind the bank
clock pins (378.0 ps at the registers), and hold repair then placed
1,751 buffers, against 3,708 in trial A, whose balancing averaged both
corners.

The top's farthest registers are at the spine's west end, about 285 um from
the pin (84.4 um down, 168.7 um along the spine and 32.0 um across it). The
load beat registers there were the latest leaves in r7: their gated
subtrees arrived up to 119 ps after the top's other registers, flat skew
reached 148 ps at SS, and hold repair needed 4,172 buffers. Six store-row
clock-gate enables also missed setup by 22.9 ps, because each row's one gate
drove 512 flops under all four columns and so sat early in the tree. The
larger outline stretches that span by 14 to 26 um, about 8 to 16 ps more. So
each store row and each load beat has one gate per column, placed among its
128 flops, and a store row's enable is registered one cycle early beside
its gates (the row to be written is known at issue, five cycles ahead). The
subtrees behind the gates are balanced with the ungated leaves, and the
skew fix is sized on the registers at the west end. Skew is measured after
the tree and before routing, and a top with more than 100 ps is not
routed.

IR drop by level
^^^^^^^^^^^^^^^^

The 3% static drop is shared equally, 1.5% in each level, because the
drops add: the top's mesh carries every bank's current from the M9 feed
points through M8 and M7 to the bank's M6 strap pins, and the bank's own
grid carries it on to its rails and macros. At the typical corner (0.70 V)
each level has 10.5 mV. The top's straps are M7 (0.544 um, 10.8 um pitch
for each supply), M8 (1.6 um, 5.4 um) and M9 (1.6 um, 21.6 um). Each M7
strap crosses every M6 strap pin of a bank, so a bank is fed at about 65
points for each supply.

On the first outline the bank's sign-off run measured 1.28% on VDD and
1.15% on VSS (runs/msq_bank r7). Its rows are now about 7 um longer and its
core 5.4 um lower, so its drop is measured again. The figure for this
outline comes from the bank's sign-off run on it (runs/msq_bank r8).

In the spine the rails meet a via stack to the M7 straps of their supply
every 21.6 um rather than every 10.8 um: each stack's pads on M3 to M6 cut
one or two of the horizontal tracks that cross the strap, and the spine's
horizontal tracks are what its wiring needs (CUGR's overflow on the placed
top fell from 48,325 to 40,880, runs/msq r7). The two M1 and M2 rails of a
row together carry about 28 ohm/um, so a 21.6 um span with both ends fed
drops about I R / 8: some 5 mV if the cells draw 8 mW per 1,000 um2 (an
assumed density, not a measured one), against
1.2 mV at 10.8 um. The sign-off IR run of the top gives the figure.

Top r10's sign-off run read 2.09% on VDD and 2.19% on VSS (an estimate on
the register file's typical-only power view), and its voltage map shows
two causes:

- At the die's west and east edges every other rail met its first stack
  only at the second M7 strap, 17.8 um in, and the west pins' buffers sit
  on that end. 12 of the worst rail's 14.7 mV built up along it. Each rail
  now keeps every stack on the first and last strap that it crosses.
- Each bank draws most of its current near its centre M7 strap, which
  then carries it along the spine's edge rows, where the clock buffers
  also load the rails. M8 at half the pitch puts a pair of straps over
  those rows. The offset of 4.6 um keeps M8 off the stub rails on the
  banks' edges, where pdngen would otherwise drop a stack at the die edge.

With both changes the flow's own drop analysis on r10's placement and
workload power, fed at the same M9 straps, reads 1.37% on VDD and 1.39%
on VSS (9.60 and 9.75 mV), against 2.09% and 2.19% on r10's grid. This is
the flow's estimate, not sign-off's, and the next sign-off run of the top
gives the figure.

Bank port budgets seen from the top
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The bank's constraints give its inputs 760 ps and its outputs 700 ps of
outside delay, counted from the bank's mean clock arrival at its leaves.
Seen from the top, whose registers are balanced to the same leaves:

- a request or write leaves a top register and must reach the bank pin
  within 760 ps, clock-to-output and buffered wire included, which leaves
  the bank 1,067 - 32 - 760 = 275 ps to its input register;
- a slice leaves the bank pin at most 1,067 - 32 - 700 = 335 ps after the
  bank's clock, and the top has 700 ps from the bank pin to the crossbar
  register, setup included.

The longest request wire runs from the request register at the spine
centre to the far end of column 0 or 3, about 150 um on the first outline,
and the longest slice wire the same distance back. In the placed top of
that outline, on early views of the bank, the worst request path kept
523 ps of slack and the worst slice path 829 ps. On this outline the wider
columns and the deeper spine make these wires 26 to 38 um longer at the far
columns, about 23 ps, well inside both slacks. The top's and the flat
setup at SS with extracted parasitics check it (runs/msq r9, runs/flat
r3).

Clock tree and power
--------------------

Insertion from ``clk`` to every flop and macro clock pin is capped at 595 ps
across both levels, with 100 ps of skew. The budget is 280 ps from ``clk`` to
the bank clock pins (trunk down the centre channel, then a balanced tree
along the spine), 220 ps inside a bank, and 95 ps of margin. The spine's own
registers are balanced to the banks' leaves.

The 3% static IR drop limit is shared equally, 1.5% in each level, with 2 mW
for each macro.

Port budgets
------------

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - ports
     - budget
     - note
   * - ``arr_rd_*`` out, ``arr_wb_*`` in
     - 375 ps
     - abutting array
   * - ``ins_valid``, ``ins_data``
     - 480 ps in
     - west edge
   * - ``ld_valid``, ``ld_data``
     - 585 ps in
     - west edge
   * - ``st_valid``, ``st_data`` out
     - 480 ps
     - south edge
   * - ``st_ready`` in
     - 480 ps
     - used unregistered as the store output register's enable
   * - ``ins_ready``, ``ld_ready`` out
     - 480 ps
     - registered
   * - ``ring_*``
     - 4 ns each way on ``ring_clk``
     -
   * - ``scan_*``
     - 4 ns each way in ``shift``
     - on ``clk`` for chains 0 to 35, on ``ring_clk`` for chain 36

Bank port budgets
^^^^^^^^^^^^^^^^^

Every bank port is registered on both sides. A request or a write leaves a
spine register (the request register or a broadcast register) and is
captured by the bank's input register one cycle later. A slice leaves the
bank's output register and is captured by the crossbar register one cycle
later. Each port path therefore has one period, which the two levels share.

From the 1,067 ps period we take:

- 32 ps of setup uncertainty, which each level counts on its own part.
- 60 ps of clock skew between the two ends. The spine's registers are
  balanced to the banks' leaves (280 ps to the bank clock pin, 220 ps
  inside), and sign-off holds each level's port registers within 30 ps of
  that level's mean arrival, so the two ends can differ by 60 ps.

The remaining 975 ps is split by where the wire is. The spine carries the
long wiring, up to about 190 um from its centre to the farthest bank pins
of columns 0 and 3 (158 um along the spine and 32 um across half of it).
The bank has only a port buffer and a short wire to its port register.

.. list-table::
   :header-rows: 1

   * - path
     - spine
     - bank
     - bank constraint
   * - request, write, reset: spine register to bank input register
     - 700 ps
     - 275 ps
     - input delay 760 ps max, 0 min
   * - slice: bank output register to crossbar register
     - 640 ps
     - 335 ps
     - output delay 700 ps max, 0 min
   * - scan, shift mode (10 ns)
     - 5 ns (4 ns at the top's pins, 1 ns of top wiring)
     - the rest
     - input and output delay 5,000 ps max, 0 min

Delays count from the mean clock arrival at the bank's registers, so the
bank's insertion is not part of them. Minimum delays are zero: the bank
repairs hold against its own port registers' offset from the mean, and the
top keeps the earliest change at a bank input, and its own capture of a
slice, at least 60 ps clear of its registers' mean arrival.

RTL freeze
----------

The RTL is frozen at commit 7312e04, the first whose top was routed (top
r9). From there on an RTL change names the report, review case or failing
test that asks for it, and CI runs sign-off's coverage with the bench and
the mutants.

Verification
------------

The reference model (``model/msq_model.py``) runs an instruction stream and
the load beats and gives every array operand, every store beat and the final
tile and register contents. The testbench ``msq_tb`` checks every operand,
store beat and result against it, with a four-cycle array stand-in whose
arithmetic is the model's. The stand-in is not the array: it exists to show
that every row, element and tag went where the specification sends it.
