# ROUTER CAPACITY
# Reads FastRoute's blocked and total tracks on M5 to M8 in one gcell row
# across the middle of u_bank0 and in one across the spine, from a global
# route of a placed stage with every signal net but one left out. MSQ_TOP
# sets the top routing layer of the trial.
source $::env(SCRIPTS_DIR)/load.tcl
set stage [expr {[info exists ::env(MSQ_STAGE)] ? $::env(MSQ_STAGE) : "3_5_place_dp"}]
load_design $stage.odb 3_place.sdc
source $::env(FASTROUTE_TCL)
set top [expr {[info exists ::env(MSQ_TOP)] ? $::env(MSQ_TOP) : $::env(MAX_ROUTING_LAYER)}]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$top

set block [ord::get_db_block]
set kept [$block findNet {arr_rd_b[0]}]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || $net eq $kept} continue
  $net setSpecial
}
global_route -allow_congestion -congestion_iterations 0

set grid [$block getGCellGrid]
proc gcell_index {coords value} {
  set index 0
  foreach coord $coords {
    if {$coord > $value} {
      return [expr {$index - 1}]
    }
    incr index
  }
  return [expr {$index - 1}]
}
set bank [[$block findInst u_bank0] getBBox]
foreach {where y} [list "over u_bank0" [expr {([$bank yMin] + [$bank yMax]) / 2}] spine [expr {[$bank yMin] - 20000}]] {
  set row [gcell_index [$grid getGridY] $y]
  foreach name {M5 M6 M7 M8} {
    set layer [[ord::get_db_tech] findLayer $name]
    if {[$layer getRoutingLevel] > [[[ord::get_db_tech] findLayer $top] getRoutingLevel]} continue
    set cells {}
    for {set column 0} {$column < 60} {incr column} {
      lappend cells "[expr {int([$grid getUsage $layer $column $row])}]/[expr {int([$grid getCapacity $layer $column $row])}]"
    }
    puts "$where $name blocked/tracks, gcells 0 to 59: $cells"
  }
}
