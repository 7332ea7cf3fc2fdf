# The ECO stage's own session is read up to its sign-off timing of the routed database named by MSQ_ODB, where
# a timing run ends, and the Vt swaps then take the place of its repair.
set ::env(MSQ_TIMING_ONLY) 1
rename exit msq_exit
proc exit {args} {
  return -code error -errorcode {MSQ ECO TIMED} timed
}
set failed [catch {source [file join [file dirname [file normalize [info script]]] eco.tcl]} message options]
rename exit {}
rename msq_exit exit
if {!$failed || [dict get $options -errorcode] ne {MSQ ECO TIMED}} {
  error "eco vt: the ECO stage's timing did not complete: $message"
}

# VT SWAP
# The setup and slew misses left after the reroute are taken by moving cells to SLVT. Every flavour of an ASAP7 cell has
# the same outline and pins, so the wiring stays and only the GDS is written again. Swaps on a path that then misses
# hold at FF are undone.
proc slvt_twin {inst} {
  set name [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_(R|L)$} $name {_ASAP7_75t_SL} twin] || [string match *xp* $twin]} {
    return ""
  }
  return [expr {[[ord::get_db] findMaster $twin] eq "NULL" ? "" : $twin}]
}
proc path_instances {ends} {
  set found {}
  foreach end $ends {
    foreach point [get_property $end points] {
      set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects [get_property $point pin]]]]
      if {$inst ne "NULL"} {
        dict set found [$inst getName] $inst
      }
    }
  }
  return [dict values $found]
}
# This session reads slew differently from sign-off on a few long nets (r19: _43359_/Y at 351 ps in the sign-off
# sessions above and within the 320 ps limit here), so the slew misses that those sessions logged (up to five a mode
# and corner) are taken in the first round too.
set logged {}
foreach log [lsort [glob -nocomplain $::env(MSQ_ECO_DIR)/before_*_*.log]] {
  foreach {line pin} [regexp -all -inline -line {^eco before \S+ \S+ max_slew:\s+(\S+)\s.*\(VIOLATED\)$} [exec cat $log]] {
    dict set logged $pin 1
  }
}
puts "eco vt: [dict size $logged] slew misses logged by the sign-off sessions"
set swapped {}
for {set round 1} {$round <= 4} {incr round} {
  set targets [path_instances [find_timing_paths -path_delay max -scenes slow -group_path_count 1000 \
    -endpoint_path_count 5 -slack_max 2]]
  sta::redirect_string_begin
  report_check_types -max_slew -violators -max_count 100000 -no_line_splits
  set text [sta::redirect_string_end]
  if {$round == 1} {
    foreach pin [dict keys $logged] {
      append text "\n$pin logged (VIOLATED)"
    }
  }
  foreach {line pin} [regexp -all -inline -line {^(\S+)\s.*\(VIOLATED\)$} $text] {
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction == output"] {
      lappend targets [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $driver]]]
    }
  }
  set count 0
  foreach inst $targets {
    set twin [slvt_twin $inst]
    if {$twin eq "" || [dict exists $swapped [$inst getName]]} continue
    dict set swapped [$inst getName] [[$inst getMaster] getName]
    replace_cell [$inst getName] $twin
    incr count
  }
  puts "eco vt round $round: $count cells to SLVT"
  if {!$count} break
}
for {set round 1} {$round <= 4} {incr round} {
  set undone 0
  foreach inst [path_instances [find_timing_paths -path_delay min -scenes fast -group_path_count 1000 \
    -endpoint_path_count 5 -slack_max 0]] {
    if {![dict exists $swapped [$inst getName]]} continue
    replace_cell [$inst getName] [dict get $swapped [$inst getName]]
    dict unset swapped [$inst getName]
    incr undone
  }
  puts "eco vt hold round $round: $undone swaps undone"
  if {!$undone} break
}

# HOLD MISSES LEFT BY THE REROUTE
# The ECO stage repairs hold with a 5 ps margin on estimated wires, then routes every net again, and the routed wires
# can take more than that margin from a path (r19: +5.0 ps repaired, -2.7 ps after the reroute, on arr_wb_row[506] at
# FF). Cells on a path that misses hold at FF move to the next slower Vt (SLVT to LVT, LVT to RVT), which keeps the
# wiring as the setup swaps do. Registers, clock gates, cells that drive a clock and cells just moved to SLVT for setup
# are left alone. A swap on a path that then misses setup at SS is undone.
proc slower_twin {inst} {
  set name [[$inst getMaster] getName]
  if {[string match *xp* $name] || [regexp {^(SDF|DFF|DHL|DLL|ICG)} $name]} {
    return ""
  }
  if {![regsub {_ASAP7_75t_SL$} $name {_ASAP7_75t_L} twin] && ![regsub {_ASAP7_75t_L$} $name {_ASAP7_75t_R} twin]} {
    return ""
  }
  return [expr {[[ord::get_db] findMaster $twin] eq "NULL" ? "" : $twin}]
}
proc drives_clock {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}
set slowed {}
for {set round 1} {$round <= 4} {incr round} {
  set ends [find_timing_paths -path_delay min -scenes fast -group_path_count 1000 -endpoint_path_count 1 -slack_max 0]
  if {![llength $ends]} break
  set count 0
  foreach inst [path_instances $ends] {
    if {[drives_clock $inst] || [dict exists $swapped [$inst getName]]} continue
    set twin [slower_twin $inst]
    if {$twin eq ""} continue
    if {![dict exists $slowed [$inst getName]]} {
      dict set slowed [$inst getName] [[$inst getMaster] getName]
    }
    replace_cell [$inst getName] $twin
    incr count
  }
  set undone 0
  foreach inst [path_instances [find_timing_paths -path_delay max -scenes slow -group_path_count 1000 \
    -endpoint_path_count 5 -slack_max 0]] {
    if {![dict exists $slowed [$inst getName]]} continue
    replace_cell [$inst getName] [dict get $slowed [$inst getName]]
    dict unset slowed [$inst getName]
    incr undone
  }
  puts "eco vt slower round $round: [llength $ends] hold misses at FF, $count cells one Vt slower, $undone undone for setup"
  if {!$count || $count == $undone} break
}
puts "eco vt: [dict size $slowed] cells on a slower Vt for hold"
repair_figures swapped
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
puts "eco vt: [dict size $swapped] cells on SLVT, [minutes]"
signoff_timing after $::env(RESULTS_DIR)/5_2_route.odb
puts "eco: done, [minutes]"
