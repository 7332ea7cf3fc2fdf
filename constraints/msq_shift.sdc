source /opt/signoff/sdc.tcl

# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 32 [get_clocks {clk ring_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk ring_clk}]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# SCAN MODE
# Scan enable is held high in shift mode, so every scan flop takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# DRIVERS AND LOADS
# The timing views leave the clock ports undriven, because write_timing_model would count their driver into every arc.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
if {![info exists ::env(MSQ_VIEW)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {clk ring_clk}]
}
set_load 10 [all_outputs]

set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# SCAN PORTS
# Chains 0 to 35 shift on clk. Chain 36 is the ring's and shifts on ring_clk.
set core_in {}
set core_out {}
for {set chain 0} {$chain < 36} {incr chain} {
  lappend core_in [get_ports "scan_in\[$chain\]"]
  lappend core_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core -max 4000 $core_in
set_input_delay {*}$core -min 0 $core_in
set_output_delay {*}$core -max 4000 $core_out
set_output_delay {*}$core -min 0 $core_out
set_input_delay {*}$ring -max 4000 [get_ports {scan_in[36]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[36]}]
set_output_delay {*}$ring -max 4000 [get_ports {scan_out[36]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[36]}]

# FUNCTIONAL PORTS
# Shift mode gives every other core-clock port the scan ports' budget.
set functional_in [get_ports {arr_wb_* ins_valid ins_data* ld_valid ld_data* st_ready}]
set functional_out [get_ports {arr_rd_* ins_ready ld_ready st_valid st_data*}]
set_input_delay {*}$core -max 4000 $functional_in
set_input_delay {*}$core -min 0 $functional_in
set_output_delay {*}$core -max 4000 $functional_out
set_output_delay {*}$core -min 0 $functional_out

# CONFIGURATION RING
set_input_delay {*}$ring -max 4000 [get_ports {ring_in ring_shift ring_update ring_capture}]
set_input_delay {*}$ring -min 0 [get_ports {ring_in ring_shift ring_update ring_capture}]
set_output_delay {*}$ring -max 4000 [get_ports ring_out]
set_output_delay {*}$ring -min 0 [get_ports ring_out]

# RESETS
# Both resets are asserted asynchronously and released through two-flop synchronizers. Each is bounded to one
# period of its own clock so that release reaches the synchronizer within a cycle, and has no hold check.
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]

# CLOCK DOMAIN CROSSINGS
# clk and ring_clk stay asynchronous in shift mode. Every crossing ends on a synchronizer's first stage, except the
# counter snapshot, which the ring samples only after the acknowledge has crossed and while the core holds it. Each
# crossing is bounded to one shift period and has no hold check.
set to_core [get_cells {u_ring.u_holding_sync.meta* u_ring.u_request_sync.meta*}]
set to_ring [get_cells {u_ring.u_acknowledge_sync.meta* u_ring.snapshot_ring*}]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks ring_clk] -to $to_core
set_false_path -hold -from [get_clocks ring_clk] -to $to_core
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -to $to_ring
set_false_path -hold -from [get_clocks clk] -to $to_ring
