set block [ord::get_db_block]

# TRUNK BUFFER
# The tree's root stands in the spine, 58 um below the pin. A buffer in the
# trunk rows of the centre channel drives it, halfway down.
set port_net [[$block findBTerm clk] getNet]
set trunk_row ""
foreach row [$block getRows] {
  if {[string match trunk_* [$row getName]]} {
    set trunk_row $row
    break
  }
}
if {$trunk_row eq ""} {
  error "clock trunk: no trunk row in the centre channel"
}
set master [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) 0]]
set buffer [odb::dbInst_create $block $master clkbuf_trunk]
set trunk_net [odb::dbNet_create $block clknet_trunk]
$trunk_net setSigType CLOCK
foreach iterm [$port_net getITerms] {
  $iterm disconnect
  $iterm connect $trunk_net
}
[$buffer findITerm A] connect $port_net
[$buffer findITerm Y] connect $trunk_net
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set box [$trunk_row getBBox]
set site_width [[$trunk_row getSite] getWidth]
set x [expr {(([$pin_box xMin] - [$master getWidth] / 2 - [$box xMin]) / $site_width) * $site_width + [$box xMin]}]
$buffer setOrient [$trunk_row getOrient]
$buffer setLocation $x [$box yMin]
$buffer setPlacementStatus FIRM
puts [format "clock trunk: %s at (%.3f, %.3f) drives %d pins" [$buffer getName] \
  [ord::dbu_to_microns $x] [ord::dbu_to_microns [$box yMin]] [expr {[llength [$trunk_net getITerms]] - 1}]]

global_connect
estimate_parasitics -placement

# PORT BUDGETS AFTER THE TREE
# The input and output delays now count from the registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(MSQ_FLOW_SDC)

# REPAIR
source $::env(MSQ_ROOT)/flow/common/hold_cells.tcl
repair_timing_helper
detailed_placement
check_placement -verbose

# New buffers join the supplies
global_connect
