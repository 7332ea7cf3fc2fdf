# Two neighbouring array pins change places, and a third moves from M7 to M6 where it stands
read_db $::env(MSQ_ODB)
set block [ord::get_db_block]

set first [lindex [[$block findBTerm "arr_rd_acc\[0\]"] getBPins] 0]
set second [lindex [[$block findBTerm "arr_wb_row\[0\]"] getBPins] 0]
set first_box [lindex [$first getBoxes] 0]
set second_box [lindex [$second getBoxes] 0]
set first_place [list [$first_box getTechLayer] [$first_box xMin] [$first_box yMin] [$first_box xMax] [$first_box yMax]]
set second_place [list [$second_box getTechLayer] [$second_box xMin] [$second_box yMin] [$second_box xMax] [$second_box yMax]]
odb::dbBox_destroy $first_box
odb::dbBox_destroy $second_box
odb::dbBox_create $first {*}$second_place
odb::dbBox_create $second {*}$first_place

set bpin [lindex [[$block findBTerm "arr_rd_b\[100\]"] getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set place [list [[ord::get_db_tech] findLayer M6] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
odb::dbBox_destroy $box
odb::dbBox_create $bpin {*}$place

write_db $::env(MSQ_BAD_ODB)
