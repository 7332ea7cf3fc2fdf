r10: the top's supply grid in one piece
=======================================

The sign-off run of top r9 found VDD and VSS in more than one piece (329
and 123 pins and shapes cut off), the trunk rows without taps, and 11,699
V6 spacing markers in the spine's via stacks. This run fixes the grid
scripts and rebuilds the floorplan from tap insertion through detailed
placement on r9's synthesis result (netlist identical to r9's, r9's
constraints), 2 threads. It was not routed, so DRC, LVS and IR drop on
the fixed grid are still to be measured.

Causes
------

The cut-off pins all sat on the short rows in the three channels between
bank columns, next to the spine's first and last rows (the rows between
the bank edge and the 1 um halo are kept only where no bank stands). Such
a rail is 9.6 um long and crosses a single M7 strap of its supply. The
thinning of the spine's via stacks keeps every other rail's stack on a
strap, so on the rails at 52.65, 52.92 and 115.56 um it removed the only
stack, and everything on them floated:

.. code-block:: text

   [WARNING PSM-0038] Unconnected shape on net VDD at (76.626um, 52.911um) - (86.238um, 52.929um), layer: M2.
   [WARNING PSM-0038] Unconnected shape on net VSS at (163.890um, 52.641um) - (173.502um, 52.659um), layer: M2.
   [WARNING PSM-0039] Unconnected instance clkbuf_trunk_spine/VDD at location (168.534um, 115.560um).

The trunk rows themselves were connected: they are made before pdngen
runs, and r9's grid check lists none of their pins. The remaining shapes
were two rail pieces of the row stubs under the west banks (x 0 to 0.108
um at y 52.38 and 116.37), which lie half outside the bank's edge, so
pdngen keeps them, together with the pins it draws on them at the die's
edge. They hold no cell and reach nothing.

The same thinning counted rails strap by strap. At the three VDD straps in
the channels the short rails shifted that count by one, so 57 of the 115
full-length VDD rails in r9's grid went 43 um without a stack, not 21.6.

The trunk rows are made after tap insertion, so they had no taps. The
V6 arrays in the M2 to M7 stacks came at pdngen's default pitch, eight
cuts 34 nm apart, where the deck wants 45 nm (V6.S.1-2-3; the technology
LEF's spacing table allows 34 nm).

Fixes
-----

- The thinning counts rails across the whole spine, and a piece of rail
  that would lose every stack keeps them all. Nine pieces do (the short
  channel rails). The spine keeps 1,791 VDD and 1,792 VSS stacks, against
  1,789 each in r9, so its horizontal tracks stay as open as before, and
  no row is removed.
- The stub rails on the banks' edges and their pins are removed after
  pdngen.
- Each trunk row gets a tap at both ends when it is made, and the trunk
  rows' blockage stops short of them, since detailed placement's check
  takes a cell under a blockage as outside any row.
- The M2 to M7 connect has a cut pitch of 0.078 um, as the bank grid's M6
  to M7 connect has.

Results
-------

``check_power_grid`` on the placed database (3_5_place_dp, 152 cells on
the channel rows beside the spine's first and last rows), and sign-off's
grid and placement checks on a copy of it after ``global_connect``:

.. code-block:: text

   [INFO PSM-0040] All shapes on net VDD are connected.
   [INFO PSM-0040] All shapes on net VSS are connected.
   spine via stacks: 24955 shapes removed, 9 rail pieces keep every stack
   trunk rows: 178 sites at (163.890, 142.560), 4 taps

.. list-table::
   :header-rows: 1

   * - check
     - r9
     - r10 (placed)
   * - VDD pins and shapes cut off (sign-off grid)
     - 329
     - 0
   * - VSS pins and shapes cut off (sign-off grid)
     - 123
     - 0
   * - VDD and VSS cut off in the placed database (``check_power_grid``)
     - 45 and 20
     - 0 and 0
   * - cells on a well with no tap (sign-off placement)
     - 1 (clkbuf_trunk_channel)
     - 0, with the buffer placed where the tree puts it
   * - V6 array in the spine's stacks
     - 8 cuts, 34 nm apart
     - 7 cuts, 46 nm apart
   * - full-length spine rails with a stack at least every 21.6 um
     - VDD 58 of 115, VSS 115 of 115
     - 115 of 115 on each supply
   * - V6.S.1-2-3 markers (sign-off drc)
     - 11,699
     - not run

r9's column is its sign-off run for the grid, placement and DRC rows, and
r9's own placed database for the rest. The placement check with the trunk
buffer ran on a scratch copy in which the buffer was placed as the clock
tree stage places it (168.048, 142.83 um). Without ``global_connect`` the
grid check also lists 11,142 supply pins of the resizer's buffers, which
the clock tree stage connects.

Drop estimate
-------------

With the grid in one piece, ``analyze_power_grid`` runs on the placed
database. The figure is an estimate: typical corner (0.70 V), the STA's
default activity on placement parasitics and before the clock tree, each
bank at 17.34 mW (its own sign-off power, bank r8), and M8 and M9 at the
extraction rules' 8.4e-3 and 8.9e-3:

.. code-block:: text

   Net              : VDD
   Total power      : 1.81e-01 W
   Worstcase IR drop: 1.52e-02 V
   Percentage drop  : 2.17 %
   Net              : VSS
   Worstcase IR drop: 1.40e-02 V
   Percentage drop  : 2.00 %

Only 50 of the 51,939 VDD cell pins drop more than the top's share of
1.5% (10.5 mV). Eighteen of them lie on one rail (y 54.54 um) in the first
20 um at the spine's west end, worst 15.2 mV at x 2.0 um. That rail, like
every other rail, meets its first stack at the second strap, 17.8 um in,
and the west pins' buffers crowd there. The rest lie between x 112 and
192 um. The sign-off run with the workload's power gives the
figure that counts.

Not checked
-----------

- DRC and LVS (V6 spacing, wells) need the routed GDS, and sign-off's IR
  check needs the routed database and the workload. Neither was run, only
  the estimate above.
- Sign-off's grid and placement checks fail here only on their rows in the
  pending list, under which nothing fails any more. The rows can go once a
  whole run on the routed top agrees.
