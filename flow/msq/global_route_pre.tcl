# GLOBAL ROUTER
# FastRoute takes M7 over a bank as blocked, since the bank's abstract blocks
# M6 under it and M7 is the top routing layer, and it skips the supply via
# stacks in the spine. CUGR reads both as they are, so it routes the top.
# Only M2 and M3, which take the pin access, keep a reserve.
set_global_routing_layer_adjustment M2-M3 0.10
set_global_routing_layer_adjustment M4-M7 0.0

# BANK EDGE STRIPS
# The bank's abstract blocks M1 to M6 only up to 0.3 um short of its outer
# edge. The global router took that strip as spare horizontal capacity and
# sent the array pins' wires along the die edge to their M7 pins, where the
# detailed router could not fit their via stacks. The strip is closed on M1
# to M6 here, before the global route, so that both routers see it and a pin
# on the edge is reached on its own M7 track.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set strips 0
set north_strips 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] ne "msq_bank"} continue
  set inner_lo [$master getHeight]
  set inner_hi 0
  set left [$master getWidth]
  set right 0
  foreach box [$master getObstructions] {
    if {[[$box getTechLayer] getName] ne "M6"} continue
    set inner_lo [expr {min($inner_lo, [$box yMin])}]
    set inner_hi [expr {max($inner_hi, [$box yMax])}]
    set left [expr {min($left, [$box xMin])}]
    set right [expr {max($right, [$box xMax])}]
  }
  if {$right <= $left} {
    error "bank edge strips: the master [$master getName] has no M6 obstruction"
  }
  set bank [$inst getBBox]
  set height [$master getHeight]
  set width [$master getWidth]
  switch [$inst getOrient] {
    R0   { set lo [expr {[$bank yMin] + $inner_lo}]; set hi [expr {[$bank yMin] + $inner_hi}] }
    MY   { set lo [expr {[$bank yMin] + $inner_lo}]; set hi [expr {[$bank yMin] + $inner_hi}] }
    MX   { set lo [expr {[$bank yMax] - $inner_hi}]; set hi [expr {[$bank yMax] - $inner_lo}] }
    R180 { set lo [expr {[$bank yMax] - $inner_hi}]; set hi [expr {[$bank yMax] - $inner_lo}] }
    default { error "bank edge strips: [$inst getName] has orientation [$inst getOrient]" }
  }
  if {[$inst getOrient] in {MY R180}} {
    set x_lo [expr {[$bank xMin] + $width - $right}]
    set x_hi [expr {[$bank xMin] + $width - $left}]
  } else {
    set x_lo [expr {[$bank xMin] + $left}]
    set x_hi [expr {[$bank xMin] + $right}]
  }
  if {[$bank yMax] == [$die yMax]} {
    set area [list $x_lo $hi $x_hi [$bank yMax]]
  } elseif {[$bank yMin] == [$die yMin]} {
    set area [list $x_lo [$bank yMin] $x_hi $lo]
  } else {
    error "bank edge strips: [$inst getName] is on neither the north nor the south edge"
  }
  if {[lindex $area 3] <= [lindex $area 1]} continue
  foreach layer {M1 M2 M3 M4 M5 M6} {
    set obstruction [odb::dbObstruction_create $block [$tech findLayer $layer] {*}$area]
  }
  puts "bank edge strip over [$inst getName]: [lmap coord $area {ord::dbu_to_microns $coord}]"
  incr strips
  if {[$bank yMax] == [$die yMax]} {
    incr north_strips
  }
}
if {$north_strips != 4} {
  error "bank edge strips: $north_strips strips closed on the north edge, where its four banks need one each"
}

# CUGR SIGNAL LAYERS
# This build's CUGR takes the signal layer range one level high. Given M2 to
# M7 it puts no signal wire on M2, and every short connection in the spine
# climbs to M3 and M4 instead. So its route is given M1 to M7, which it routes
# on M2 to M7, and the block's own range, which the later stages read, is put
# back at once. A build without the fault would route on M1 here, and the
# stage stops on the first such wire.
rename global_route msq_global_route
proc global_route {args} {
  if {"-use_cugr" ni $args} {
    return [msq_global_route {*}$args]
  }
  set_routing_layers -signal M1-$::env(MAX_ROUTING_LAYER)
  set failed [catch {msq_global_route {*}$args} result options]
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  if {$failed} {
    return -options $options $result
  }
  foreach net [[ord::get_db_block] getNets] {
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      if {[[$guide getLayer] getName] eq "M1" && max([$box dx], [$box dy]) > 1.5 * min([$box dx], [$box dy])} {
        error "global route: [$net getName] has a wire on M1"
      }
    }
  }
  return $result
}
