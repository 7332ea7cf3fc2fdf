Integration notes
=================

Honeyguide-MSQ (``msq``) is hardened in two levels: eight copies of the bank
partition ``msq_bank`` in two rows of four, and the top, whose cells fill a
horizontal spine between the rows. The outer-product array abuts the north
edge, and the cluster's instruction and load ports come in at the spine's
west end. The ports and protocols are in the interface document, and the
budgets in the plan. These notes are for chip integration and for the array
team.

Outline and edges
-----------------

The die is a 2:1 rectangle, long side north, 337.392 x 168.75 um or
56,935 um2 (plan, Top-level sizes). The banks are 75.6 x 52.38 um and stand
on a column pitch of 87.264 um, so the channels between the columns are
11.664 um wide. The spine between the two bank rows is 63.99 um high. Signals
route on M2 to M7. M8 and M9 carry the supply mesh, and the chip's grid
connects to our M9 straps.

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - layer
   * - north
     - ``arr_*`` above the bank columns and the centre channel, ``clk``
       above the centre channel
     - M7
   * - west, at the spine
     - ``ins_*``, ``ld_*``
     - M4 and M6, alternating
   * - south
     - ``st_*`` below the bank columns, ``ring_*``, ``scan_*`` and
       ``rst_n`` in the centre channel
     - M7
   * - whole height
     - ``VDD``, ``VSS`` on every M9 strap
     - M9

On the west edge the pins are spread evenly over the spine's height, 0.5 um
clear of the bank rows. The load elements of the north banks are in the upper
half of the spine and those of the south banks in the lower half, with the
instruction port between them. On the south edge ``st_data[128c+127:128c]``
stands below column c, with ``st_valid`` and ``st_ready`` below column 1.
Every M7 pin is 0.032 um wide and starts at the die edge, centred on an M7
track that the supply straps leave free over the whole height of the bank
row behind it. A pin above a bank is drawn over the whole bank and 0.5 um
into the spine (52.88 um long), so that it holds its own track where the
banks leave no M6 for a jog, and the top's wire meets it in the spine. The
pins above the centre channel are 0.4 um deep. The pins of columns 0 and 3 keep 1 um clear of the die's west and east
edges, where the router finds no access to a pin.

Array pin order
---------------

The array abuts the north edge, and its pins must mirror ours. The wires of
each lane run straight south on M7 over the bank column that holds the
lane, because the banks leave no horizontal layer free at the top. Column c (0 to 3, west
to east) holds FP32 lanes 4c to 4c+3 of both slots and elements 4c to 4c+3
of ``arr_rd_b``. For each of its lanes L and each bit b from 0 to 31, five
pins follow west to east:

- ``arr_rd_acc[32L+b]`` and ``arr_wb_row[32L+b]`` (slot 0)
- ``arr_rd_acc[512+32L+b]`` and ``arr_wb_row[512+32L+b]`` (slot 1)
- ``arr_rd_b[32L+b]``

That gives 640 pins above each column. The remaining 100 pins stand above the
centre channel, in two mirrored halves around ``clk``. West of ``clk``,
from west to east: ``arr_wb_tag[6:0]``, ``arr_wb_valid[0]``,
``arr_rd_a[31:0]``, ``arr_rd_tag[8:0]`` and ``arr_rd_valid[0]``, with the
high bits first. East of ``clk``: ``arr_rd_valid[1]``,
``arr_rd_tag[9]`` to ``[17]``, ``arr_rd_a[32]`` to ``[63]``,
``arr_wb_valid[1]`` and ``arr_wb_tag[7]`` to ``[13]``. The group widens past
the channel only as far as its tracks require, and the pins of columns 1 and
2 stop short of it. In top r10 it reaches 1.44 um past the channel's west
side and 1.42 um past its east side.

These notes give the order and the rules that place it, not coordinates.
The coordinates come from the routed database: ``make top-pin-order`` reads
the routed top (or the database named by ``MSQ_ODB``) and writes
``build/views/msq/array_pins.csv``, one line a pin in order from west to
east. It stops with an error and writes nothing if an array port has no
pin, has more than one shape, stands off the north edge, lies on a layer
other than M7 or off the M7 tracks, or stands out of the order above, or if
the database holds an ``arr_*`` port that the interface does not define.
``make top-pin-order-test`` breaks two copies of the database and expects
exactly their faults. In the first, one pin is moved to the south edge and
another half a track east. In the second, two neighbouring pins change
places and a third is moved to M6.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - column
     - content
   * - ``order``
     - position from the west, from 0
   * - ``pin``, ``direction``
     - port bit, ``out`` for ``arr_rd_*`` and ``in`` for ``arr_wb_*``
   * - ``layer``, ``x_um``, ``edge_y_um``
     - layer, centre line of the pin shape, and its end at the die edge
   * - ``slot``
     - issue slot 0 or 1, ``both`` for ``arr_rd_b``
   * - ``lane``
     - FP32 lane of ``arr_rd_acc`` and ``arr_wb_row``
   * - ``element``
     - element of ``arr_rd_b``
   * - ``bit``
     - bit within the 32-bit lane or element (also for ``arr_rd_a``)
   * - ``tag_bit``
     - bit within the slot's tag
   * - ``field``
     - ``accumulator``, ``result``, ``b_operand``, ``a_element``,
       ``valid``, or the tag field (``fmt``, ``zero_acc``, ``bank_set``,
       ``row_address``) as named in the interface document (Array port)

The first line of the file names the script, the commit it was run from
and the database. The pins are placed in the floorplan stage and the later
stages keep them where they are, so a file taken from a floorplanned
database of the current outline already shows them where they will stay.
The file that goes to the array team is written from the routed top.

Facing pins
^^^^^^^^^^^

Each of our array pins is an M7 rectangle 0.032 um wide that ends at the
die edge (y = 168.75 um), centred on an M7 track. In top r14 and r15 the 2,584
pins that stand above a bank (the columns' 2,560 and 24 at the ends of the
centre group) run 52.88 um down to the spine, and the other 76 are 0.4 um
deep (in r10 every pin was 0.4 um deep). The M7 tracks are vertical at
x = 0.016 + 0.064k um, so the pitch is 0.064 um. In top r10, r14 and r15 alike
the 2,660 pins run from x = 1.040 to 336.336 um. Neighbours stand one track apart (0.064 um) 1,130 times
and two tracks apart (0.128 um) 1,465 times. The gaps of 0.19 to 0.9 um lie
at our M7 supply straps and beside the centre group, ``clk`` stands in the
1.92 um gap at the middle, and the two gaps of 11.712 um span the channels
between columns 0 and 1 and between columns 2 and 3.

The array's facing pins must therefore be on M7, centred on exactly the x
of the file so that each wire continues on its own track across the edge,
and no wider than 0.032 um, because neighbours one track apart leave only
M7's minimum spacing of 0.032 um between them. No two facing pins can be
closer than one track.

Clock
-----

``clk`` enters on M7 at the north edge, on the free track nearest the die's
centre, above the channel between bank columns 1 and 2 (x = 168.592 um in
r15, against a centre of 168.696 um). From the pin the clock goes down
the centre channel and into the spine:

- The pin drives a buffer (``clkbuf_trunk_channel``) in two trunk rows that
  the centre channel holds halfway down the north bank row. The channels
  have no other rows. A blockage keeps the placer out of the trunk rows
  until the tree is built, and their free stretches are blocked again before
  repair, so this buffer is the only cell in the channels.
- That buffer drives a second (``clkbuf_trunk_spine``) at the top of the
  spine. The tree for the top's registers and clock gates is built below
  it, so the tree's root and its balancing buffers stand in the spine.
- The banks' clock pins are taken off the clock net before the tree is built
  and fed from the trunk afterwards. A buffer beside the spine's trunk
  buffer (``clkbuf_banks``), driven from the channel buffer, feeds one
  buffer per bank column (``clkbuf_bank_column0`` to ``3``) at the middle of
  the spine, and that drives the clock pins of the column's two banks.

Every wide gated register of the top has one clock gate per bank column, so
that each gate drives the 128 bits of one column: the seven store buffer
rows, the store output register, the four load beats, and the array port's
accumulator and B registers. Each array port slot's A element and tag have a
gate of their own, 62 gates in all. A store row's gate enables are
registered a cycle early beside its gates, from the next cycle's store
valid, so no enable waits for ``st_ready``.

The banks are fed early by their own insertion, so that the top's registers
are balanced to the banks' leaves rather than to the bank clock pins. After
the tree is built, delay buffers are added one at a time, ahead of the
tree's root or ahead of the bank branch, until the mean arrival at the top's
registers follows the mean arrival at the bank clock pins by the bank's mean
insertion within 6 ps. Both means are read at the slow corner, because a
mean over both corners would mix early fast arrivals with late slow ones.
The bank's mean insertion is taken from its slow Liberty view as the mean of
the ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs, (125.2 +
160.1) / 2 = 142.7 ps for the view of the routed bank (r15). The view
counts from the bank's clock pin with no driving cell on it.

Insertion from ``clk`` to every flop and macro clock pin is capped at
595 ps across both levels, with at most 100 ps of skew, to match the trees
of the array and the cluster. The port budgets in the constraints count from
the mean clock arrival at our registers.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - run
   * - mean arrival at the bank clock pins and at the top's registers where
       the balancing step stopped (SS, placement parasitics)
     - 209.9 ps and 354.5 ps (144.6 ps apart, target 142.7 ps), after three
       buffers ahead of the bank branch
     - r15
   * - clock latency and skew inside the bank at sign-off (SS, extracted
       parasitics, a BUFx4 driving the clock port)
     - 162.6 ps mean (budget 220 ps), 24.4 ps skew
     - r15 (release 1.0)
   * - insertion and skew from ``clk`` across both levels, the top after
       its tree and the routed bank, both with placement parasitics
       (estimate)
     - 292.7 to 363.5 ps and 70.8 ps at SS, 184.0 to 254.7 ps and 70.8 ps
       at FF (runs/msq r15_tree_insertion.txt)
     - r15
   * - the same with the routed top and bank, sign-off's extraction of
       each level (``make flat-insertion``)
     - 273.6 to 352.9 ps and 79.3 ps at SS, 172.2 to 245.4 ps and 73.2 ps
       at FF
     - r15 (release 1.0)

Resets
------

``rst_n`` resets the core and ``ring_rst_n`` the configuration ring. Both are
active low, asserted asynchronously at the pin and released through a
two-flop synchronizer in the block, so the chip can drive them from any
clock domain. Both pins are on M7 at the south edge in the centre channel.
The constraints bound each from its pin to its synchronizer to one period of
its own clock (1,067 ps and 10 ns).

At power-up ``ring_rst_n`` must be low for at least two ``ring_clk`` edges
before ``rst_n`` rises, so that the core takes its hash select and issue
enables from holding registers at their defaults.

``rst_n`` also resets the cluster's ends of the instruction, load and store
streams. A beat that was offered and not taken before the reset is not
offered again, and the first beats after it belong to the first
instructions after it. The chip must therefore drive the cluster's ends of
these streams from the same reset.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - reset alone
     - seen at the ports
   * - ``rst_n``
     - From the first ``clk`` edge that sees ``rst_n`` low, ``ins_ready``,
       ``ld_ready``, ``st_valid`` and both ``arr_rd_valid`` bits are low.
       ``arr_wb_*`` is ignored, and every queued or in-flight instruction,
       micro-op and beat is discarded. The core leaves reset 10 or 11 cycles
       after ``rst_n`` rises. ``ins_ready`` and ``ld_ready`` rise at the
       edge that ends the reset, so a transfer can be taken in the first
       cycle after it. Results on ``arr_wb_*`` in reset are discarded. The
       ring keeps its contents. A capture that reaches the core in reset
       returns ``capture_ok`` 0.
   * - ``ring_rst_n``
     - The ring ignores ``ring_shift``, ``ring_update`` and
       ``ring_capture``, and ``ring_out`` is low. The chain and the holding
       registers return to their defaults, and the core takes the default
       issue enables a few cycles later. The core ports keep working. The
       hash select in use changes only at the next core reset.

Configuration ring
------------------

The ring is a 38-bit shift chain on ``ring_clk`` (100 MHz, asynchronous to
``clk``) with 4 ns each way at its pins. It sets the bank hash select and
the issue enables, and reads the two conflict counters (interface,
Configuration ring). A chip that only resets the ring at power-up and
leaves ``ring_shift``, ``ring_update`` and ``ring_capture`` low runs with
the defaults: hash h(r) = r[0], dual issue, and both tile moves enabled.

- A new hash select is shifted in, copied with ``ring_update``, and takes
  effect at the next core reset, because rows stored under one hash cannot
  be read under another.
- The issue enables take effect within five core cycles of the
  ``ring_clk`` edge at which the holding registers take the update
  (interface, Configuration ring), and can be changed in mid-traffic.
- To read the counters, the controller pulses ``ring_capture``, waits 9
  ring cycles and shifts the chain out. ``capture_ok`` tells whether the
  core answered.

Chain 36 of the scan chains is the ring's own, on ``ring_clk``.

Supply
------

The top's mesh reaches the banks' M6 strap pins through the M7 straps.
There are no horizontal straps below M8, to keep M4 and M6 in the spine for
the signals that cross it. The chip's grid connects to the M9 straps, each
of which is a ``VDD`` or ``VSS`` pin over the whole die height.

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - width (um)
     - spacing (um)
     - pitch per supply (um)
   * - M1, M2
     - horizontal, on the cell rails
     - 0.018
     -
     - 0.54
   * - M7
     - vertical
     - 0.544
     - 0.48
     - 10.8
   * - M8
     - horizontal
     - 1.6
     - 0.8
     - 10.8
   * - M9
     - vertical
     - 1.6
     - 0.8
     - 21.6

Each M7 strap crosses every M6 strap pin of a bank it passes over. Seven
straps of each supply cross a bank's width and each bank has ten M6 strap
pins for each supply, so each bank is fed at 70 points for each supply.
In the spine each M7 strap keeps the via stacks from M2 to M7 of every
other rail of its supply, alternating from strap to strap. Every rail then still meets a stack every 21.6 um, and half
of the horizontal tracks that cross a strap stay open.

The static IR drop limit of 3% per rail is shared equally between the
levels, 1.5% each (10.5 mV at 0.70 V), because the drops add (plan, IR drop
by level). Each of the 16 macros is taken at 2 mW. The register file has
only a typical power view, so the bank's figure is an estimate.

.. list-table::
   :header-rows: 1

   * - level
     - static IR drop (limit 1.5%)
     - run
   * - bank
     - 0.92% on ``VDD``, 1.15% on ``VSS`` (estimate)
     - r15 (release 1.0)
   * - top
     - 1.41% on ``VDD``, 1.42% on ``VSS`` (estimate)
     - r15 (release 1.0)

Scan
----

There are 37 chains. Bank b's chain k is on ``scan_in[4b+k]`` and
``scan_out[4b+k]``, the top's own ``clk`` chains are on bits 32 to 35, and
the ring's chain is on bit 36, clocked by ``ring_clk``. Chains shift at
100 MHz with ``scan_en`` high. The chains of ASAP7's scan flops invert from
flop to flop, so the tester must take each chain's parity from the scan
netlist.

The chip's test controller connects ``scan_in`` and ``scan_out`` to the
tester only in test mode. In functional mode it holds ``scan_en`` low, so
no flop takes its scan input, and nothing samples ``scan_out``. The scan
ports are therefore budgeted only in shift mode (plan, Port budgets). The
functional constraints give chains 0 to 35 a nominal 1 ps each way,
because sign-off wants an outside delay above zero on every port.
Chip-level timing in functional mode should likewise hold ``scan_en``
at 0 and leave the scan outputs unsampled.

Partition budgets
-----------------

The bank is signed off alone against the budgets below, which its own
constraints and sign-off limits carry, and the top times the bank through
the bank's Liberty views. The bank's port delays count from its own mean
clock arrival at its registers, so its insertion is not part of them. The
flat checks then time both levels together, with every bank's netlist and
SPEF in place, and hold the whole design to the specification's limits.

The bank's figures are those of its whole sign-off run (bank r8, 75.6 x
52.38 um, SIGNOFF PASS), which the release run r15 rebuilt from a clean
checkout and signed off again with the same figures. The flat figures are
from ``scripts/clock_insertion.sh`` and ``scripts/flat_timing.sh`` in r15,
on both levels' final netlists with the parasitics that sign-off extracted
at each level (runs/flat r4_routed.txt).

.. list-table::
   :header-rows: 1
   :widths: 20 27 26 27

   * - budget
     - in the bank's constraints
     - bank alone (bank r8)
     - across both levels (r15)
   * - request, write and reset inputs
     - input delay 760 ps max and 0 min in ``func``, 5,000 ps max in
       ``shift``, from the bank's mean clock arrival
     - setup +22.7 ps at SS (``rst_n``), hold +21.4 ps at FF
       (``wr_acc_data[96]``)
     - worst path across a bank edge in either direction: setup +213.8 ps
       at SS and +536.2 ps at FF, hold +22.5 ps at SS and +6.2 ps at FF
   * - slice outputs
     - output delay 700 ps max and 0 min in ``func``, 5,000 ps max in
       ``shift``
     - setup +61.9 ps at SS (``rd_b_data[31]``), hold +49.6 ps at FF
       (``rd_a_data[51]``)
     - as above
   * - clock insertion inside the bank, from its clock pin
     - none in the constraints: 220 ps of the specification's 595 ps
       (280 ps in the top, 95 ps of margin)
     - 162.6 ps mean at SS with a BUFx4 on the clock port (122.2 ps at TT,
       100.9 ps at FF)
     - from ``clk`` to every flop and macro clock pin 273.6 to 352.9 ps at
       SS, 172.2 to 245.4 ps at FF
   * - skew
     - port registers within 30 ps of the bank's mean arrival (plan, Bank
       port budgets), inside the 100 ps across both levels
     - 24.4 ps, port registers within 13.1 ps of the mean
     - 25.0 ps inside each bank at SS and 16.2 ps at FF. Across both levels
       79.3 ps at SS and 73.2 ps at FF
   * - static IR drop
     - 1.5% of the 3% (sign-off limit of the bank), with 2 mW for each
       macro
     - 0.92% on ``VDD``, 1.15% on ``VSS`` (estimate), fed at the 70 points
       for each supply where the top's M7 straps cross the bank's M6 strap
       pins
     - the top's share is 1.5% too: 1.41% on ``VDD`` and 1.42% on ``VSS``
       (estimate) at the top's sign-off in r15

The top's ECO stage repairs hold with the banks timed early at 0.91
(sign-off uses 0.95), because flat timing reads the bank's edge about 4 ps
worse than the top does through the bank's views.

Two copies on the SoC
---------------------

The SoC carries two copies of the block, one in each cluster's matrix unit.
Nothing differs between them. Both take the same views and the same array
pin order, and their rings reset to the same defaults. Each copy's ports
connect to its own cluster and its own array.

Spare cells
-----------

From release 1.2 both levels carry spare cells, so that a late change can
be made in the metal layers alone. They are created after global placement
by ``flow/common/spares.tcl``, sourced by each level's global placement
hook, and the bank's are in its master, so each of the eight banks has
them.

Each group holds twelve spares, each with a ``TIELOx1`` tie cell of its
own beside it:

.. list-table::
   :header-rows: 1

   * - kind
     - cell
     - in a group
     - why
   * - NAND2, NOR2
     - ``NAND2x1``, ``NOR2x1``
     - 2 each
     - any small function, and a gated enable or a cleared bit
   * - inverter
     - ``INVx1``
     - 2
     - polarity, and the select of the group's mux
   * - buffer
     - ``BUFx2``
     - 1
     - a delay for a hold repair, or a weak net
   * - AOI21, OAI21
     - ``AOI21x1``, ``OAI21x1``
     - 1 each
     - an enable or a clear in front of a register in one cell
   * - XOR
     - ``XOR2x1``
     - 1
     - a parity, a compare, or an XNOR with an inverter
   * - 2:1 mux
     - ``AO22x1``
     - 1
     - the kit has no mux cell, so the mux is an AO22 whose second select
       is the first through one of the group's inverters
   * - flop
     - ``DFFHQNx1``
     - 1
     - a pipeline stage or a state bit

Drive strength 1 (``BUFx2`` is the smallest buffer that the flow may
use) and the kit's regular Vt. The number of groups starts from 1.1% of
the level's logic cells at global placement, and groups follow the
logic: k-means over the placed cells gives their places, and a group is
added at the farthest register until every register is within 16 um of
a group's centre, which leaves 4 um of the 20 um goal to legalization.
Each group then stands on the logic cell nearest its centre, so it is
never in a macro's halo, a channel or, at the top, on the wrong side of
the front end's fence; groups inside the fence join its region.

At each level (bank run r9, top run r19, both again in release 1.2's
sign-off run r21; the bank's spares stand in each of the eight banks):

.. list-table::
   :header-rows: 1

   * - level
     - groups
     - spares (and as many tie cells)
     - share of the level's logic cells
     - farthest register from a group's centre
   * - ``msq_bank``
     - 7 (all by share)
     - 84: NAND2 14, NOR2 14, INV 14, BUF 7, AOI21 7, OAI21 7, XOR2 7,
       AO22 7, DFFHQN 7
     - 0.97% of 8,625
     - 16.6 um
   * - ``msq``
     - 58 (46 by share, 12 added for reach)
     - 696: NAND2 116, NOR2 116, INV 116, BUF 58, AOI21 58, OAI21 58,
       XOR2 58, AO22 58, DFFHQN 58
     - 1.27% of 54,958 (r21: 54,967)
     - 15.7 um

The pictures runs/msq_bank r9_spares.png and runs/msq r21_spares.png
(r19_spares.png for r19) show where they stand: spare cells in magenta, each group framed.

How they are held:

- Every input of a spare is on one net from the spare's own tie cell
  (spare ``S``, tie cell ``S_tie``, net ``S_tie_net``), so freeing one
  spare cuts one net and leaves every other spare tied. Tie-low inputs
  hold each output at a constant. Outputs are unconnected.
- Spare gates, their tie cells and tie nets are dont_touch, so repair
  neither removes nor resizes them. The spare flops are not: a dont_touch
  flop stops the clock tree builder. Their clock and data pins are tied
  low, so they are not on the tree and no repair step has a path through
  them.
- The spare flops are on no scan chain. The chain scripts stitch every
  scan flop (``SDFH``), and the spare is the kit's plain flop, because a
  stitched spare would have live scan-enable, scan-in and clock nets that
  a change must cut and stitch again before the flop can be used. The
  cost is that a flop used in a change is not on a chain unless the
  change also stitches it, and the scan flush then needs the new chain.
- The constraint check after global placement leaves out only the spare
  flops' tied clock pins from the unclocked register pins, and the spare
  check on the final database proves every one of them tied.

The spare check (``make bank-spare-check``, ``make top-spare-check``,
both in ``make signoff``) reads each level's final database against the
plan that the creation step wrote (``spares.txt`` beside the level's
results). It fails if a spare or its tie cell was removed or resized, if
a cell is named as a spare but not planned, if a spare input is on
anything but its own tie net, if a spare output reaches anything, if a
spare gate lost its dont_touch, if a spare is not placed, if the spares
are more than 2% of the level's logic cells, or if any register is
farther than 20 um from a group's centre. ``make bank-spare-check-test``
and ``make top-spare-check-test`` break the final database in the check's
own session, one fault of each kind but the share, and pass only if the
check refuses it with exactly those faults.

A metal-only change with the spares:

- Layers: signals route from M2 up (to M6 in a bank, to M7 at the top),
  and the cells' pins are on M1, so a change redraws V1 and M2 to M6 or
  M7 with their vias. M1 and everything under it (the cells, their rails
  and the taps) and the supply grid on M8 and M9 stay.
- Tie nets: the used spare's net ``S_tie_net`` is removed whole, with its
  wires and vias; the tie cell ``S_tie`` stays, its output unloaded. A
  spare is used whole, since all its inputs are tied low: a NAND2 used as
  an inverter takes the group's inverter instead.
- Clock of a spare flop: its ``CLK`` is cut from its tie net and wired to
  the nearest leaf net of the clock tree that clocks registers like the
  ones it joins (the same clock gate, where they are gated). That adds one
  sink's pin and a wire of up to about 20 um to that leaf's buffer, whose
  delay grows with the load (not measured here), and the flop's insertion
  is that leaf's. The tree is not rebuilt, and no buffer is added to it.
  Setup and hold to and from the new flop, and the leaf's other sinks,
  are then timed as for any change, and a hold miss takes the group's
  buffer as a delay.
- What still needs base layers: a change larger than the groups near it
  hold, or of a kind that they lack (a flop with reset, a scan flop, a
  clock gate, a wider gate than two of these make); a new or moved port,
  which would change the abstract and the array pin order; a resized or
  Vt-swapped cell; a new clock gate or a change to the tree; anything in
  the register-file macros.

Views
-----

``make top-views`` writes the hand-off views of the routed top into
``build/views/msq/``. It brings the top's flow to its final stage and then
runs ``flow/msq/views.tcl`` once for each mode and corner, six OpenROAD
sessions that each load a single corner. With several corners loaded,
``write_timing_model`` would give the fast view the slow corner's delays
and hide its hold misses. ``MSQ_RESULTS`` may name the results folder of
another routed top, and the flow is then not run. ``make top-pin-order``
adds the array pin order.

The figures in this section come from release 1.0's run r15: the views,
the pin order and the Liberty check were made by ``make top-views``,
``make top-pin-order`` and ``make top-liberty-check`` in the clean
checkout after its ``make signoff`` (runs/msq r15_signoff). Earlier
figures for top r10 are named as such.

.. list-table::
   :header-rows: 1
   :widths: 22 33 45

   * - view
     - file in ``build/views/msq/``
     - source
   * - GDS, banks merged
     - ``msq.gds``
     - the top's final GDS, into which the final stage merges the bank's
       GDS (the kit's register file has no layout)
   * - LEF abstract
     - ``msq.lef``
     - ``write_abstract_lef`` on the routed top
   * - gate netlists
     - ``msq.v``, ``msq_bank.v``
     - the routed top, and the bank's final netlist
   * - SPEF
     - ``msq.spef``, ``msq_bank.spef``
     - each level's extraction at the end of its flow
   * - Liberty timing models
     - ``msq_MODE_CORNER.lib``
     - ``write_timing_model``, for MODE ``func`` or ``shift`` and CORNER
       ``slow`` (SS), ``typ`` (TT) or ``fast`` (FF)
   * - constraints
     - ``msq_MODE_CORNER.sdc``
     - ``write_sdc``, with every figure resolved
   * - array pin order
     - ``array_pins.csv``
     - ``flow/msq/pin_order.tcl``

The register file in the bank has only a typical Liberty view, so every
timing and power figure that rests on it is an estimate.

Constraints
^^^^^^^^^^^

Our constraints count every port delay from the register nearest the mean
clock arrival, which a helper of the sign-off tool finds and hands to
OpenSTA as ``-reference_pin``. The hand-off constraints are what OpenSTA
writes after reading ours, with each such delay turned into a number from
the clock edge at the port. The reference register's clock arrival is
added to an input delay and taken from an output delay, its late arrival
for ``-max`` and its early arrival for ``-min``, with the 5% OCV derates.
Since the arrival differs by corner, each mode has a file for each corner.
The files source nothing, contain only SDC commands, and name the script,
its commit and the database on their first line.

The reference registers' clock arrivals in r15 are listed below. At SS
the 375 ps array input budget is thus written as 703.9 ps for ``-max``
and 279.5 ps for ``-min``.

.. list-table::
   :header-rows: 1

   * - clock
     - SS, late / early
     - TT, late / early
     - FF, late / early
   * - ``clk``
     - 328.9 / 279.5 ps
     - 253.2 / 217.9 ps
     - 214.9 / 186.1 ps
   * - ``ring_clk``
     - 68.5 / 58.2 ps
     - 56.9 / 48.8 ps
     - 50.8 / 43.9 ps

The clock ports have no driving cell in these files, as in the timing
models, because ``write_timing_model`` would count a clock port's driver
into every arc. The chip's clock tree drives ``clk`` and ``ring_clk``. The
data inputs keep their BUFx4 drivers and the outputs their 10 fF loads.

In shift mode OpenSTA gives a gated register no rising clock edge while
the gate's SE pin is held at 1, because the kit's clock gate then has only
a falling arc. Our sessions therefore leave the gates' SE pins unknown
(``set_logic_dc``) before they read the constraints. This is a workaround
for the tool and is not in the hand-off files, so a chip that times our
netlist in shift mode with OpenSTA needs the same line.

Timing models
^^^^^^^^^^^^^

Each model is written from the routed top with its SPEF and the bank's
Liberty view of the same corner. The library's comment names the script,
its commit and the database. The models carry no OCV derate, so the chip
applies its own. The clock pins carry the tree's shortest and longest
paths as ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs.

``write_timing_model`` gives every output a single clock-to-output arc and
times it with the load set aside, adding the load through the driver's
table only, so the wire from the port buffer to the pin is missing. The
views script therefore moves each output's tables so that, at the
constraints' 10 fF, they give the arrival timed at the port: the latest in
the slow and typical views and the earliest in the fast view. The slow
view serves setup and the fast view serves hold. In r15 an output's
earliest arrival at SS came up to 31.2 ps before the slow view's arc, and
its latest arrival at FF up to 16.9 ps after the fast view's (``ld_ready``
in both cases; in top r10, 31.0 and 16.9 ps). Hold at SS and setup at FF on our outputs are therefore not
modelled, and a chip that checks them must allow these margins or time our
netlist.

Liberty check
^^^^^^^^^^^^^

``make top-liberty-check`` times the routed top flat at its ports, in
OpenSTA, from ``msq.v`` with ``msq.spef`` and the bank's Liberty views,
through the hand-off constraints, in each mode at SS and FF. It takes the
worst path of each port group (``arr_*``, ``ins_*``, ``ld_*``, ``st_*``,
``ring_*``, ``scan_*``) in each direction and check, times that path's port
again from (or to) each edge, and compares the result with the model's arc
at the port, without OCV on either side. An input's figure is its data
delay less the clock delay at the capturing register, plus the setup time
(for hold, the clock delay plus the hold time less the data delay). An
output's figure is clock to pin at 10 fF. The two must agree within 3 ps.
The check also holds the worst slack of each group under the hand-off
constraints, with OCV, to the slack that the views session found under our
own constraints, within 0.5 ps.

A missing arc, a line of a model that fits no Liberty form, a hand-off file
that names no writer or holds a command outside SDC or a reference pin, and
a flat session that does not finish are faults as well.
``make top-liberty-check-test`` gives the check a functional slow model
with three faults (every load-port setup arc 40 ps too large, the store
outputs' arcs removed, and a line that fits no Liberty form) and expects
exactly those.

On r15 the check judged 144 paths and found no fault, and held the 48
group slacks under the hand-off constraints to those under ours within
0.5 ps (runs/msq r15_liberty_check.txt).

.. list-table::
   :header-rows: 1

   * - mode, corner
     - paths judged
     - largest difference
     - output sides not modelled, largest gap
   * - ``func``, SS
     - 36
     - 0.0 ps
     - 12, hold 31.2 ps (``ld_ready``)
   * - ``func``, FF
     - 36
     - 0.0 ps
     - 12, setup 16.9 ps (``ld_ready``)
   * - ``shift``, SS
     - 36
     - 0.0 ps
     - 12, hold 31.2 ps (``ld_ready``)
   * - ``shift``, FF
     - 36
     - 0.0 ps
     - 12, setup 16.9 ps (``ld_ready``)
