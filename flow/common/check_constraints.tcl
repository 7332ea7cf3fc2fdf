# CONSTRAINT COVERAGE
# Every endpoint must be constrained. check_setup only prints what it finds, so its report is read back.
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
set report [string trim [sta::redirect_string_end]]
# The spare flops' clock pins are tied low by design (flow/common/spares.tcl; the spare check proves them tied), so
# they alone are taken out of the unclocked pins; any other unclocked pin still fails.
set kept {}
set header ""
set in_unclocked 0
set spare_pins 0
foreach line [split $report "\n"] {
  if {[regexp {^Warning: There (is|are) [0-9]+ unclocked register/latch pins?\.$} $line]} {
    set header $line
    set in_unclocked 1
    continue
  }
  if {$in_unclocked && [regexp {^\s+\S} $line]} {
    if {[regexp {^\s+spare_g[0-9]+_dff_[0-9]+/CLK$} $line]} {
      incr spare_pins
      continue
    }
    if {$header ne ""} {
      lappend kept $header
      set header ""
    }
    lappend kept $line
    continue
  }
  set in_unclocked 0
  set header ""
  lappend kept $line
}
if {$spare_pins} {
  puts "constraint check: $spare_pins spare flops' tied clock pins left out of the unclocked pins"
}
set report [string trim [join $kept "\n"]]
if {$report ne ""} {
  puts $report
  error "constraint check: check_setup is not clean"
}
puts "constraint check: every endpoint constrained"
