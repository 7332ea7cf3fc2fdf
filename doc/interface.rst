Honeyguide-MSQ interface
========================

Honeyguide-MSQ accepts decoded matrix instructions from the cluster cores,
keeps four architectural 16x16 FP32 accumulator tiles (ZA0 to ZA3) renamed
onto eight physical tiles, and keeps 32 operand registers (V0 to V31) of 512
bits. It sends single-row operands to the outer-product array on its north
edge and writes the array's results back. Loads arrive from the cluster L2 on
a 512-bit port and stores leave on another. A configuration ring on its own
clock sets the bank hash and the issue enables and reads the conflict
counters.

This document gives what is seen at the ports and in the ring registers. The
pipeline behind it is in the plan.

Ports
-----

Every port except the clocks and the asynchronous resets is registered at
the boundary: inputs go straight to a flip-flop and outputs come straight
from one, with the single exception of ``st_ready`` (see Stores).

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - port
     - dir
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - core clock, 937.5 MHz
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, asserted asynchronously
   * - ``ins_valid``
     - in
     - 1
     - instruction word valid
   * - ``ins_data``
     - in
     - 64
     - instruction word
   * - ``ins_ready``
     - out
     - 1
     - instruction accepted when high together with ``ins_valid``
   * - ``ld_valid``
     - in
     - 1
     - load beat valid
   * - ``ld_data``
     - in
     - 512
     - load beat, element 0 in bits 31:0
   * - ``ld_ready``
     - out
     - 1
     - beat accepted when high together with ``ld_valid``
   * - ``st_valid``
     - out
     - 1
     - store beat valid
   * - ``st_data``
     - out
     - 512
     - store beat, element 0 in bits 31:0
   * - ``st_ready``
     - in
     - 1
     - beat taken when high together with ``st_valid``
   * - ``arr_rd_valid``
     - out
     - 2
     - operand slot valid, one bit a slot
   * - ``arr_rd_acc``
     - out
     - 1024
     - accumulator row of each slot (slot 1 in bits 1023:512)
   * - ``arr_rd_b``
     - out
     - 512
     - B operand, shared by both slots
   * - ``arr_rd_a``
     - out
     - 64
     - A element of each slot (slot 1 in bits 63:32)
   * - ``arr_rd_tag``
     - out
     - 18
     - operand tag of each slot (slot 1 in bits 17:9)
   * - ``arr_wb_valid``
     - in
     - 2
     - result slot valid
   * - ``arr_wb_row``
     - in
     - 1024
     - updated row of each slot (slot 1 in bits 1023:512)
   * - ``arr_wb_tag``
     - in
     - 14
     - result tag of each slot (slot 1 in bits 13:7)
   * - ``ring_clk``
     - in
     - 1
     - ring clock, 100 MHz, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - ring reset, active low, asserted asynchronously
   * - ``ring_in``
     - in
     - 1
     - serial data into the chain
   * - ``ring_out``
     - out
     - 1
     - serial data out of the chain
   * - ``ring_shift``
     - in
     - 1
     - shift the chain by one bit
   * - ``ring_update``
     - in
     - 1
     - copy the chain's configuration fields to the holding registers
   * - ``ring_capture``
     - in
     - 1
     - request a snapshot of the counters
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, low in functional mode
   * - ``scan_in``
     - in
     - 37
     - scan chain inputs
   * - ``scan_out``
     - out
     - 37
     - scan chain outputs

Scan chains 0 to 31 are the banks' (bank b, chain k on bit 4b+k), chains 32
to 35 are the top's own core-clock chains, and chain 36 is the ring chain.
Scan is inserted after synthesis, so in the RTL the scan outputs are tied low.
The chip's test controller connects the chains to the tester only in test
mode. In functional mode it holds ``scan_en`` low, so no flop takes its scan
input, and nothing on the chip samples ``scan_out``. The scan ports are
therefore timed against the chip only in shift mode (plan, Port budgets).

Pin edges and layers are listed in the integration notes (Outline and
edges). ``rst_n`` is on M7 at the south edge, within the channel between bank
columns 1 and 2 (between ``u_bank5`` and ``u_bank6``), and not on the west
edge with the instruction port. The store pins take the south edge over the
bank columns, so the pins that serve no column (the ring, the scan chains and
both resets) stand in one group centred on that channel.

Instructions
------------

An instruction is one 64-bit word on ``ins_data``.

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - bits
     - field
     - meaning
   * - 3:0
     - ``op``
     - operation, below
   * - 5:4
     - ``tile``
     - architectural tile ZA0 to ZA3
   * - 9:6
     - ``row``
     - tile row, for the row moves
   * - 14:10
     - ``va``
     - operand register: A operand, load or store register, move source or
       destination
   * - 19:15
     - ``vb``
     - operand register: B operand
   * - 20
     - ``fmt``
     - 0: FP32, 1: BF16 pairs widened to FP32
   * - 63:21
     -
     - reserved. The block does not read these bits, so any value is
       accepted.

.. list-table::
   :header-rows: 1
   :widths: 8 12 80

   * - op
     - name
     - effect
   * - 0
     - NOP
     - none
   * - 1
     - MOPA
     - ZA[tile] row r += Va element r times Vb, for r = 0 to 15
   * - 2
     - MOPZ
     - ZA[tile] row r = Va element r times Vb, into a fresh physical tile
   * - 3
     - ZERO
     - ZA[tile] = 0, as a fresh physical tile
   * - 4
     - TLOAD
     - ZA[tile] rows 0 to 15 = the next 16 load beats, as a fresh physical
       tile
   * - 5
     - TSTORE
     - rows 0 to 15 of ZA[tile] leave as 16 store beats, row 0 first
   * - 6
     - VLOAD
     - Va = the next load beat
   * - 7
     - VSTORE
     - Va leaves as one store beat
   * - 8
     - MOVA
     - Va = ZA[tile] row ``row``
   * - 9
     - MOVV
     - ZA[tile] row ``row`` = Va
   * - 10 to 15
     -
     - executed as NOP

A NOP is dropped at decode and takes no commit queue entry.

The arithmetic of MOPA and MOPZ is the array's. The block sends the operands
and the tag, and writes back what the array returns.

Every instruction takes effect in program order, as if executed one at a time:
a reader of a tile row or operand register sees the latest older write, and a
write is never seen by an older reader. Loads take beats from ``ld_*`` in
program order, and stores send beats on ``st_*`` in program order. There is
no other ordering between the ports: how load beats, store beats and array
operands interleave in time is free.

Each tile has 16 rows of 16 FP32 lanes (512 bits), lane 0 in bits 31:0. Each
operand register holds 16 elements of 32 bits, element 0 in bits 31:0.

Instruction port
^^^^^^^^^^^^^^^^

A word is accepted in the cycle when ``ins_valid`` and ``ins_ready`` are both
high. ``ins_data`` is held while ``ins_valid`` is high and ``ins_ready`` is
low. ``ins_ready`` may be high while ``ins_valid`` is low. Outside reset,
``ins_ready`` is high whenever no accepted word is waiting to be decoded.

Array port
----------

Operands go out in two slots. Slot s carries the micro-op whose row is in
bank set s, so a single micro-op uses the slot of its row's set.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - field
     - meaning
   * - ``arr_rd_valid[s]``
     - slot s carries one row of an outer product in this cycle
   * - ``arr_rd_acc`` slot s
     - the current accumulator row, or zero where ``zero_acc`` is set
   * - ``arr_rd_a`` slot s
     - element r of Va, where r is the slot's tile row
   * - ``arr_rd_b``
     - Vb, shared by the two slots, which always belong to one instruction
   * - ``arr_rd_tag`` slot s, bit 8
     - ``fmt``
   * - ``arr_rd_tag`` slot s, bit 7
     - ``zero_acc``: the array adds zero in place of the accumulator
   * - ``arr_rd_tag`` slot s, bit 6
     - bank set (equal to s)
   * - ``arr_rd_tag`` slot s, bits 5:0
     - row address in the bank set

``zero_acc`` is set for every row of MOPZ and for a MOPA row whose tile row
has held zero since a ZERO or a core reset. The acc field of such a slot is
zero.

When a slot is not valid its acc and tag fields hold their last values, and
``arr_rd_b`` and ``arr_rd_a`` hold theirs while neither slot is valid. A
slot that is not valid in a cycle while the other is has its A element and
tag unchanged as well.

The array returns each valid slot exactly four cycles after it left: a slot
on ``arr_rd_*`` in cycle t comes back on ``arr_wb_*`` in cycle t + 4 in the
same slot, with ``arr_wb_tag`` equal to bits 6:0 of the operand tag.
Results are never stalled. A result that arrives while the core is in reset
is discarded.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - field
     - meaning
   * - ``arr_wb_valid[s]``
     - slot s returns a result in this cycle
   * - ``arr_wb_row`` slot s
     - the updated row, written at the tag's row address in bank set s
   * - ``arr_wb_tag`` slot s, bit 6
     - bank set, equal to s. The slot alone selects the bank set, so this
       bit (``arr_wb_tag[6]`` and ``arr_wb_tag[13]``) is not read.
   * - ``arr_wb_tag`` slot s, bits 5:0
     - row address in the bank set

Loads
-----

A load beat is accepted in the cycle when ``ld_valid`` and ``ld_ready`` are
both high. Beats may arrive before the instruction that takes them: the
block holds up to four beats, and up to four load instructions wait for
theirs. VLOAD takes one beat. TLOAD takes 16, row 0 first. Outside reset,
``ld_ready`` is high whenever no beat is held.

Stores
------

A store beat is taken in the cycle when ``st_valid`` and ``st_ready`` are both
high. ``st_valid`` stays high, and ``st_data`` is held, until the beat is
taken.
``st_ready`` is used in the cycle it is presented: it selects whether the
store output register moves on, so its input budget is tighter than a
registered port's (plan, Port budgets). TSTORE sends 16 beats, row 0 first;
VSTORE sends one.

A row that has held zero since a ZERO or a core reset is stored and moved as
zeros.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - a reader of Vn after an older write of Vn (VLOAD, MOVA)
     - the reader waits until the write has landed, and sees the new value
   * - a write of Vn after an older reader of Vn
     - the write waits until every older micro-op that reads Vn has read it;
       the older reader sees the old value
   * - two writes of Vn
     - the younger writer is not renamed until the older write has landed,
       so the younger value stays
   * - a reader of a tile row after an older write of that row (write-back,
       MOVV, TLOAD beat)
     - the reader waits until the write has landed (13 cycles from the
       writer's issue for a write-back), and sees the new value
   * - MOVV into a row with a write-back in flight
     - MOVV waits until the write-back has landed; MOVV's value stays
   * - TLOAD, MOPZ or ZERO of a tile that older instructions still read or
       write
     - the new contents go to a fresh physical tile; older instructions keep
       the old one, which is freed when the overwriting instruction retires
   * - a load beat's write and a write-back or MOVV in the same cycle on one
       bank set
     - the write-back and MOVV keep their cycle; the load beat is written in
       the next cycle that is free
   * - tile store rows and ``st_ready`` low
     - rows wait in an eight-row store buffer, the issue of further store
       micro-ops stops, nothing is lost or sent twice
   * - two micro-ops of different instructions
     - never paired; issue is in program order

Reset
-----

Core reset
^^^^^^^^^^

``rst_n`` is asserted asynchronously and released through a two-flop
synchronizer on ``clk``. The core then stays in reset for eight more cycles,
so it leaves reset 10 or 11 cycles after ``rst_n`` rises. In reset:

- ``ins_ready`` and ``ld_ready`` are low, and ``st_valid`` and both
  ``arr_rd_valid`` bits are low, from the first ``clk`` edge that sees
  ``rst_n`` low. ``ins_ready`` and ``ld_ready`` rise at the edge that ends
  the reset, so a transfer can be taken in the first cycle after it.
- ``arr_wb_*`` is ignored.
- every queued or in-flight instruction, micro-op, load beat and store beat is
  discarded.
- the rename map returns to ZAn on physical tile n, and physical tiles 4 to 7
  are free, in that order.
- every tile reads as zero until it is written.
- operand register contents are undefined until written.
- the conflict counters are cleared.
- the core follows the ring's hash select as it follows the enables, and
  keeps the value that it holds when the reset ends until the next core
  reset.

``rst_n`` also resets the cluster's ends of the instruction, load and store
streams: a beat that was offered and not taken before the reset is not
offered again, and the first beats after the reset belong to the first
instructions after it. The ring keeps its contents.

Power-up
^^^^^^^^

At power-up the ring reset must act first: ``ring_rst_n`` is low for at least
two ``ring_clk`` edges before ``rst_n`` rises, so that the holding registers
are at their defaults when the core takes its hash select and enables.

Ring reset
^^^^^^^^^^

``ring_rst_n`` is asserted asynchronously and released through a two-flop
synchronizer on ``ring_clk``. In reset the ring ignores ``ring_shift``,
``ring_update`` and ``ring_capture``, the chain and the holding registers
return to their defaults, and ``ring_out`` is low. The core takes the default
issue enables a few cycles later and goes on working. The hash select in use
changes only at the next core reset.

Configuration ring
------------------

The chain is 38 bits, ``chain[37:0]``, clocked by ``ring_clk``. In a cycle
with ``ring_shift`` high, ``chain`` becomes ``{ring_in, chain[37:1]}``. The
ring inputs pass a boundary register, so a shift, update or capture on the
pins in ring cycle k acts at the ``ring_clk`` edge that ends cycle k + 1.
``ring_out`` is ``chain[0]``. With ``ring_shift`` low,
``ring_update`` high copies ``chain[4:0]`` to the holding registers. Only one
of ``ring_shift``, ``ring_update`` and ``ring_capture`` may be high in a
cycle; with more than one, shift wins over update, and update over capture.

.. list-table::
   :header-rows: 1
   :widths: 15 25 12 48

   * - bits
     - field
     - default
     - meaning
   * - 1:0
     - ``hash_sel``
     - 0
     - bank hash h(r): 0: r[0], 1: r[1], 2: r[3], 3: 0
   * - 2
     - ``dual_issue_en``
     - 1
     - 0: one micro-op a cycle
   * - 3
     - ``mova_en``
     - 1
     - 0: MOVA issues only when no micro-op has issued in the last 12
       cycles and no write is in a broadcast register
   * - 4
     - ``movv_en``
     - 1
     - 0: MOVV likewise
   * - 5
     - ``capture_ok``
     - 0
     - read only: the core answered the last capture
   * - 21:6
     - ``pair_conflicts``
     - 0
     - read only: counter, below
   * - 37:22
     - ``load_conflicts``
     - 0
     - read only: counter, below

The core takes a new holding register value once two successive samples of
it through the synchronizers agree: it uses the value from the fourth or
fifth rising edge of ``clk`` after the ``ring_clk`` edge at which the holding
registers take it, so within five ``clk`` cycles.
Changing an issue enable during traffic is safe at any time: it only changes
when later micro-ops issue.

``ring_capture`` starts a snapshot. The core copies both counters into a
snapshot register, and the chain loads ``chain[37:5]`` with the snapshot and
``capture_ok``, and ``chain[4:0]`` with the holding registers, at the
``ring_clk`` edge that ends the eighth ring cycle after the cycle with
``ring_capture`` high on the pins. The controller waits 9 ring cycles after
``ring_capture`` before it shifts. ``ring_capture`` in the seven ring cycles
after an accepted capture is ignored. ``capture_ok`` is 1 when the core
acknowledged in time. It is 0 when the core is in reset when the request
reaches it, even if it leaves reset before the load, and the counter fields
then hold the last snapshot that the ring received (zero after a ring
reset). An event in the cycle in which the core answers counts in the next
snapshot.

Both counters count from the core reset. In release 1.0 each wraps at
2^16, which at 937.5 MHz is 69.9 us of core cycles. From release 1.1 each
stops at 65,535 and holds that value until the next core reset clears it,
so a reading taken after a long interval can tell many events from a wrap.
Nothing else in the ring, the capture handshake or the snapshot differs
between the releases.
``pair_conflicts`` counts the cycles in which, with ``dual_issue_en`` set,
the oldest micro-op issued alone although the next micro-op was of the same
instruction and ready, and was held back only by its bank set.
``load_conflicts`` counts the cycles in which the oldest load is a TLOAD
whose beat has arrived and its bank set's write port is taken by a result
or a MOVV.

Bank hash
---------

Physical tile p (0 to 7), row r (0 to 15), is kept in bank set
``p[0] xor h(r)`` at address ``{p[2:1], r}``. With the default hash the rows
of a tile alternate between the sets. Lanes 4c to 4c+3 of every row are in
bank column c, and elements 4c and 4c+1 of every operand register in bank c
(north row), 4c+2 and 4c+3 in bank c+4 (south row).

Physical tiles are allocated in a fixed order: after reset the free list
holds tiles 4, 5, 6 and 7, a tile displaced by an instruction returns to the
end of the list when that instruction retires, and an instruction that needs a
tile takes the one at the head. The mapping therefore depends only on the
instruction stream since the last core reset.

Timing seen at the ports
------------------------

On an idle unit an outer product accepted on ``ins_*`` in cycle 0 issues its
first micro-op in cycle 4, and that micro-op is on ``arr_rd_*`` in cycle 10.
Issue to array port is six cycles for every bank set, column and row
address. The limit is seven. On an idle unit with the default hash and dual
issue enabled, rows 2k and 2k+1 of an outer product issue together in cycle
4 + k after acceptance, so they are on ``arr_rd_*`` in cycle 10 + k.

With two tiles interleaved, two rows go to the array in every cycle: each
MOPA takes eight cycles, and a row is read again 16 cycles after its last
read, three more than the 13 that a write-back needs.

Bank partition ports
--------------------

``msq_bank`` is placed eight times. All inputs are registered inside the bank
and all outputs come from the bank's output register.

.. list-table::
   :header-rows: 1
   :widths: 25 8 8 59

   * - port
     - dir
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - synchronous reset from the top, active low
   * - ``rd_acc_valid``
     - in
     - 1
     - read the accumulator slice at ``rd_acc_addr``
   * - ``rd_acc_addr``
     - in
     - 6
     - row address in the bank set
   * - ``rd_acc_zero``
     - in
     - 1
     - return zero in place of the slice
   * - ``rd_b_valid``
     - in
     - 1
     - read operand register ``rd_b_index`` on the B port
   * - ``rd_b_index``
     - in
     - 5
     - operand register for the B port
   * - ``rd_a_valid``
     - in
     - 1
     - read operand register ``rd_a_index`` on the A port
   * - ``rd_a_index``
     - in
     - 5
     - operand register for the A port
   * - ``rd_a_select``
     - in
     - 4
     - per slot s, bits 2s+1:2s: {enable, element}; the slot's A output is the
       bank's element 0 or 1 if enabled, else zero
   * - ``wr_acc_valid``
     - in
     - 1
     - write the accumulator slice
   * - ``wr_acc_addr``
     - in
     - 6
     - row address
   * - ``wr_acc_data``
     - in
     - 128
     - lanes 4c to 4c+3
   * - ``wr_op_valid``
     - in
     - 1
     - write the operand register slice
   * - ``wr_op_index``
     - in
     - 5
     - operand register
   * - ``wr_op_data``
     - in
     - 64
     - the bank's two elements
   * - ``rd_acc_data``
     - out
     - 128
     - accumulator slice
   * - ``rd_b_data``
     - out
     - 64
     - the bank's two elements of the B register
   * - ``rd_a_data``
     - out
     - 64
     - A element of slot 0 (31:0) and slot 1 (63:32), or zero
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``scan_in``
     - in
     - 4
     - scan chain inputs
   * - ``scan_out``
     - out
     - 4
     - scan chain outputs, tied low in the RTL

Read timing inside the bank, counting the cycle in which the request is on
the bank's input pins as cycle 1: the input register holds it in cycle 2,
the macro read address is applied in cycle 2, and the data is in the bank
output register, so on ``rd_*_data``, in cycle 4. An output holds its value
in cycles when its read was not requested.

Write timing: a write on the bank's pins in cycle n is in the input register
in cycle n + 1 and in the macro write register or operand register input in
cycle n + 2. The accumulator macro is written at the edge that ends cycle
n + 2, and an operand register entry at the edge that ends cycle n + 1. An
accumulator read on the pins in cycle n + 1 returns the old value and one in
cycle n + 2 the new. An operand register read on the pins in the same cycle
as the write returns the new value, and one in cycle n - 1 the old. A
request on the pins while ``rst_n`` is low is dropped, and stored data is
kept. A request on the pins in the cycle before ``rst_n`` falls may be
carried out or dropped.
