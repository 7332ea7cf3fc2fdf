source [file join [file dirname [info script]] ../common/scan_stitch.tcl]

# Spare cells: the bank's logic is its core outside the register-file macros and their halos.
proc msq_bank_spare_areas {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set halo_x [ord::microns_to_dbu [lindex $::env(MSQ_SPARE_HALO) 0]]
  set halo_y [ord::microns_to_dbu [lindex $::env(MSQ_SPARE_HALO) 1]]
  set keepout {}
  set cells {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "BLOCK"} {
      set box [$inst getBBox]
      lappend keepout [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
        [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
    } elseif {[$master getType] eq "CORE" && ![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend cells $inst
    }
  }
  if {[llength $keepout] != 2} {
    error "spares: the bank has [llength $keepout] macros, not its two register files"
  }
  return [list [dict create name bank cells $cells group NULL keepout $keepout \
    box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]]]
}
set ::msq_spare_areas [msq_bank_spare_areas]
source [file join [file dirname [info script]] ../common/spares.tcl]

# Port buffers and scan buffers join the supplies
global_connect
source [file join [file dirname [info script]] ../common/check_supplies.tcl]

source [file join [file dirname [info script]] ../common/check_constraints.tcl]
