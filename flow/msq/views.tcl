source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

# MSQ_VIEW leaves the clock ports undriven, so that write_timing_model does not count their driver into every arc.
set ::clock_tree_built 1
read_sdc $::env(MSQ_MODE_SDC)
read_spef $::env(RESULTS_DIR)/6_final.spef

# TIMING VIEW
# The make target loads one corner a session. With several loaded, every view would take the slow clock-to-output.
set corner $::env(CORNERS)
set mode $::env(MSQ_MODE)
write_timing_model -library_name msq_${mode}_$corner -cell_name msq $::env(MSQ_VIEWS)/msq_${mode}_$corner.lib
if {$corner eq "slow" && $mode eq "func"} {
  write_abstract_lef -bloat_occupied_layers $::env(MSQ_VIEWS)/msq.lef
  write_verilog $::env(MSQ_VIEWS)/msq.v
  file copy -force $::env(RESULTS_DIR)/6_final.gds $::env(MSQ_VIEWS)/msq.gds
  file copy -force $::env(RESULTS_DIR)/6_final.spef $::env(MSQ_VIEWS)/msq.spef
  foreach sdc_mode {func shift} {
    file copy -force $::env(MSQ_ROOT)/constraints/msq_$sdc_mode.sdc $::env(MSQ_VIEWS)/msq_$sdc_mode.sdc
  }
}
