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

# REPAIR
# Only new and resized cells may move. Their nets lose their wires and are routed again, globally and in detail,
# in five passes of the router at most.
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
if {[llength $changed]} {
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_eco_drc.rpt -output_maze $::env(RESULTS_DIR)/maze_eco.log \
    -droute_end_iter 5 -verbose 1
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
