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
Every M7 pin is 0.032 x 0.4 um at the die edge, centred on an M7 track that
the supply straps leave free over the whole height of the bank row behind
it. The pins of columns 0 and 3 keep 1 um clear of the die's west and east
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
2 stop short of it. In the floorplan of top r9 it reaches about 1.4 um past
each side of the channel.

These notes give the order and the rules that place it, not coordinates.
The coordinates come from the routed database: ``make top-pin-order`` reads
the routed top (or the database named by ``MSQ_ODB``) and writes
``build/views/msq/array_pins.csv``, one line a pin in order from west to
east. It stops with an error and writes nothing if an
array port has no pin, has more than one shape or stands off the north edge,
or if the database holds an ``arr_*`` port that the interface does not
define. ``make top-pin-order-test`` moves one pin to the south edge and
expects exactly that fault.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - column
     - content
   * - ``order``
     - position from the west, from 0
   * - ``pin``, ``direction``
     - port bit, ``out`` for ``arr_rd_*`` and ``in`` for ``arr_wb_*``
   * - ``layer``, ``x_um``, ``y_um``
     - layer and centre of the pin shape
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

The first line of the file names the script and the database it came from.
The pins are placed in the floorplan stage and the later stages keep them
where they are, so a file taken from a floorplanned database of the current
outline already shows them where they will stay. The file that goes to the
array team is written from the routed top.

Clock
-----

``clk`` enters on M7 at the north edge, on the free track nearest the die's
centre, above the channel between bank columns 1 and 2 (x = 168.592 um in
top r9, against a centre of 168.696 um). From the pin the clock goes down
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
160.1) / 2 = 142.7 ps for the view of the routed bank (bank r8). The view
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
     - 209.5 ps and 346.8 ps (137.3 ps apart, target 142.7 ps), after three
       buffers ahead of the bank branch
     - top r9
   * - clock latency and skew inside the bank at sign-off (SS, extracted
       parasitics, a BUFx4 driving the clock port)
     - 162.6 ps mean (budget 220 ps), 24.4 ps skew
     - bank r8
   * - insertion and skew from ``clk`` across both levels, the top after
       its tree and the routed bank, both with placement parasitics
       (estimate)
     - 300.0 to 363.0 ps and 63.0 ps at SS, 184.0 to 254.3 ps and 70.4 ps
       at FF
     - top r9, bank r8
   * - the same with the routed top
     - not in these notes yet. The flat checks (``make flat-insertion``)
       give them once the top is routed.
     -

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
       cycle after it. Results on ``arr_wb_*`` in reset and in the eight
       cycles after it are discarded. The ring keeps its contents. A capture
       that reaches the core in reset returns ``capture_ok`` 0.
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
- The issue enables take effect a few core cycles after ``ring_update`` and
  can be changed in mid-traffic.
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
     - bank r8
   * - top
     - not measured yet
     -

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

The bank is signed off against these budgets in its own constraints, and
the top times the bank through the Liberty views of that routed bank (bank
r8, 75.6 x 52.38 um, whole sign-off run, SIGNOFF PASS). Port delays count
from the bank's mean clock arrival at its leaves.

.. list-table::
   :header-rows: 1

   * - budget
     - value
     - met at the bank's sign-off
   * - outside delay on the bank's inputs (requests, writes, ``rst_n``)
     - 760 ps
     - setup +22.7 ps at SS, from ``rst_n``; hold +21.4 ps at FF
       (``wr_acc_data[96]``)
   * - outside delay on the bank's outputs (slices)
     - 700 ps
     - setup +61.9 ps at SS (``rd_b_data[31]``); hold +49.6 ps at FF
       (``rd_a_data[51]``)
   * - clock insertion inside the bank, from its clock pin
     - 220 ps
     - 162.6 ps mean at SS (122.2 ps at TT, 100.9 ps at FF)
   * - skew inside the bank
     - part of the 100 ps across both levels
     - 24.4 ps; the port registers within 13.1 ps of the mean
   * - static IR drop inside the bank
     - 1.5%
     - 0.92% on ``VDD``, 1.15% on ``VSS`` (estimate), fed at the 70 points
       for each supply where the top's M7 straps cross the bank's M6 strap
       pins

Two copies on the SoC
---------------------

The SoC carries two copies of the block, one in each cluster's matrix unit.
Nothing differs between them. Both take the same views and the same array
pin order, and their rings reset to the same defaults. Each copy's ports
connect to its own cluster and its own array.

Views
-----

``make top-views`` writes the hand-off views of the routed top into
``build/views/msq/``, and ``make top-pin-order`` adds the array pin order.
The top has not been routed yet, so none of these views has been written
from it.

.. list-table::
   :header-rows: 1

   * - view
     - file under ``build/views/msq/``
   * - GDS
     - ``msq.gds``
   * - LEF abstract
     - ``msq.lef``
   * - Liberty, by mode and corner
     - ``msq_{func,shift}_{slow,typ,fast}.lib``
   * - netlist
     - ``msq.v``
   * - SPEF
     - ``msq.spef``
   * - SDC, by mode
     - ``msq_func.sdc``, ``msq_shift.sdc``
   * - array pin order
     - ``array_pins.csv``

Each Liberty view is written in a session with one corner loaded, from
constraints without a driving cell on the clock ports. The register-file
macro has only a typical Liberty view, so every timing and power figure that
depends on it is an estimate, and its delays are derated by 10% each way.
