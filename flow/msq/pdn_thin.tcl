# SUPPLY VIA STACKS IN THE SPINE
# pdngen drops a stack from M2 to M7 wherever a rail crosses a strap of its
# supply, and each stack's pads on M3 to M6 cut one or two of the horizontal
# tracks that cross the strap. In the spine every strap keeps the stacks of
# every other rail of its supply, alternating from strap to strap, so that
# each rail still meets a stack every 21.6 um and half the tracks stay open.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set m7 [$tech findLayer M7]
set spine_bottom [[[$block findInst u_bank4] getBBox] yMax]
set spine_top [[[$block findInst u_bank0] getBBox] yMin]
set reach [ord::microns_to_dbu 0.06]
set half_row [expr {[[[lindex [$block getRows] 0] getSite] getHeight]}]
set stack_layers {M2 M3 M4 M5 M6}
set removed 0

foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set straps {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $m7} {
        lappend straps [list [$box xMin] [$box xMax]]
      }
    }
  }
  set straps [lsort -integer -index 0 $straps]

  # Each stack's shapes, by strap and rail
  set stacks [dict create]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box yMin] < $spine_bottom || [$box yMax] > $spine_top} continue
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        if {[[$via getBottomLayer] getName] ni $stack_layers} continue
      } elseif {[[$box getTechLayer] getName] ni {M3 M4 M5 M6}} {
        continue
      }
      set strap_index -1
      for {set index 0} {$index < [llength $straps]} {incr index} {
        lassign [lindex $straps $index] left right
        if {[$box xMin] >= $left - $reach && [$box xMax] <= $right + $reach} {
          set strap_index $index
          break
        }
      }
      if {$strap_index < 0} continue
      set rail [expr {round(([$box yMin] + [$box yMax]) / 2.0 / $half_row)}]
      dict lappend stacks "$strap_index $rail" $box
    }
  }

  set rails_of [dict create]
  foreach key [dict keys $stacks] {
    dict lappend rails_of [lindex $key 0] [lindex $key 1]
  }
  dict for {strap_index rails} $rails_of {
    set ordered [lsort -integer -unique $rails]
    for {set index 0} {$index < [llength $ordered]} {incr index} {
      if {($index + $strap_index) % 2 == 0} continue
      foreach box [dict get $stacks "$strap_index [lindex $ordered $index]"] {
        odb::dbSBox_destroy $box
        incr removed
      }
    }
  }
}
puts "spine via stacks: $removed shapes removed"
