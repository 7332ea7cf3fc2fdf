read_db $::env(MSQ_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0

proc verdict {rule faults {detail ""}} {
  upvar failures failures
  if {[llength $faults]} {
    incr failures
    puts "FAIL $rule: [llength $faults] faults, first: [lrange $faults 0 4]"
  } else {
    puts "pass $rule $detail"
  }
}

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

set macros {}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
  } elseif {![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}

# UTILIZATION AND OUTLINE
# Cells and macros take the set utilization of the core, within 3 points, and the bank is wider than tall by the set
# width excess, within 0.5 um.
set utilization [expr {100.0 * ($cell_area + $macro_area) / ([microns [$core dx]] * [microns [$core dy]])}]
set faults {}
if {abs($utilization - $::env(MSQ_UTILIZATION)) > 3.0} {
  lappend faults [format "utilization %.1f%%" $utilization]
}
set excess [expr {[microns [$die dx]] - [microns [$die dy]]}]
if {abs($excess - $::env(MSQ_WIDTH_EXCESS)) > 0.5} {
  lappend faults [format "width exceeds height by %.2f um" $excess]
}
verdict utilization $faults [format "(%.1f%%, %.2f x %.2f um)" $utilization [microns [$die dx]] [microns [$die dy]]]

# MACRO ORIENTATION
# Two macros against the side edges of the core: the west one mirrored (MY), the east one upright, pin edges inward.
set faults {}
if {[llength $macros] != 2} {
  lappend faults "[llength $macros] macros"
} else {
  set macros [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $macros]
  lassign $macros west east
  set site [[[lindex [$block getRows] 0] getSite] getWidth]
  if {[$west getOrient] ne "MY"} {
    lappend faults "[$west getName] is [$west getOrient]"
  }
  if {[$east getOrient] ne "R0"} {
    lappend faults "[$east getName] is [$east getOrient]"
  }
  if {[[$west getBBox] xMin] - [$core xMin] >= $site} {
    lappend faults "[$west getName] is off the west edge"
  }
  if {[$core xMax] - [[$east getBBox] xMax] >= $site} {
    lappend faults "[$east getName] is off the east edge"
  }
}
verdict macro_orientation $faults

# KEEP-OUTS
# No row within 2 um of a macro, so no legal cell either. Cells are held to it by their centres, which also
# serves a global placement that is not yet legal.
set keep_out [expr {round(2.0 * $dbu)}]
set faults {}
foreach macro $macros {
  set halo [$macro getBBox]
  set x0 [expr {[$halo xMin] - $keep_out}]
  set y0 [expr {[$halo yMin] - $keep_out}]
  set x1 [expr {[$halo xMax] + $keep_out}]
  set y1 [expr {[$halo yMax] + $keep_out}]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      lappend faults [$row getName]
    }
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      lappend faults [$inst getName]
    }
  }
}
verdict keep_outs $faults

# PINS
# Every signal pin on the south edge: inputs on M3, outputs and the clock on M5, the clock within 0.5 um of the
# centre, every bus in lane order from west to east, and no pin within the keep-out of a macro.
set side_faults {}
set layer_faults {}
set order_faults {}
set centre [expr {([$die xMin] + [$die xMax]) / 2}]
set buses {}
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$term getName]
  set pins [$term getBPins]
  if {[llength $pins] != 1 || [llength [[lindex $pins 0] getBoxes]] != 1} {
    lappend side_faults "$name has [llength $pins] pins"
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  if {[$box yMin] != [$die yMin]} {
    lappend side_faults "$name off the south edge"
  }
  foreach macro $macros {
    set halo [$macro getBBox]
    if {$x > [$halo xMin] - $keep_out && $x < [$halo xMax] + $keep_out} {
      lappend side_faults "$name under [$macro getName]"
    }
  }
  if {$name eq "clk"} {
    set wanted M5
    if {abs($x - $centre) > $dbu / 2} {
      lappend side_faults "clk [format %.2f [microns [expr {$x - $centre}]]] um from the centre"
    }
  } elseif {[$term getIoType] eq "OUTPUT"} {
    set wanted M5
  } else {
    set wanted M3
  }
  if {$layer ne $wanted} {
    lappend layer_faults "$name on $layer"
  }
  if {[regexp {^(.*)\[([0-9]+)\]$} $name -> base bit]} {
    dict lappend buses $base [list $bit $x]
  }
}
dict for {base bits} $buses {
  set previous -1
  foreach pair [lsort -integer -index 0 $bits] {
    lassign $pair bit x
    if {$x <= $previous} {
      lappend order_faults "$base\[$bit\]"
    }
    set previous $x
  }
}
verdict pin_side $side_faults
verdict pin_layers $layer_faults
verdict pin_order $order_faults "([dict size $buses] buses)"

# ROUTING LAYERS
# Signals route on M2 to M6 and the supply pins are the M6 straps, so no shape of the bank lies above M6.
set faults {}
set top_level [[[[ord::get_db] getTech] findLayer M6] getRoutingLevel]
foreach variable {MIN_ROUTING_LAYER MAX_ROUTING_LAYER} wanted {M2 M6} {
  if {$::env($variable) ne $wanted} {
    lappend faults "$variable is $::env($variable)"
  }
}
foreach term [$block getBTerms] {
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      set level [[$box getTechLayer] getRoutingLevel]
      if {$level > $top_level} {
        lappend faults "[$term getName] on [[$box getTechLayer] getName]"
      }
      if {[$term getSigType] in {POWER GROUND} && [[$box getTechLayer] getName] ne "M6"} {
        lappend faults "supply pin [$term getName] on [[$box getTechLayer] getName]"
      }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      set layer [expr {[$shape isVia] ? [[$shape getBlockVia] getTopLayer] : [$shape getTechLayer]}]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
        lappend faults "[$net getName] on [$layer getName]"
      }
    }
  }
}
verdict routing_layers $faults

# SCAN CHAINS
# Every scan flop sits on exactly one chain from scan_in[k] to scan_out[k], SI fed by the previous QN through
# buffers at most, and the chains differ in length by one flop at most. Each chain is traced back from its output,
# since every net has one driver.
set faults {}
set visited [dict create]
set lengths {}
set flops [llength [lsearch -all [lmap inst [$block getInsts] {string match SDFH* [[$inst getMaster] getName]}] 1]]
set chain 0
while {[set output [$block findBTerm "scan_out\[$chain\]"]] ne "NULL"} {
  set net [$output getNet]
  set length 0
  set reached 0
  while {$net ne "NULL"} {
    set drivers [lsearch -all -inline -not [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : ""}}] {}]
    if {![llength $drivers]} {
      set reached [expr {[lsearch -exact [lmap term [$net getBTerms] {$term getName}] "scan_in\[$chain\]"] >= 0}]
      break
    }
    set inst [[lindex $drivers 0] getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      if {[dict exists $visited [$inst getName]]} {
        lappend faults "[$inst getName] on two chains"
        break
      }
      dict set visited [$inst getName] $chain
      incr length
      set net [[$inst findITerm SI] getNet]
    } elseif {[regexp {^(BUF|HB|INV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      lappend faults "chain $chain passes through $master [$inst getName]"
      break
    }
  }
  if {!$reached} {
    lappend faults "chain $chain does not reach scan_in\[$chain\] ($length flops traced)"
  }
  lappend lengths $length
  incr chain
}
if {$chain == 0} {
  lappend faults "no scan_out ports"
}
set missing [expr {$flops - [dict size $visited]}]
if {$missing} {
  lappend faults "$missing scan flops on no chain"
}
if {[llength $lengths] && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
  lappend faults "chain lengths $lengths"
}
verdict scan_chains $faults "(lengths $lengths)"

if {$failures} {
  puts "floorplan check: $failures rules failed"
  exit 1
}
puts "floorplan check: every rule holds"
