# A fault in the inputs stops the session with a FAIL line, so that no figure comes from a partial design.
proc flat_fail {message} {
  puts "FAIL: $message"
  flush stdout
  exit 1
}

sta::set_thread_count $::env(MSQ_THREADS)

# LIBRARIES
# The kit's tables have timing groups on output pins, which OpenSTA skips with a warning each.
suppress_msg 1212
foreach library $::env(MSQ_LIBS) {
  if {![file readable $library]} {
    flat_fail "no Liberty file $library"
  }
  read_liberty $library
}

puts "mode $::env(MSQ_MODE), corner $::env(MSQ_CORNER), constraints $::env(MSQ_SDC)"
puts "bank: $::env(MSQ_BANK_NETLIST), $::env(MSQ_BANK_SPEF), parasitics $::env(MSQ_BANK_KIND)"
puts "top: $::env(MSQ_TOP_NETLIST), $::env(MSQ_TOP_SPEF), parasitics $::env(MSQ_TOP_KIND)"

# NETLISTS
foreach netlist [list $::env(MSQ_BANK_NETLIST) $::env(MSQ_TOP_NETLIST)] {
  if {![file readable $netlist]} {
    flat_fail "no netlist $netlist"
  }
  read_verilog $netlist
}
if {![link_design msq]} {
  flat_fail "msq did not link"
}

set banks {}
foreach cell [get_cells -quiet -filter "ref_name == msq_bank" *] {
  lappend banks [get_full_name $cell]
}
set banks [lsort -dictionary $banks]
if {![llength $banks]} {
  flat_fail "the top netlist holds no msq_bank instance"
}
foreach bank $banks {
  if {![llength [get_cells -quiet $bank/*]]} {
    flat_fail "$bank is empty: the bank netlist did not link under it"
  }
}

# Only physical cells (taps, fill, decap) may lack a timing view.
set missing {}
foreach instance [sta::network_leaf_instances] {
  set cell [$instance cell]
  if {[$cell liberty_cell] eq "NULL" && ![regexp {^(TAPCELL|FILLER|DECAP)} [$cell name]]} {
    dict incr missing [$cell name]
  }
}
if {[dict size $missing]} {
  flat_fail "cells without a timing view: $missing"
}

# PARASITICS
# Each bank copy takes the bank's SPEF under its own instance path.
foreach spef [list $::env(MSQ_TOP_SPEF) $::env(MSQ_BANK_SPEF)] {
  if {![file readable $spef]} {
    flat_fail "no SPEF $spef"
  }
}
read_spef $::env(MSQ_TOP_SPEF)
foreach bank $banks {
  read_spef -path $bank $::env(MSQ_BANK_SPEF)
}

# MACRO DERATE
# The register file has only a typical view, so it takes 10% each way on top of the constraints' 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# CONSTRAINTS
# Port budgets count from the mean clock arrival of the registers, which the helper finds only once the tree is
# marked as built. Ideal clocks serve a top that has no tree yet, and the budgets then count from the edge.
if {![file readable $::env(MSQ_SDC)]} {
  flat_fail "no constraints $::env(MSQ_SDC)"
}
set ::clock_tree_built [expr {$::env(MSQ_CLOCKS) eq "propagated"}]

# CLOCK GATES IN SHIFT MODE
# The gates' SE pins are left unknown, and scan_en's case analysis still reaches every scan flop. With SE at 1 the
# kit's fall-only arc under "(ENA) + (!ENA * SE)" holds, OpenSTA then drops the gate's unconditional arc, and the
# gated registers get no rising edge. This comes before the constraints, which measure the mean clock arrival.
if {$::env(MSQ_MODE) eq "shift"} {
  set gates [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*" *]
  if {[llength $gates]} {
    set_logic_dc [get_pins -of_objects $gates -filter "lib_pin_name == SE"]
  }
}

source $::env(MSQ_SDC)
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
puts "clocks $::env(MSQ_CLOCKS)"

# A register that no clock reaches would be left out of every figure. The spare flops' clock pins are tied low by
# design (flow/common/spares.tcl): they alone are left out, each only if its name is a spare flop's and a tie cell
# drives its clock.
set clocked_pins [dict create]
foreach pin [all_registers -clock [all_clocks] -clock_pins] {
  dict set clocked_pins [get_full_name $pin] 1
}
set unclocked 0
set spare_clocks [dict create]
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  if {[dict exists $clocked_pins $name]} continue
  set tied 0
  if {[regexp {(^|/)spare_g[0-9]+_dff_[0-9]+/CLK$} $name]} {
    set others [$pin connected_pin_iterator]
    while {[$others has_next]} {
      set other [$others next]
      if {$other ne $pin && [$other is_leaf] && [$other is_driver]
          && [string match TIELO* [get_property [$other instance] ref_name]]} {
        set tied 1
      }
    }
    $others finish
  }
  if {$tied} {
    dict set spare_clocks $name 1
  } else {
    incr unclocked
  }
}
puts "spare flops with tied clocks, left out: [dict size $spare_clocks]"
if {$unclocked} {
  flat_fail "$unclocked register clock pins are reached by no clock"
}
set falling_only 0
foreach pin [all_registers -clock_pins] {
  if {[dict exists $spare_clocks [get_full_name $pin]]} continue
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e20} {
    incr falling_only
  }
}
if {$falling_only} {
  flat_fail "$falling_only register clock pins get no rising clock edge"
}

# ANNOTATION
# Every driver with a load must carry parasitics, or the flat figures leave its wire out. Unused inputs and the
# tree builder's dummy loads drive nothing and are passed.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [split [sta::redirect_string_end] \n]
if {![regexp {Found (\d+) unannotated drivers} [lindex $annotation 0] -> unannotated]} {
  flat_fail "unreadable parasitic annotation report: [lindex $annotation 0]"
}
set bare {}
foreach line [lrange $annotation 1 end] {
  set name [string trim $line]
  if {[string match "Found *" $name]} {
    break
  }
  if {$name eq ""} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {![llength $pin]} {
    set pin [sta::get_port_pin_error pin [get_ports -quiet $name]]
  }
  set pins [$pin connected_pin_iterator]
  while {[$pins has_next]} {
    set other [$pins next]
    if {$other ne $pin && [$other is_load] && ([$other is_leaf] || [$other is_top_level_port])} {
      lappend bare $name
      break
    }
  }
  $pins finish
}
if {![regexp {Found (\d+) partially unannotated drivers} [join $annotation] -> partial]} {
  flat_fail "unreadable parasitic annotation report"
}
puts "parasitics: [llength $bare] loaded drivers without, $partial partially annotated, [expr {$unannotated - [llength $bare]}] unloaded drivers without"
if {[llength $bare] || $partial} {
  puts "without parasitics: [lrange $bare 0 4]"
  flat_fail "[llength $bare] loaded drivers have no parasitics and $partial have only some"
}
