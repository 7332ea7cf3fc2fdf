# SPARE CHECK
# Checks the spare cells of a level's database (MSQ_ODB) against the plan that flow/common/spares.tcl wrote after
# global placement (MSQ_SPARE_PLAN):
#   removed     a planned spare or its tie cell is not in the database
#   resized     a planned spare or its tie cell has another master
#   unplanned   a cell named as a spare is not in the plan
#   untied      a spare's input is not on its own tie net: one tie cell's output and this spare's inputs, nothing else
#   connected   a spare's output has a net with anything else on it
#   touchable   a spare gate or its tie cell is not dont_touch
#   unplaced    a spare is not placed
#   share       the spares are more than 2% of the level's logic cells
#   reach       a register is farther than 20 um from the centre of the nearest group
# It prints the spares by kind, their share, the farthest tie cell, and the register farthest from a group with its
# place, then PASS, or a FAIL line for each fault, and exits non-zero on any fault. MSQ_SPARE_BREAK names a script
# that breaks the database in the session first, for the check's self-test. MSQ_SPARE_REPORT, if set, receives the
# printed report.

source [file join [file dirname [info script]] spare_kinds.tcl]

set reach_limit_um 20.0
set share_limit 0.02

read_db $::env(MSQ_ODB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
if {[info exists ::env(MSQ_SPARE_BREAK)] && $::env(MSQ_SPARE_BREAK) ne ""} {
  source $::env(MSQ_SPARE_BREAK)
}

set report {}
set faults {}
proc say {line} {
  global report
  lappend report $line
  puts $line
}
proc fault {rule message} {
  global faults
  lappend faults "FAIL $rule: $message"
}

# The plan
set planned [dict create]
set plan_groups [dict create]
set f [open $::env(MSQ_SPARE_PLAN)]
set number 0
while {[gets $f line] >= 0} {
  incr number
  if {[string match "#*" $line] || [string trim $line] eq ""} continue
  if {[llength $line] != 6 || ![string is double [lindex $line 4]] || ![string is double [lindex $line 5]]} {
    close $f
    error "spare check: line $number of the plan is not 'group area name master x y': $line"
  }
  lassign $line group area name master
  dict set planned $name [list $group $area $master]
  dict lappend plan_groups $group $name
}
close $f
if {![dict size $planned]} {
  error "spare check: the plan $::env(MSQ_SPARE_PLAN) lists no spare"
}

set kind_of [dict create]
foreach {kind master count} $::msq_spare_kinds {
  dict set kind_of $master $kind
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# Each planned spare and its tie cell
set by_kind [dict create]
set group_members [dict create]
set worst_tie 0.0
set worst_tie_name ""
dict for {name entry} $planned {
  lassign $entry group area master
  set spare [$block findInst $name]
  set tie [$block findInst "${name}_tie"]
  if {$spare eq "NULL"} {
    fault removed "$name ($master) of $group"
    continue
  }
  if {[[$spare getMaster] getName] ne $master} {
    fault resized "$name is [[$spare getMaster] getName], planned $master"
  }
  if {$tie eq "NULL"} {
    fault removed "${name}_tie, the tie cell of $name"
  } elseif {[[$tie getMaster] getName] ne $::msq_spare_tie} {
    fault resized "${name}_tie is [[$tie getMaster] getName], planned $::msq_spare_tie"
  }
  if {[$spare getPlacementStatus] ni {PLACED FIXED LOCKED FIRM}} {
    fault unplaced "$name is [$spare getPlacementStatus]"
  }
  set kind [expr {[dict exists $kind_of $master] ? [dict get $kind_of $master] : "other"}]
  dict incr by_kind $kind
  dict lappend group_members $group $spare
  if {$kind ne "dff"} {
    foreach object [list $spare $tie] {
      if {$object ne "NULL" && ![$object isDoNotTouch]} {
        fault touchable "[$object getName] is not dont_touch"
      }
    }
  }
  foreach iterm [$spare getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set pin "$name/[$mterm getName]"
    set net [$iterm getNet]
    if {[$mterm getIoType] eq "INPUT"} {
      if {$net eq "NULL"} {
        fault untied "$pin is on no net"
        continue
      }
      set others {}
      set driven 0
      foreach other [$net getITerms] {
        set inst [$other getInst]
        if {$inst eq $spare} continue
        if {$tie ne "NULL" && $inst eq $tie && [[$other getMTerm] getIoType] eq "OUTPUT"} {
          set driven 1
        } else {
          lappend others "[$inst getName]/[[$other getMTerm] getName]"
        }
      }
      foreach bterm [$net getBTerms] {
        lappend others "port [$bterm getName]"
      }
      if {!$driven} {
        fault untied "$pin is on [$net getName], not driven by ${name}_tie"
      } elseif {[llength $others]} {
        fault untied "$pin's tie net [$net getName] also reaches [lindex $others 0]"
      }
    } elseif {$net ne "NULL"} {
      set others {}
      foreach other [$net getITerms] {
        if {[$other getInst] ne $spare} {
          lappend others "[[$other getInst] getName]/[[$other getMTerm] getName]"
        }
      }
      foreach bterm [$net getBTerms] {
        lappend others "port [$bterm getName]"
      }
      if {[llength $others]} {
        fault connected "$pin drives [$net getName], which reaches [lindex $others 0]"
      }
    }
  }
  if {$tie ne "NULL"} {
    lassign [centre $spare] sx sy
    lassign [centre $tie] tx ty
    set d [expr {hypot($sx - $tx, $sy - $ty) / $dbu}]
    if {$d > $worst_tie} {
      set worst_tie $d
      set worst_tie_name "${name}_tie"
    }
  }
}

# Cells named as spares that the plan does not list, and the level's logic cells
set logic 0
set registers {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^spare_g[0-9]+_} $name]} {
    set base [regsub {_tie$} $name ""]
    if {![dict exists $planned $base]} {
      fault unplanned "$name ([[$inst getMaster] getName])"
    }
    continue
  }
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
  incr logic
  if {[regexp $::msq_spare_register_masters [$master getName]]} {
    lappend registers $inst
  }
}

set spares [expr {[dict size $planned]}]
set share [expr {double($spares) / $logic}]
say [format "spares: %d in %d groups, %.2f%% of %d logic cells (spares and tie cells excluded); %d tie cells" \
  $spares [dict size $plan_groups] [expr {100 * $share}] $logic $spares]
set kinds_line {}
foreach {kind master count} $::msq_spare_kinds {
  lappend kinds_line "$kind [expr {[dict exists $by_kind $kind] ? [dict get $by_kind $kind] : 0}]"
}
say "spares by kind (in the database): [join $kinds_line {, }]"
say [format "farthest tie cell from its spare: %.2f um (%s)" $worst_tie $worst_tie_name]
if {$share > $share_limit} {
  fault share [format "%.2f%% of the logic cells, over %.0f%%" [expr {100 * $share}] [expr {100 * $share_limit}]]
}

# Distance from every register to the nearest group's centre
set centres {}
dict for {group members} $group_members {
  set sx 0.0
  set sy 0.0
  foreach inst $members {
    lassign [centre $inst] x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  lappend centres [list $group [expr {$sx / [llength $members]}] [expr {$sy / [llength $members]}]]
}
if {![llength $registers]} {
  error "spare check: the level has no register"
}
set worst -1.0
set worst_register ""
set far 0
foreach inst $registers {
  lassign [centre $inst] x y
  set best Inf
  set best_group ""
  foreach c $centres {
    set d [expr {hypot([lindex $c 1] - $x, [lindex $c 2] - $y)}]
    if {$d < $best} {
      set best $d
      set best_group [lindex $c 0]
    }
  }
  set best [expr {$best / $dbu}]
  if {$best > $reach_limit_um} {
    incr far
  }
  if {$best > $worst} {
    set worst $best
    set worst_register [list [$inst getName] [expr {$x / $dbu}] [expr {$y / $dbu}] $best_group]
  }
}
lassign $worst_register rname rx ry rgroup
say [format "registers: %d; farthest from a group: %s at (%.2f, %.2f) um, %.2f um from %s; %d farther than %.0f um" \
  [llength $registers] $rname $rx $ry $worst $rgroup $far $reach_limit_um]
if {$far} {
  fault reach [format "%d registers farther than %.0f um from a group, the farthest %s at %.2f um" \
    $far $reach_limit_um $rname $worst]
}

foreach line $faults {
  say $line
}
if {![llength $faults]} {
  say "PASS spare check: $spares spares in [dict size $plan_groups] groups, all tied, unloaded and as planned"
}
if {[info exists ::env(MSQ_SPARE_REPORT)] && $::env(MSQ_SPARE_REPORT) ne ""} {
  set out [open $::env(MSQ_SPARE_REPORT) w]
  puts $out [join $report "\n"]
  close $out
}
if {[llength $faults]} {
  exit 1
}
