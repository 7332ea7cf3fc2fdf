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
Stores and moves issue alone.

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
- Array pins sit on M7 above the column that owns their lanes. The A
  elements and tags sit above the centre channel. Store pins sit likewise on
  the south edge. The instruction and load pins are on M4 and M6 at the
  spine's west end.
- The front end is fenced at the spine centre.
- Inside a bank the two macros stand against the side edges, pins facing the
  operand registers between them, and the bank's pins are on M3 and M5 along
  the spine-facing edge with the clock pin at its centre.
- Banks route on M1 to M6 and have their supply pins on M6 straps. The top
  routes on M1 to M7 and builds its mesh on M8 and M9.

The spine height follows from its busiest horizontal cut, between columns 0
and 1: load data for columns 1 to 3 (384 wires), the instruction word (64),
requests to two banks (about 64) and column 0's A outputs (64), about 580
wires plus the top's own nets. 40 um gives 833 M4 and 625 M6 tracks.

Sizes are derived from the first synthesis in the section Sizes below.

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

The bank outline follows from its synthesized area at 52% utilization, kept
11 um wider than tall as the spine's cut requires: 68.69 x 57.78 um, against
84 x 73 um in the first estimate. The die then follows from the banks:

- Bank columns stand on a pitch of the bank width plus a channel, rounded
  down to 0.432 um (the common multiple of the site and the M3 and M5
  pitches, so the banks' pins stay on the top's tracks). With channels of at
  most 12 um this gives a pitch of 80.352 um and channels of 11.664 um.
- The die width is three pitches and a bank, 309.744 um, and the 2:1 outline
  makes it 154.980 um high.
- The spine takes what the two bank rows leave, 39.42 um, close to the 40 um
  that its busiest cut needs.

The die area is 48,004 um2 (309.744 x 154.980 um).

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
     - 68.688 x 57.780 um
     - bank cells and macros at 52%, w - h = 10.9 um
   * - column pitch p
     - 80.352 um (186 x 0.432)
     - largest on the grid with p - w <= 12 um
   * - channel p - w
     - 11.664 um
     -
   * - die W x H
     - 309.744 x 154.980 um (W/H = 1.9986)
     - W = 3p + w, H nearest W/2 in whole rows
   * - spine s
     - 39.420 um (146 rows)
     - H - 2h
   * - die area
     - 48,004 um2
     -
   * - banks
     - 31,750 um2 (66%)
     -
   * - spine
     - 12,210 um2
     - every cell of the top
   * - channels
     - 4,044 um2
     - wires only, beside the bank rows

The channel width follows from the bank's aspect: 3c = 2s - 4(w - h). A
12 um channel and a 40 um spine need a bank 11 um wider than tall. A bank
with less excess leaves a thinner spine, since the channel may not grow
(this bank, 10.9 um wider than tall, gives 39.4 um).

Spine height
^^^^^^^^^^^^

The busiest cut of the spine is between columns 0 and 1. Every west pin's
net for columns 1 to 3 and the front end crosses it: load data for columns
1 to 3 (384), the instruction word (64), requests to the two banks of
column 0 (about 64) and column 0's A outputs (64), about 580 wires before
the top's own nets. At 39.42 um the spine holds 1,021 M2, 821 M4 and 616 M6
tracks. The trial global route of the placed top counts 870 nets across
the cut (289 on M2, 375 on M4, 253 on M6), 35% of those tracks, so the
spine's height is set by the 2:1 outline, not by its wiring.

The spine also holds every cell of the top. The channels beside the bank
rows carry wires only: a register placed up a channel pulls its array or
store wire sideways over a bank, where the banks leave no horizontal layer.
The top's 7,985 um2 of cells then fill 75% of the spine outside the
front-end fence and 55% inside it.

Array wires over the banks
^^^^^^^^^^^^^^^^^^^^^^^^^^

Over a bank the abstract blocks M1 to M6, so the array and store wires
cross the bank rows on M7 alone, straight from their pins to the spine. The
pins keep the order of their registers along the spine, so no wire needs a
jog over a bank.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - array nets above each column (4 lanes of 32 bits, 5 nets a bit)
     - 640
   * - A elements, tags and valids above the centre channel
     - 100
   * - M7 tracks over one bank (68.688 um at 0.064 um)
     - 1,073
   * - of those, clear of the M7 supply straps and their keep-out
     - 907 to 931
   * - use of the free M7 tracks over a bank
     - 69% to 71%
   * - store nets below each column (south row)
     - 128 (130 under column 1)

The wires fit. The global router is what decides whether the top routes,
though, and FastRoute does not see this: where M6 is blocked under it and
M7 is the top routing layer, it takes M7 as blocked too, so it counted no
M7 track over any bank and sent the array wires over the banks on M3 and
M5 (runs/msq r5). With M8 added to its range it still left only 3 or 4 of
the 9 M7 tracks in each 0.57 um cell over a bank, against about 5 wires. It
also skips the supply via stacks in the spine when it counts tracks. CUGR
reads both as they are, so the top is routed globally with CUGR.

Clock insertion by level
^^^^^^^^^^^^^^^^^^^^^^^^

The cap of 595 ps from ``clk`` to every flop and macro clock pin is shared
as 280 ps in the top, from ``clk`` to the bank clock pins, 220 ps inside a
bank, and 95 ps of margin. The longest top branch runs from ``clk`` at the
north centre down the centre channel to the spine centre (77.5 um), then
along the spine to the clock pin of column 0 or 3 (120.5 um) and out to the
bank edge (19.7 um): 218 um in all. At about 0.6 ps/um for a repeated M5
clock wire and five BUFx12 stages this is near 180 ps, within the 280 ps.
The top's own registers talk to the banks' registers every cycle, so they
are balanced to the banks' leaves rather than to the bank clock pins. The
tree is built for the top's registers and clock gates alone. The banks'
clock pins are then fed from the trunk through one buffer under each bank
column, and buffers are added ahead of the tree's root or ahead of the
column buffers until the registers' mean arrival follows the bank pins' by
the bank's own mean insertion, 184 ps. Two rows in the middle of the
centre channel's north half take the trunk's first buffer, so the wire
from the pin is cut in two, and a second buffer at the top of the spine
drives the tree.

IR drop by level
^^^^^^^^^^^^^^^^

The 3% static drop is shared equally, 1.5% in each level, because the
drops add: the top's mesh carries every bank's current from the M9 feed
points through M8 and M7 to the bank's M6 strap pins, and the bank's own
grid carries it on to its rails and macros. At the typical corner (0.70 V)
each level has 10.5 mV. The top's straps are M7 (0.544 um, 10.8 um pitch
for each supply), M8 (1.6 um, 10.8 um) and M9 (1.6 um, 21.6 um). Each M7
strap crosses every M6 strap pin of a bank, so a bank is fed at about 65
points for each supply.

In the spine the rails meet a via stack to the M7 straps of their supply
every 21.6 um rather than every 10.8 um: each stack's pads on M3 to M6 cut
one or two of the horizontal tracks that cross the strap, and the spine's
horizontal tracks are what its wiring needs (CUGR's overflow on the placed
top fell from 48,325 to 40,880, runs/msq r7). The two M1 and M2 rails of a
row together carry about 28 ohm/um, so a 21.6 um span with both ends fed
drops about I R / 8: some 5 mV if the cells draw 8 mW per 1,000 um2 (an
assumed density, not a measured one), against
1.2 mV at 10.8 um. The sign-off IR run of the top gives the figure.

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
centre to the far end of column 0 or 3, about 150 um, and the longest slice
wire the same distance back. In the placed top, on early views of the
bank, the worst request path keeps 523 ps of slack and the worst slice path
829 ps.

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
long horizontal wiring, up to about 190 um from its centre to the far
columns. The bank has only a port buffer and a short wire to its port
register.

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

Verification
------------

The reference model (``model/msq_model.py``) runs an instruction stream and
the load beats and gives every array operand, every store beat and the final
tile and register contents. The testbench ``msq_tb`` checks every operand,
store beat and result against it, with a four-cycle array stand-in whose
arithmetic is the model's. The stand-in is not the array: it exists to show
that every row, element and tag went where the specification sends it.
