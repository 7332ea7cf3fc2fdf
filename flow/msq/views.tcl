source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set results $::env(MSQ_RESULTS)
set views $::env(MSQ_VIEWS)
set corner $::env(CORNERS)
set mode $::env(MSQ_MODE)
set name msq_${mode}_$corner
read_db $results/6_final.odb
read_spef $results/6_final.spef

# CONSTRAINTS
# The signed-off modes hold scan enable by case analysis, so the flow's free enable is dropped. MSQ_VIEW leaves the
# clock ports undriven, so that write_timing_model does not count their driver into every arc.
unset -nocomplain ::env(MSQ_SCAN_EN_FREE)
set ::clock_tree_built 1

# OpenSTA passes no rising edge through a clock gate whose SE is held at 1. With SE left unknown in shift mode, the
# gated registers keep their clock, as in the flat timing.
if {$mode eq "shift"} {
  set_logic_dc [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ ICG*" *] -filter "lib_pin_name == SE"]
}
read_sdc $::env(MSQ_MODE_SDC)

# TIMING MODEL
# One corner a session. With several loaded, every view would take the slow clock-to-output.
write_timing_model -library_name $name -cell_name msq $views/$name.lib

# PORT SLACKS
# The worst slack of each port group under the signed-off form of the constraints, for the Liberty check to hold the
# resolved constraints to. A search frees the path ends of the one before, so each is read before the next.
set record [open $::env(MSQ_VIEWS_RECORD)/$name.slack w]
foreach group {arr ins ld st ring scan} {
  set inputs {}
  foreach port [get_ports -quiet ${group}_* -filter "direction == input"] {
    if {[get_full_name $port] ni {clk ring_clk}} {
      lappend inputs $port
    }
  }
  set outputs [get_ports -quiet ${group}_* -filter "direction == output"]
  foreach {check side} {setup max hold min} {
    set worst ""
    foreach {option ports} [list -from $inputs -to $outputs] {
      if {![llength $ports]} continue
      foreach path_end [find_timing_paths $option $ports -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
        set slack [sta::time_sta_ui [$path_end slack]]
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
      }
    }
    puts $record "$group $check [expr {$worst eq "" ? "none" : [format %.2f $worst]}]"
  }
}
close $record

# CONSTRAINTS WITH EVERY FIGURE RESOLVED
# Port delays count from a register near the mean clock arrival (-reference_pin). The hand-off constraints give each
# as a number from the clock edge at the port instead: OpenSTA takes the late arrival of the reference register for
# -max delays and the early one for -min, and adds it to input delays and subtracts it from output delays. The clock
# gates' set_logic_dc is a workaround for OpenSTA and stays out.
set written $views/$name.sdc.part
write_sdc -no_timestamp $written
set in [open $written]
set lines [split [string trimright [read $in] \n] \n]
close $in
set out [open $views/$name.sdc w]
set process [dict get {slow SS typ TT fast FF} $corner]
if {[catch {exec git -C $::env(MSQ_ROOT) rev-parse --short=12 HEAD} commit]} {
  set commit "unknown, outside a git checkout"
} elseif {[exec git -C $::env(MSQ_ROOT) status --porcelain -- flow/msq/views.tcl constraints/msq_$mode.sdc] ne ""} {
  append commit " with local changes"
}
set writer "Written by flow/msq/views.tcl (commit $commit) from [file normalize $results/6_final.odb],\
  mode $mode, corner $corner ($process)"
puts $out "# $writer"
puts $out "set_units -time ps -capacitance fF"
foreach line $lines {
  if {[string match "#*" $line] || [string match "set_logic_dc *" $line]} continue
  if {![regexp {^(set_(input|output)_delay) (\S+) (.*) -reference_pin \[get_pins \{([^\}]+)\}\] (.*)$} $line \
          -> command direction value options reference rest]} {
    if {[string match "*-reference_pin*" $line]} {
      error "a port delay in a form this script does not resolve: $line"
    }
    puts $out $line
    continue
  }
  set sides {}
  foreach side {max min} {
    if {[string match "* -$side *" " $options "]} {
      lappend sides $side
    }
  }
  if {![llength $sides]} {
    set sides {max min}
  }
  regsub -all { -(max|min)} $options {} options
  foreach side $sides {
    set arrival [get_property [get_pins $reference] arrival_${side}_rise]
    set delay [expr {$direction eq "input" ? $value + $arrival : $value - $arrival}]
    puts $out "$command [format %.4f $delay] $options -$side $rest"
  }
}
close $out
file delete $written

# OUTPUT ARCS AT THE BUDGET LOAD
# write_timing_model times each output with its load set aside and adds the load through the driver's table only, so
# the wire from the port buffer to the pin, with the load at its end, is missing. It also gives each output a single
# arc, at the latest arrival. Each clock-to-output table is therefore shifted to the arrival timed here at the
# constraints' load, without derates like the rest of the model: the latest in the slow and typical views, for setup,
# and the earliest in the fast view, for hold.
set loads {}
set in [open $views/$name.sdc]
foreach line [split [read $in] \n] {
  if {[regexp {^set_load -pin_load (\S+) \[get_ports \{([^\}]+)\}\]$} $line -> load port]} {
    dict set loads $port $load
  }
}
close $in
unset_timing_derate
set side [expr {$corner eq "fast" ? "min" : "max"}]

set in [open $views/$name.lib]
set lines [split [string trimright [read $in] \n] \n]
close $in
set out [open $views/$name.lib.part w]
set arc ""
set table ""
set shifted 0
foreach line $lines {
  if {[regexp {^(\s*comment\s*:\s*)"";$} $line -> head]} {
    set line "$head\"$writer\";"
  }
  regexp {^\s*pin\("([^"]+)"\)} $line -> pin
  regexp {^\s*timing_type : (\w+);} $line -> arc
  if {[regexp {^\s*(\w+)\(\w*\) \{$} $line -> table]} {
    set index {}
  }
  if {[regexp {^\s*index_1\("([^"]+)"\);} $line -> index]} {
    set index [split [string map {" " ""} $index] ,]
  }
  if {$arc eq "rising_edge" && $table in {cell_rise cell_fall}
      && [regexp {^(\s*values\(")([^"]+)("\);)$} $line -> head values tail]} {
    set edge [string range $table 5 end]
    set terminal [sta::get_port_pin_error pin [get_ports $pin]]
    set target [get_property $terminal arrival_${side}_$edge]
    if {![dict exists $loads $pin] || ![string is double -strict $target] || abs($target) > 1e20} {
      error "$pin has no load in the constraints or no $side $edge arrival, so its $table table cannot be set"
    }
    set values [split [string map {" " ""} $values] ,]
    set model [lindex $values 0]
    if {[llength $index] > 1} {
      set load [dict get $loads $pin]
      set right 1
      while {$right < [llength $index] - 1 && [lindex $index $right] < $load} {
        incr right
      }
      set left [expr {$right - 1}]
      set share [expr {($load - [lindex $index $left]) / ([lindex $index $right] - [lindex $index $left])}]
      set model [expr {[lindex $values $left] + $share * ([lindex $values $right] - [lindex $values $left])}]
    }
    set moved {}
    foreach value $values {
      lappend moved [format %.5f [expr {$value + $target - $model}]]
    }
    set line "$head[join $moved ,]$tail"
    incr shifted
  }
  puts $out $line
}
close $out
file rename -force $views/$name.lib.part $views/$name.lib
puts "views: $shifted clock-to-output tables set to the $side arrival at the constraints' load"

# SHARED VIEWS
# Written once, with the slow functional view.
if {$corner eq "slow" && $mode eq "func"} {
  write_abstract_lef -bloat_occupied_layers $views/msq.lef
  write_verilog -remove_cells [find_physical_only_masters] $views/msq.v
  file copy -force $results/6_final.gds $views/msq.gds
  file copy -force $results/6_final.spef $views/msq.spef
  file copy -force $::env(BANK_RESULTS)/6_final.v $views/msq_bank.v
  file copy -force $::env(BANK_RESULTS)/6_final.spef $views/msq_bank.spef
}
