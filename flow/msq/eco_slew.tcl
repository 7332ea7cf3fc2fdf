# SLEW REPEATERS AFTER THE VT SWAPS
# A slew miss that a Vt swap cannot take, because the driver is already the strongest SLVT buffer, comes from a long
# wire (r19: net6121, from the ld_data[317] port buffer wire6122, a BUFx16f on SLVT, 147 um east to the four load
# beats' stored[61] flops, 328 ps at their D pins against 320). Each such net gets one repeater halfway between its
# driver and its loads, which is placed among the locked cells and routed with its two nets alone, globally and in
# detail, keeping every other wire.
#
# Status: make top-eco-slew runs it, and top-final does not yet. On r19's database the detailed route of the two nets
# (with a scan-enable net that lost its wires on DRT-1231) ended at 38 violations, shorts on M6 between the new wires
# and existing ones, and the stage stopped there (runs/msq r20).
#
# The ECO stage's own session is read up to its sign-off timing of the routed database (MSQ_ODB), whose slew misses
# are those that sign-off reports (up to five a mode and corner). A database without a slew miss is left as it is.
set ::env(MSQ_TIMING_ONLY) 1
rename exit msq_exit
proc exit {args} {
  return -code error -errorcode {MSQ ECO TIMED} timed
}
set failed [catch {source [file join [file dirname [file normalize [info script]]] eco.tcl]} message options]
rename exit {}
rename msq_exit exit
if {!$failed || [dict get $options -errorcode] ne {MSQ ECO TIMED}} {
  error "eco slew: the ECO stage's timing did not complete: $message"
}

set logged {}
foreach log [lsort [glob -nocomplain $::env(MSQ_ECO_DIR)/before_*_*.log]] {
  foreach {line pin} [regexp -all -inline -line {^eco before \S+ \S+ max_slew:\s+(\S+)\s.*\(VIOLATED\)$} [exec cat $log]] {
    dict set logged $pin 1
  }
}
# The nets of the logged pins, each with its driver and loads
set nets [dict create]
foreach pin [dict keys $logged] {
  set net [get_nets -of_objects [get_pins $pin]]
  dict set nets [get_full_name $net] 1
}
puts "eco slew: [dict size $logged] slew misses logged on [dict size $nets] nets"
if {![dict size $nets]} {
  puts "eco slew: nothing to mend, [minutes]"
  exit
}

source $::env(FASTROUTE_TCL)
global_route -start_incremental
# As in the ECO stage: a hold repair with a margin that nothing misses changes nothing, but it sets up the placer's
# grid that a new cell is snapped to.
source [file join $script_folder .. common hold_cells.tcl]
est::set_parasitics_src detailed_routing
repair_timing -hold -hold_margin -1000
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set buffer_cell BUFx6f_ASAP7_75t_SL
if {[[ord::get_db] findMaster $buffer_cell] eq "NULL"} {
  error "eco slew: the kit has no $buffer_cell"
}
set count 0
foreach name [dict keys $nets] {
  set net [$block findNet $name]
  set driver ""
  set loads {}
  set sx 0.0
  set sy 0.0
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] x y
    if {[$iterm isOutputSignal]} {
      set driver [list $x $y]
    } else {
      lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
    }
  }
  if {$driver eq "" || ![llength $loads] || [llength [$net getBTerms]]} {
    error "eco slew: net $name has no cell driver, no load or a port"
  }
  set x [expr {([lindex $driver 0] + $sx / [llength $loads]) / 2.0}]
  set y [expr {([lindex $driver 1] + $sy / [llength $loads]) / 2.0}]
  incr count
  set buffer_name "eco_slew_buf_$count"
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $buffer_cell] $buffer_name]
  set out [odb::dbNet_create $block "${buffer_name}_out"]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      $iterm disconnect
      $iterm connect $out
    }
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $out
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  puts [format "eco slew: %s drives %d loads of %s from (%.2f, %.2f) um" $buffer_name [llength $loads] $name \
    [ord::dbu_to_microns [expr {int($x)}]] [ord::dbu_to_microns [expr {int($y)}]]]
}

# Only the repeaters may move; the nets they touch lose their wires and are routed again.
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set rerouted {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    dict set rerouted [$net getName] 1
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
global_connect
global_route -end_incremental -allow_congestion -congestion_iterations 5
puts "eco slew: [llength $changed] repeaters, [dict size $rerouted] nets routed again: [dict keys $rerouted], [minutes]"

set drc $::env(REPORTS_DIR)/5_route_eco_slew_drc.rpt
set route_log $::env(LOG_DIR)/5_2_route_eco_slew_drt.log
# As in the ECO stage, the router can stop on a scan-enable pin without an access point (DRT-1231); that net loses
# its wires and the router starts again, three times at most.
set attempt 1
while {[catch {tee -file $route_log [list detailed_route -output_drc $drc \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]} message]} {
  set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [exec cat $route_log]]
  if {![llength $pins] || $attempt == 3} {
    error "eco slew: detailed routing failed: $message"
  }
  foreach {line pin} $pins {
    set slash [string last / $pin]
    set net [[[$block findInst [string range $pin 0 $slash-1]] findITerm [string range $pin $slash+1 end]] getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    puts "eco slew: [$net getName] at $pin loses its wires, [minutes]"
  }
  incr attempt
}
set counts [regexp -all -inline -line {Number of violations = (\d+)} [exec cat $route_log]]
if {![llength $counts]} {
  error "eco slew: $route_log gives no count of violations"
}
set left [lindex $counts end]
puts "eco slew: $left router violations left, [minutes]"
if {$left > 0} {
  error "eco slew: the detailed route left $left violations ($drc)"
}
if {![design_is_routed]} {
  error "eco slew: the design has unrouted nets"
}
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
puts "eco slew: routed, [minutes]"
signoff_timing after $::env(RESULTS_DIR)/5_2_route.odb
puts "eco: done, [minutes]"
