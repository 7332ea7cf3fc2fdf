# Each flow check of the bank, run on a placed database broken in its own way, must stop with an error.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set checks $::env(MSQ_FLOW_CHECKS)

proc expect_failure {name script} {
  if {[catch {uplevel #0 [list source $script]} message]} {
    puts "caught $name: $message"
  } else {
    puts "missed $name"
  }
}

proc expect_success {name script} {
  if {[catch {uplevel #0 [list source $script]} message]} {
    puts "failed $name: $message"
  } else {
    puts "passed $name"
  }
}

# Overlapping macros
read_db $::env(MSQ_ODB)
set block [ord::get_db_block]
set macros [lsearch -all -inline -not [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : ""}}] {}]
[lindex $macros 1] setPlacementStatus PLACED
[lindex $macros 1] setLocation {*}[[lindex $macros 0] getLocation]
expect_failure macros $checks/check_macros.tcl

# A cell whose supply pin is on no net
[[lindex [lsearch -all -inline [lmap inst [$block getInsts] {expr {[string match SDFH* [[$inst getMaster] getName]] ? $inst : ""}}] ?*] 0] findITerm VDD] disconnect
expect_failure supplies $checks/check_supplies.tcl

# The spare flops' tied clock pins pass the constraint check, and a tied clock pin of any other flop does not.
read_sdc $::env(MSQ_SDC)
expect_success constraints_spares $checks/check_constraints.tcl
set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_R] tied_clock_tie]
set tied_net [odb::dbNet_create $block tied_clock]
[$tie findITerm L] connect $tied_net
set tied_flop [odb::dbInst_create $block [[ord::get_db] findMaster DFFHQNx1_ASAP7_75t_R] tied_clock_flop]
[$tied_flop findITerm CLK] connect $tied_net
[$tied_flop findITerm D] connect $tied_net
expect_failure constraints_unclocked $checks/check_constraints.tcl
odb::dbInst_destroy $tied_flop
odb::dbInst_destroy $tie
odb::dbNet_destroy $tied_net

# An output port with no output delay
set net [odb::dbNet_create $block spare_output]
odb::dbBTerm_create $net spare_output
[[lindex [lsearch -all -inline [lmap inst [$block getInsts] {expr {[string match SDFH* [[$inst getMaster] getName]] ? $inst : ""}}] ?*] 1] findITerm QN] disconnect
[[lindex [lsearch -all -inline [lmap inst [$block getInsts] {expr {[string match SDFH* [[$inst getMaster] getName]] ? $inst : ""}}] ?*] 1] findITerm QN] connect $net
[[$block findBTerm spare_output] getNet] setSigType SIGNAL
[$block findBTerm spare_output] setIoType OUTPUT
expect_failure constraints $checks/check_constraints.tcl

# The swap runs at the floorplan, before the spare cells exist. The spare flops (plain flops with their output
# unconnected, created after global placement) leave this placed database first, so that the swap sees what it sees
# in the flow.
foreach inst [$block getInsts] {
  if {[regexp {^spare_g[0-9]+_dff_[0-9]+$} [$inst getName]]} {
    odb::dbInst_destroy $inst
  }
}

# A flop with an asynchronous set and reset stays as it is, and a flop without a scan twin stops the swap
odb::dbInst_create $block [[ord::get_db] findMaster DFFASRHQNx1_ASAP7_75t_L] spare_reset_flop
expect_success scan_swap_kept $checks/scan_swap.tcl
odb::dbInst_create $block [[ord::get_db] findMaster DFFLQNx1_ASAP7_75t_L] spare_falling_flop
expect_failure scan_swap $checks/scan_swap.tcl

# A constraint naming a port that does not exist; the make target reads the warning from this log
set_input_delay 100 -clock clk [get_ports no_such_port]
