# CHANNEL ROWS
# The channels beside the bank rows carry wires only, so their rows go, with
# the taps on them, and the top's cells stand in the spine. The legalizer
# indexes rows by height from the core's edge and fails on a height with no
# row, so each height keeps a two-site stub of its row under the west bank
# of its row, where the bank covers it.
set block [ord::get_db_block]
set core [$block getCoreArea]
set south [[$block findInst u_bank4] getBBox]
set north [[$block findInst u_bank0] getBBox]

proc beside_banks {box} {
  upvar south south north north
  return [expr {[$box yMax] <= [$south yMax] || [$box yMin] >= [$north yMin]}]
}

set site [[lindex [$block getRows] 0] getSite]
set rows 0
foreach row [$block getRows] {
  if {[beside_banks [$row getBBox]]} {
    odb::dbRow_destroy $row
    incr rows
  }
}
set taps 0
foreach inst [$block getInsts] {
  if {[string match TAPCELL* [[$inst getMaster] getName]] && [beside_banks [$inst getBBox]]} {
    odb::dbInst_destroy $inst
    incr taps
  }
}

# Rows alternate in orientation from the core's edge, starting upright.
set height [$site getHeight]
for {set y [$core yMin]} {$y + $height <= [$core yMax]} {incr y $height} {
  if {$y >= [$south yMax] && $y + $height <= [$north yMin]} continue
  set bank [expr {$y < [$south yMax] ? $south : $north}]
  set orient [expr {(($y - [$core yMin]) / $height) % 2 ? "MX" : "R0"}]
  odb::dbRow_create $block stub_$y $site [$bank xMin] $y $orient HORIZONTAL 2 [$site getWidth]
}
puts "channel rows removed: $rows, with $taps taps; row stubs under the banks in their place"

# TRUNK ROWS
# Two rows at the middle of the centre channel's north half hold the clock
# trunk's buffer, which a script places after the tree is built. A hard
# blockage keeps every other cell out of them. The rows are made after tap
# insertion, so each gets a tap at both ends here, as tapcell gives the
# spine's rows.
set east [[$block findInst u_bank2] getBBox]
set west [[$block findInst u_bank1] getBBox]
set halo [ord::microns_to_dbu 1.0]
set site_width [$site getWidth]
set left [expr {(([$west xMax] + $halo - [$core xMin] + $site_width - 1) / $site_width) * $site_width + [$core xMin]}]
set sites [expr {([$east xMin] - $halo - $left) / $site_width}]
set middle [expr {([$north yMin] + [$north yMax]) / 2}]
set first [expr {[$core yMin] + (($middle - [$core yMin]) / $height) * $height}]
set tap_master [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]
set trunk_taps 0
for {set y $first} {$y < $first + 2 * $height} {incr y $height} {
  set orient [expr {(($y - [$core yMin]) / $height) % 2 ? "MX" : "R0"}]
  set row [odb::dbRow_create $block trunk_$y $site $left $y $orient HORIZONTAL $sites $site_width]
  set right [expr {[[$row getBBox] xMax] - [$tap_master getWidth]}]
  foreach {side x} [list west $left east $right] {
    set tap [odb::dbInst_create $block $tap_master TAP_trunk_${y}_$side]
    $tap setOrient $orient
    $tap setLocation $x $y
    $tap setPlacementStatus LOCKED
    incr trunk_taps
  }
}

# The blockage stops short of the taps, since the legalizer's check takes a
# cell under a blockage as placed outside any row.
set blockage [odb::dbBlockage_create $block [expr {$left + [$tap_master getWidth]}] $first \
  [expr {$left + $sites * $site_width - [$tap_master getWidth]}] [expr {$first + 2 * $height}]]
puts [format "trunk rows: %d sites at (%.3f, %.3f), %d taps" $sites [ord::dbu_to_microns $left] [ord::dbu_to_microns $first] $trunk_taps]
