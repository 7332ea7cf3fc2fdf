set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]

# ARRAY PIN TRACKS
# Over a bank there is no M6 for a jog, so a wire into an M7 pin on the
# die's edge must run on the pin's own track from the spine. The track
# assigner takes any track of the guide's gcell, and the detailed router
# then jogged on M6 under the pin, inside the bank's blockage. Every M7
# track over a bank that neither carries an edge pin nor lies beside a
# strap is blocked, so that each wire changes track in the spine. The
# blockage is made after the global route, which overflowed by 2,496 with
# it (145 without), and leaves each guide's gcell its pin's track.
set m7 [$tech findLayer M7]
set m7_grid [$block findTrackGrid $m7]
set keep_out [expr {[$m7 getWidth] / 2 + [ord::microns_to_dbu 0.08]}]
set half_width [expr {[$m7 getWidth] / 2}]
set blocked_tracks 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] ne "msq_bank"} continue
  set bank [$inst getBBox]
  if {[$bank yMax] == [$die yMax]} {
    set spine_side [$bank yMin]
    set edge [$die yMax]
  } else {
    set spine_side [$bank yMax]
    set edge [$die yMin]
  }
  set x_lo [expr {[$bank xMin] + [ord::microns_to_dbu 0.54]}]
  set x_hi [expr {[$bank xMax] - [ord::microns_to_dbu 0.54]}]

  set taken {}
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box getTechLayer] ne $m7 || [$box xMax] < $x_lo || [$box xMin] > $x_hi} continue
        if {[$box yMax] < [$die yMax] && [$box yMin] > [$die yMin]} continue
        lappend taken [list [$box xMin] [$box xMax]]
      }
    }
  }
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $m7} continue
        if {[$box xMax] < $x_lo - $keep_out || [$box xMin] > $x_hi + $keep_out} continue
        lappend taken [list [expr {[$box xMin] - $keep_out}] [expr {[$box xMax] + $keep_out}]]
      }
    }
  }

  foreach x [$m7_grid getGridX] {
    if {$x < $x_lo || $x > $x_hi} continue
    set free 1
    foreach span $taken {
      if {$x >= [lindex $span 0] && $x <= [lindex $span 1]} {
        set free 0
        break
      }
    }
    if {!$free} continue
    odb::dbObstruction_create $block $m7 [expr {$x - $half_width}] [expr {min($spine_side, $edge)}] \
      [expr {$x + $half_width}] [expr {max($spine_side, $edge)}]
    incr blocked_tracks
  }
}
puts "array pin tracks: $blocked_tracks M7 tracks over the banks blocked"

