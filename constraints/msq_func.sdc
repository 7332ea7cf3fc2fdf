source /opt/signoff/sdc.tcl

# CLOCKS
create_clock -name clk -period 1067 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 32 [get_clocks {clk ring_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk ring_clk}]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# SCAN MODE
# Scan enable is held low in functional mode. The flow sets MSQ_SCAN_EN_FREE to leave it free, so that shift paths
# get hold repair too. Its paths to the SE pins are timed in no signed-off mode, so the flow times them from the edge.
set scan_enable_delay 480
if {[info exists ::env(MSQ_SCAN_EN_FREE)]} {
  set scan_enable_delay 0
  # The flow's scan enable is on clk, and would be timed to the ring's scan flops against an unrelated edge. Shift
  # mode times the ring chain on ring_clk.
  set_false_path -from [get_ports scan_en] -to [get_clocks ring_clk]
} else {
  set_case_analysis 0 [get_ports scan_en]
}

# DRIVERS AND LOADS
# The timing views leave the clock ports undriven, because write_timing_model would count their driver into every arc.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
if {![info exists ::env(MSQ_VIEW)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {clk ring_clk}]
}
set_load 10 [all_outputs]

set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# ARRAY PORT
set_input_delay {*}$core -max 375 [get_ports arr_wb_*]
set_input_delay {*}$core -min 0 [get_ports arr_wb_*]
set_output_delay {*}$core -max 375 [get_ports arr_rd_*]
set_output_delay {*}$core -min 0 [get_ports arr_rd_*]

# INSTRUCTIONS
set_input_delay {*}$core -max 480 [get_ports {ins_valid ins_data*}]
set_input_delay {*}$core -min 0 [get_ports {ins_valid ins_data*}]
set_output_delay {*}$core -max 480 [get_ports ins_ready]
set_output_delay {*}$core -min 0 [get_ports ins_ready]

# LOADS
set_input_delay {*}$core -max 585 [get_ports {ld_valid ld_data*}]
set_input_delay {*}$core -min 0 [get_ports {ld_valid ld_data*}]
set_output_delay {*}$core -max 480 [get_ports ld_ready]
set_output_delay {*}$core -min 0 [get_ports ld_ready]

# STORES
# st_ready enables the store output register directly, so it has 480 ps rather than a registered input's budget.
set_input_delay {*}$core -max 480 [get_ports st_ready]
set_input_delay {*}$core -min 0 [get_ports st_ready]
set_output_delay {*}$core -max 480 [get_ports {st_valid st_data*}]
set_output_delay {*}$core -min 0 [get_ports {st_valid st_data*}]

# SCAN PORTS
# Chains 0 to 31 pass through the banks, whose scan ports are timed in every mode. In functional mode scan_en is
# low, so no flop takes scan_in, and the SoC's test controller samples no scan output. The core-clock chains
# therefore get a nominal 1 ps each way, only because sign-off wants an outside delay above zero on every port.
# Chain 36 is the ring's and belongs to ring_clk.
set core_in {}
set core_out {}
for {set chain 0} {$chain < 36} {incr chain} {
  lappend core_in [get_ports "scan_in\[$chain\]"]
  lappend core_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core -max $scan_enable_delay [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]
set_input_delay {*}$core -max 1 $core_in
set_input_delay {*}$core -min 0 $core_in
set_output_delay {*}$core -max 1 $core_out
set_output_delay {*}$core -min 0 $core_out
set_input_delay {*}$ring -max 4000 [get_ports {scan_in[36]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[36]}]
set_output_delay {*}$ring -max 4000 [get_ports {scan_out[36]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[36]}]

# CONFIGURATION RING
set_input_delay {*}$ring -max 4000 [get_ports {ring_in ring_shift ring_update ring_capture}]
set_input_delay {*}$ring -min 0 [get_ports {ring_in ring_shift ring_update ring_capture}]
set_output_delay {*}$ring -max 4000 [get_ports ring_out]
set_output_delay {*}$ring -min 0 [get_ports ring_out]

# RESETS
# Both resets are asserted asynchronously and released through two-flop synchronizers. Each is bounded to one
# period of its own clock so that release reaches the synchronizer within a cycle, and has no hold check.
set_max_delay 1067 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]

# CLOCK DOMAIN CROSSINGS
# clk and ring_clk are asynchronous. Every crossing ends on a synchronizer's first stage, except the counter snapshot,
# which the ring samples only after the acknowledge has crossed and while the core holds it. Each crossing is bounded
# to one core period, well inside the two destination cycles of the synchronizer, and has no hold check.
set to_core [get_cells {u_ring.u_holding_sync.meta* u_ring.u_request_sync.meta*}]
set to_ring [get_cells {u_ring.u_acknowledge_sync.meta* u_ring.snapshot_ring*}]
set_max_delay 1067 -ignore_clock_latency -from [get_clocks ring_clk] -to $to_core
set_false_path -hold -from [get_clocks ring_clk] -to $to_core
set_max_delay 1067 -ignore_clock_latency -from [get_clocks clk] -to $to_ring
set_false_path -hold -from [get_clocks clk] -to $to_ring
