source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_drt.odb 5_1_grt.sdc
set block [ord::get_db_block]

# TIMING ON EXTRACTED PARASITICS
# The port budgets count from the registers' mean clock arrival, as after the tree.
set ::clock_tree_built 1
read_sdc $::env(MSQ_FLOW_SDC)
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $::env(RCX_RULES)
puts "eco before:"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# EDGE STRIPS OVER THE BANKS
# The routing stage closed each bank's outer strip on M1 to M6. Nets that the router's report still shows in
# violation there lose their wires, so that they reach their pins on M7.
set die [$block getDieArea]
set strip [ord::microns_to_dbu 0.5]
set strips {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "msq_bank"} continue
  set box [$inst getBBox]
  if {[$box yMax] == [$die yMax]} {
    lappend strips [list [$box xMin] [expr {[$box yMax] - $strip}] [$box xMax] [$box yMax]]
  } elseif {[$box yMin] == [$die yMin]} {
    lappend strips [list [$box xMin] [$box yMin] [$box xMax] [expr {[$box yMin] + $strip}]]
  }
}
set stream [open $::env(REPORTS_DIR)/5_route_drc.rpt]
set report [read $stream]
close $stream
set dbu [$block getDbUnitsPerMicron]
set edge_nets {}
foreach violation [lrange [split [string map {"violation type:" \x01} $report] \x01] 1 end] {
  if {![regexp {bbox = \(([0-9.]+), ([0-9.]+)\) - \(([0-9.]+), ([0-9.]+)\)} $violation -> x0 y0 x1 y1]} {
    error "eco: unparsed violation in the router's report: $violation"
  }
  set y [expr {round(($y0 + $y1) / 2 * $dbu)}]
  set x [expr {round(($x0 + $x1) / 2 * $dbu)}]
  set inside 0
  foreach box $strips {
    if {$x >= [lindex $box 0] && $x <= [lindex $box 2] && $y >= [lindex $box 1] && $y <= [lindex $box 3]} {
      set inside 1
    }
  }
  if {!$inside} continue
  foreach {-> name} [regexp -all -inline {net:(\S+)} $violation] {
    dict set edge_nets $name 1
  }
}
set cleared 0
foreach name [dict keys $edge_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
}
puts "eco: $cleared nets in violation in the edge strips lose their wires"

# REPAIR
# Only new and resized cells may move. Their nets lose their wires and are routed again, globally and in detail.
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
source $::env(FASTROUTE_TCL)
global_route -start_incremental
source $::env(MSQ_ROOT)/flow/common/hold_cells.tcl
repair_timing -setup -hold -setup_margin 0 -hold_margin 5 -repair_tns 100 -verbose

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
set rerouted 0
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr rerouted
    }
  }
}
global_connect
global_route -end_incremental
puts "eco: [llength $changed] new or resized cells, $rerouted nets routed again"

# A round with nothing to mend keeps the router's own wiring.
if {[llength $changed] || $cleared} {
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_eco_drc.rpt -output_maze $::env(RESULTS_DIR)/maze_eco.log \
    -droute_end_iter 20 -verbose 1
}
if {![design_is_routed]} {
  error "eco: the design has unrouted nets"
}

extract_parasitics -ext_model_file $::env(RCX_RULES)
puts "eco after:"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
