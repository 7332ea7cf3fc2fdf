# EARLY BANK VIEWS
# Writes the bank's abstract and one corner's timing view from its placed
# database, or from its tree when it has one, so that the top can run before
# the bank is routed. Only the clock
# is constrained: a driving cell on the clock port would count the unbuilt
# tree's slew into every arc. One corner a session, since with several loaded
# every view gets the slow corner's clock-to-output.
set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(MSQ_CORNER)
foreach vt {L R SL} {
  foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}VT_${corner}_nldm_*.lib*] {
    read_liberty $lib
  }
}
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib
read_db $::env(MSQ_BANK_ODB)
source $platform/setRC.tcl

create_clock -name clk -period 1067 [get_ports clk]
if {[llength [get_cells -quiet clkbuf_*]]} {
  set_propagated_clock [all_clocks]
}
estimate_parasitics -placement
write_timing_model -library_name msq_bank_$::env(MSQ_ROLE) $::env(MSQ_VIEWS)/msq_bank_$::env(MSQ_ROLE).lib
write_abstract_lef -bloat_occupied_layers $::env(MSQ_VIEWS)/msq_bank.lef
