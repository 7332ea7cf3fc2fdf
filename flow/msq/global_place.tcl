# The north and south pins go back to the die edge.
global msq_moved_pins
foreach moved $msq_moved_pins {
  lassign $moved bpin box layer place
  odb::dbBox_destroy $box
  odb::dbBox_create $bpin $layer {*}$place
}
puts "pins back at the die edge: [llength $msq_moved_pins]"

source $::env(MSQ_FLOW)/scan_stitch.tcl

# Spare cells: the top's logic is the spine between the bank rows, in three areas: west of the front-end fence, the
# fence, whose groups join its region, and east of it. The banks with their halos and the fence are kept out.
proc msq_top_spare_areas {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set region [$block findRegion msq_front_end]
  if {$region eq "NULL"} {
    error "spares: the top has no front-end fence"
  }
  set fence_box [lindex [$region getBoundaries] 0]
  set fence [list [$fence_box xMin] [$fence_box yMin] [$fence_box xMax] [$fence_box yMax]]
  set fence_group [$block findGroup msq_front_end]
  set halo_x [ord::microns_to_dbu [lindex $::env(MSQ_SPARE_HALO) 0]]
  set halo_y [ord::microns_to_dbu [lindex $::env(MSQ_SPARE_HALO) 1]]
  set banks {}
  set spine_bottom [$core yMin]
  set spine_top [$core yMax]
  set middle [expr {([$core yMin] + [$core yMax]) / 2}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} continue
    set box [$inst getBBox]
    lappend banks [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
      [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
    if {[$box yMax] < $middle} {
      set spine_bottom [expr {max($spine_bottom, [$box yMax] + $halo_y)}]
    } else {
      set spine_top [expr {min($spine_top, [$box yMin] - $halo_y)}]
    }
  }
  if {[llength $banks] != 8} {
    error "spares: the top has [llength $banks] banks, not 8"
  }
  set west {}
  set inside {}
  set east {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    if {[$inst getGroup] ne "NULL" && [[$inst getGroup] getName] eq "msq_front_end"} {
      lappend inside $inst
    } elseif {[lindex [$inst getLocation] 0] < [lindex $fence 0]} {
      lappend west $inst
    } else {
      lappend east $inst
    }
  }
  return [list \
    [dict create name spine_west cells $west group NULL keepout [concat $banks [list $fence]] \
      box [list [$core xMin] $spine_bottom [lindex $fence 0] $spine_top]] \
    [dict create name front_end cells $inside group $fence_group keepout $banks box $fence] \
    [dict create name spine_east cells $east group NULL keepout [concat $banks [list $fence]] \
      box [list [lindex $fence 2] $spine_bottom [$core xMax] $spine_top]]]
}
set ::msq_spare_areas [msq_top_spare_areas]
source $::env(MSQ_ROOT)/flow/common/spares.tcl

source $::env(MSQ_ROOT)/flow/common/check_constraints.tcl
