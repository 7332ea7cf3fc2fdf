# Deliberately bad top floorplan, made from a good placed database: every rule is broken once.
read_db $::env(MSQ_ODB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
set um [$block getDbUnitsPerMicron]

# Outline stretched east past 2:1
set outline [odb::Rect]
$outline init [$die xMin] [$die yMin] [expr {[$die xMax] + 20 * $um}] [$die yMax]
$block setDieArea $outline

# A south bank upright, so its pins face the south edge
set bank [$block findInst u_bank5]
set corner [$bank getLocation]
$bank setPlacementStatus PLACED
$bank setOrient R0
$bank setLocation {*}$corner
$bank setPlacementStatus FIRM

# Column 2 moved east, so the channel west of it passes 12 um
foreach name {u_bank2 u_bank6} {
  set bank [$block findInst $name]
  lassign [$bank getLocation] x y
  $bank setPlacementStatus PLACED
  $bank setLocation [expr {$x + 2 * $um}] $y
  $bank setPlacementStatus FIRM
}

# The port buffer of a lane pin in the channel beside its bank
set buffer [[lindex [[[$block findBTerm "arr_rd_acc\[300\]"] getNet] getITerms] 0] getInst]
set channel [[[$block findInst u_bank1] getBBox] xMax]
$buffer setLocation [expr {$channel + 2 * $um}] [expr {[$die yMax] - 20 * $um}]

proc pin_shape {name} {
  set bpin [lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0]
  return [list $bpin [lindex [$bpin getBoxes] 0]]
}

# A load pin on the south edge
lassign [pin_shape "ld_data\[5\]"] bpin box
set layer [$box getTechLayer]
odb::dbBox_destroy $box
odb::dbBox_create $bpin [$tech findLayer M7] [expr {100 * $um}] [$die yMin] [expr {100 * $um + 32}] [expr {[$die yMin] + 400}]

# A store pin on M5
lassign [pin_shape "st_data\[3\]"] bpin box
set place [list [$box xMin] [$box yMin] [expr {[$box xMin] + 24}] [$box yMax]]
odb::dbBox_destroy $box
odb::dbBox_create $bpin [$tech findLayer M5] {*}$place

# The core reset a micron west of the centre channel, still within the span of its group
lassign [pin_shape rst_n] bpin box
set layer [$box getTechLayer]
set place [list [expr {$channel - 1 * $um - [$box getDX]}] [$box yMin] [expr {$channel - 1 * $um}] [$box yMax]]
odb::dbBox_destroy $box
odb::dbBox_create $bpin $layer {*}$place

# Lane 0 of slot 0 swapped with a lane of column 1
foreach bit {0 200} {
  lassign [pin_shape "arr_rd_acc\[$bit\]"] lane_pin($bit) box
  set lane_place($bit) [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  odb::dbBox_destroy $box
}
odb::dbBox_create $lane_pin(0) {*}$lane_place(200)
odb::dbBox_create $lane_pin(200) {*}$lane_place(0)

# Ground brought out without its M9 pins
foreach bpin [[$block findBTerm VSS] getBPins] {
  foreach box [$bpin getBoxes] {
    if {[[$box getTechLayer] getName] eq "M9"} {
      odb::dbBPin_destroy $bpin
      break
    }
  }
}

# A front-end cell dropped from the fence
set group [$block findGroup msq_front_end]
$group removeInst [lindex [$group getInsts] 0]

# Every spine cell east of the fence mirrored to the west, which then holds both halves
set fence [lindex [[$block findRegion msq_front_end] getBoundaries] 0]
set axis [expr {[[[$block findInst u_bank0] getBBox] xMin] + [[[$block findInst u_bank3] getBBox] xMax]}]
set spine_lo [[[$block findInst u_bank4] getBBox] yMax]
set spine_hi [[[$block findInst u_bank0] getBBox] yMin]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "PLACED" || [$inst getGroup] ne "NULL"} continue
  set box [$inst getBBox]
  if {[$box xMin] < [$fence xMax] || [$box yMin] < $spine_lo || [$box yMax] > $spine_hi} continue
  $inst setLocation [expr {$axis - [$box xMax]}] [$box yMin]
}

write_db $::env(MSQ_BAD_ODB)
