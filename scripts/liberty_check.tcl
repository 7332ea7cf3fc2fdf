sta::set_thread_count 1

# DESIGN
# The kit's tables have timing groups on output pins, which OpenSTA skips with a warning each.
suppress_msg 1212
foreach library $::env(MSQ_LIBS) {
  read_liberty $library
}
read_verilog $::env(MSQ_NETLIST)
link_design msq
read_spef $::env(MSQ_SPEF)

# CONSTRAINTS
# The hand-off constraints are read as the chip will read them. Every line between the markers must be clean.
if {$::env(MSQ_MODE) eq "shift"} {
  set_logic_dc [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ ICG*" *] -filter "lib_pin_name == SE"]
}
puts "CONSTRAINTS BEGIN $::env(MSQ_SDC)"
read_sdc $::env(MSQ_SDC)
puts "CONSTRAINTS END"

# PORT GROUPS
set groups {arr ins ld st ring scan}
foreach group $groups {
  set inputs($group) {}
  foreach port [get_ports -quiet ${group}_* -filter "direction == input"] {
    if {[get_full_name $port] ni {clk ring_clk}} {
      lappend inputs($group) $port
    }
  }
  set outputs($group) [get_ports -quiet ${group}_* -filter "direction == output"]
}

# SLACKS WITH OCV
# The worst slack of each group with the constraints' own derates, to hold against the slacks that the views session
# found with the reference-pin form. A search frees the path ends of the one before, so each is read before the next.
foreach group $groups {
  foreach {check side} {setup max hold min} {
    set worst ""
    foreach {option ports} [list -from $inputs($group) -to $outputs($group)] {
      if {![llength $ports]} continue
      foreach path_end [find_timing_paths $option $ports -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
        set slack [sta::time_sta_ui [$path_end slack]]
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
      }
    }
    puts "SLACK $group $check [expr {$worst eq "" ? "none" : [format %.2f $worst]}]"
  }
}

# PATHS WITHOUT OCV
# write_timing_model sets the derates aside, so the paths that the model is held to are timed without them. For
# each group, check and direction, the worst path is found first. Its port is then timed again from (or to) each
# edge over all its paths, as the model's arcs are, and each edge is reported with its arrival, clock delay at the
# capturing register and check margin (ps).
unset_timing_derate
proc worst_end {options side} {
  set worst ""
  foreach path_end [find_timing_paths {*}$options -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
    set slack [$path_end slack]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack [[[$path_end path] start_path] pin] [$path_end pin] [get_name [$path_end target_clk]] \
        [sta::time_sta_ui [$path_end data_arrival_time]] [sta::time_sta_ui [$path_end target_clk_delay]] \
        [sta::time_sta_ui [$path_end margin]]]
    }
  }
  return $worst
}

foreach group $groups {
  foreach {check side} {setup max hold min} {
    foreach direction {input output} {
      set ports [expr {$direction eq "input" ? $inputs($group) : $outputs($group)}]
      if {![llength $ports]} continue
      set worst [worst_end [list [expr {$direction eq "input" ? "-from" : "-to"}] $ports] $side]
      if {$worst eq ""} {
        puts "PATH $group $direction $check none"
        continue
      }
      lassign $worst slack start end
      set port [expr {$direction eq "input" ? $start : $end}]
      foreach edge {rise fall} {
        set timed [worst_end [list [expr {$direction eq "input" ? "-${edge}_from" : "-${edge}_to"}] $port] $side]
        if {$timed eq ""} {
          puts "PATH $group $direction $check [get_full_name $port] $edge none"
          continue
        }
        lassign $timed slack start end clock arrival clock_delay margin
        set other [expr {$direction eq "input" ? $end : $start}]
        puts [format "PATH %s %s %s %s %s %s %.3f %.3f %.3f %s" $group $direction $check [get_full_name $port] $edge \
          $clock $arrival $clock_delay $margin [get_full_name $other]]
      }
    }
  }
}
puts "PATHS END"
