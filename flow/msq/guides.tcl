# Writes the global route's guides of a stage, one box a line, for the guide map.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(MSQ_STAGE).odb $::env(MSQ_STAGE).sdc
set block [ord::get_db_block]
set stream [open $::env(MSQ_GUIDES) w]
puts $stream "die [[$block getDieArea] xMax] [[$block getDieArea] yMax]"
foreach name {u_bank0 u_bank4} {
  set box [[$block findInst $name] getBBox]
  puts $stream "$name [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    puts $stream "[[$guide getLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
}
close $stream
