read_db $::env(MSQ_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(MSQ_SHAPES) w]
proc box_line {out kind box dbu} {
  puts $out [format "%s %.3f %.3f %.3f %.3f" $kind [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
box_line $out die [$block getDieArea] $dbu
set spare_groups [dict create]
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^(spare_g[0-9]+)_} [$inst getName] -> group]} {
    # Spare cells and their tie cells (flow/common/spares.tcl), with a frame around each group
    box_line $out spare [$inst getBBox] $dbu
    set box [$inst getBBox]
    if {[dict exists $spare_groups $group]} {
      lassign [dict get $spare_groups $group] x0 y0 x1 y1
      dict set spare_groups $group [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
        [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    } else {
      dict set spare_groups $group [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    continue
  } elseif {[[$inst getMaster] isBlock]} {
    set kind macro
  } elseif {[regexp {^(SDF|DFF)} $name]} {
    set kind flop
  } elseif {[string match ICG* $name]} {
    set kind gate
  } elseif {[regexp {^(BUF|INV|HB)} $name]} {
    set kind buffer
  } elseif {[regexp {^(TAP|FILL|DECAP)} $name]} {
    continue
  } else {
    set kind logic
  }
  box_line $out $kind [$inst getBBox] $dbu
}
set margin [expr {2 * $dbu}]
dict for {group box} $spare_groups {
  lassign $box x0 y0 x1 y1
  puts $out [format "spare_group %.3f %.3f %.3f %.3f" [expr {($x0 - $margin) / double($dbu)}] \
    [expr {($y0 - $margin) / double($dbu)}] [expr {($x1 + $margin) / double($dbu)}] [expr {($y1 + $margin) / double($dbu)}]]
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        continue
      }
      set layer [[$sbox getTechLayer] getName]
      if {$layer in {M5 M6}} {
        box_line $out "strap_$layer" $sbox $dbu
      }
    }
  }
}
foreach term [$block getBTerms] {
  foreach pin [$term getBPins] {
    foreach pin_box [$pin getBoxes] {
      box_line $out pin $pin_box $dbu
    }
  }
}
close $out
