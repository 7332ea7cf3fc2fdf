# One array pin moved from the north edge to the south edge, in the same column, and another moved half an M7 track
# east along the north edge
read_db $::env(MSQ_ODB)
set block [ord::get_db_block]
set die [$block getDieArea]

set bpin [lindex [[$block findBTerm "arr_wb_row\[700\]"] getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set place [list [$box getTechLayer] [$box xMin] [$die yMin] [$box xMax] [expr {[$die yMin] + [$box getDY]}]]
odb::dbBox_destroy $box
odb::dbBox_create $bpin {*}$place

set bpin [lindex [[$block findBTerm "arr_rd_b\[200\]"] getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set shift [expr {[[[ord::get_db_tech] findLayer M7] getPitch] / 2}]
set place [list [$box getTechLayer] [expr {[$box xMin] + $shift}] [$box yMin] [expr {[$box xMax] + $shift}] [$box yMax]]
odb::dbBox_destroy $box
odb::dbBox_create $bpin {*}$place

write_db $::env(MSQ_BAD_ODB)
