# EDGE STRIPS OVER THE BANKS
# The bank's abstract blocks M1 to M6 up to 0.3 um short of its outer edge. The router jogged the array pins'
# wires through that strip at the die edge, against the blockage, and most of its last violations stood
# there. Each bank's outer strip is closed on M1 to M6, so that the pins are reached on M7 alone.
set block [ord::get_db_block]
set die [$block getDieArea]
set strip [ord::microns_to_dbu 0.5]
set strips 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "msq_bank"} continue
  set box [$inst getBBox]
  if {[$box yMax] == [$die yMax]} {
    set area [list [$box xMin] [expr {[$box yMax] - $strip}] [$box xMax] [$box yMax]]
  } elseif {[$box yMin] == [$die yMin]} {
    set area [list [$box xMin] [$box yMin] [$box xMax] [expr {[$box yMin] + $strip}]]
  } else {
    error "edge strips: [$inst getName] is on neither the north nor the south edge"
  }
  foreach layer {M1 M2 M3 M4 M5 M6} {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] {*}$area
  }
  incr strips
}
puts "edge strips closed on M1 to M6 over $strips banks"
