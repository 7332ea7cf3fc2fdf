# SPARE CELLS
# Groups of spare gates and a spare flop, for metal-only changes after tape-out. Sourced after global placement by
# each level's hook, which first sets ::msq_spare_areas: the areas that hold logic, each a dict with
#   name   the area's name in the log and the plan
#   cells  the area's placed logic cells (dbInst), whose spread the groups follow
#   group  the dbGroup of the area's fence region, or NULL
#   box    {xmin ymin xmax ymax} in DBU, the area that the groups must stay inside
#   keepout boxes {xmin ymin xmax ymax} in DBU that no group may overlap: macros with their halos, other fences
#
# Every group holds the cells of ::msq_spare_kinds, each spare with a tie cell of its own beside it: all inputs of a
# spare are on one short net from that tie cell (spare S, tie cell S_tie, net S_tie_net, a name that no instance has,
# so that SPEF's net:node names stay plain), so that a metal-only change cuts one net to free one spare and
# leaves the others tied. Outputs are left unconnected. Spare gates and their tie cells are dont_touch, so that
# repair neither removes nor resizes them; the spare flop is left free, since a dont_touch flop stops the clock tree
# builder, and its clock pin is tied, so it is not on the tree. The flop is the kit's plain DFFHQN: it is on no scan
# chain, because the chain scripts stitch every SDFH, and a stitched spare would have live scan and clock nets that a
# later change must cut before it can use the flop.
#
# The number of groups is MSQ_SPARE_SHARE of the level's logic cells at this stage, shared out between the areas in
# proportion to their cells. Within an area the groups follow the cells by k-means on a grid of bins weighted by the
# cells that they hold, and then a group is added at the farthest register until every register is within
# MSQ_SPARE_REACH um of a group's centre, which leaves the rest of the 20 um goal for legalization. Each group then
# moves to the logic cell nearest its centre, so that it stands on logic and not in a halo or a channel.
#
# The plan (group, name, master, centre) is written to spares.txt in the results for the spare check of the final database.

source [file join [file dirname [info script]] spare_kinds.tcl]

namespace eval msq_spares {
  variable bin_um 2.0

  proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
  }

  # Weighted bins {x y weight} of the cells' centres, sorted for a repeatable result
  proc bins {cells bin} {
    set counts [dict create]
    foreach inst $cells {
      lassign [centre $inst] x y
      dict incr counts "[expr {int(floor($x / $bin))}] [expr {int(floor($y / $bin))}]"
    }
    set result {}
    foreach key [lsort -dictionary [dict keys $counts]] {
      lassign $key i j
      lappend result [list [expr {($i + 0.5) * $bin}] [expr {($j + 0.5) * $bin}] [dict get $counts $key]]
    }
    return $result
  }

  proc nearest {centres x y} {
    set best -1
    set best_d2 Inf
    set index 0
    foreach c $centres {
      set d2 [expr {([lindex $c 0] - $x) ** 2 + ([lindex $c 1] - $y) ** 2}]
      if {$d2 < $best_d2} {
        set best_d2 $d2
        set best $index
      }
      incr index
    }
    return [list $best $best_d2]
  }

  # Lloyd's iterations on weighted bins
  proc lloyd {bins centres rounds} {
    for {set round 0} {$round < $rounds} {incr round} {
      set sx [lrepeat [llength $centres] 0.0]
      set sy [lrepeat [llength $centres] 0.0]
      set sw [lrepeat [llength $centres] 0.0]
      foreach b $bins {
        lassign $b x y w
        set k [lindex [nearest $centres $x $y] 0]
        lset sx $k [expr {[lindex $sx $k] + $w * $x}]
        lset sy $k [expr {[lindex $sy $k] + $w * $y}]
        lset sw $k [expr {[lindex $sw $k] + $w}]
      }
      set moved {}
      foreach c $centres x $sx y $sy w $sw {
        lappend moved [expr {$w > 0 ? [list [expr {$x / $w}] [expr {$y / $w}]] : $c}]
      }
      set centres $moved
    }
    return $centres
  }

  # Farthest-point seeding from the heaviest bin: repeatable, and it spreads the seeds over the whole area.
  proc seeds {bins count} {
    set heaviest [lindex [lsort -real -decreasing -index 2 $bins] 0]
    set centres [list [lrange $heaviest 0 1]]
    while {[llength $centres] < $count} {
      set far {}
      set far_score -1
      foreach b $bins {
        lassign $b x y w
        set score [expr {$w * [lindex [nearest $centres $x $y] 1]}]
        if {$score > $far_score} {
          set far_score $score
          set far [list $x $y]
        }
      }
      lappend centres $far
    }
    return $centres
  }

  proc is_register {inst} {
    return [regexp $::msq_spare_register_masters [[$inst getMaster] getName]]
  }

  # The register farthest from every centre, and its distance
  proc farthest_register {cells centres} {
    set worst {}
    set worst_d2 -1
    foreach inst $cells {
      if {![is_register $inst]} continue
      lassign [centre $inst] x y
      set d2 [lindex [nearest $centres $x $y] 1]
      if {$d2 > $worst_d2} {
        set worst_d2 $d2
        set worst [list $x $y]
      }
    }
    return [list $worst [expr {sqrt(max($worst_d2, 0))}]]
  }
}

proc msq_place_spares {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set tech_dbu [$block getDefUnits]
  set bin [expr {$msq_spares::bin_um * $tech_dbu}]
  set reach [expr {$::env(MSQ_SPARE_REACH) * $tech_dbu}]
  set share $::env(MSQ_SPARE_SHARE)
  set row [lindex [$block getRows] 0]
  set site_width [[$row getSite] getWidth]
  set row_height [[$row getSite] getHeight]
  set die_rows [$block getRows]

  # Masters
  set kinds {}
  foreach {kind master count} $::msq_spare_kinds {
    set m [$db findMaster $master]
    if {$m eq "NULL"} {
      error "spares: the kit has no $master"
    }
    lappend kinds $kind $m $count
  }
  set tie [$db findMaster $::msq_spare_tie]
  if {$tie eq "NULL"} {
    error "spares: the kit has no $::msq_spare_tie"
  }
  set tie_pin [lindex [lmap mt [$tie getMTerms] {expr {[$mt getIoType] eq "OUTPUT" ? [$mt getName] : [continue]}}] 0]
  set group_size 0
  foreach {kind m count} $kinds {
    incr group_size $count
  }

  # Groups for each area, in proportion to its cells
  set total 0
  foreach area $::msq_spare_areas {
    incr total [llength [dict get $area cells]]
  }
  if {$total == 0} {
    error "spares: the areas hold no logic cells"
  }
  set groups [expr {max(1, int(round($share * $total / $group_size)))}]
  set quotas {}
  set given 0
  set remainders {}
  set index 0
  foreach area $::msq_spare_areas {
    set exact [expr {double($groups) * [llength [dict get $area cells]] / $total}]
    lappend quotas [expr {int(floor($exact))}]
    lappend remainders [list $index [expr {$exact - floor($exact)}]]
    incr given [expr {int(floor($exact))}]
    incr index
  }
  foreach r [lsort -real -decreasing -index 1 $remainders] {
    if {$given >= $groups} break
    lset quotas [lindex $r 0] [expr {[lindex $quotas [lindex $r 0]] + 1}]
    incr given
  }

  set untouchable {}
  set plan [open $::env(RESULTS_DIR)/spares.txt w]
  puts $plan "# Spare cells planned after global placement: group area name master x_um y_um (the group's centre)"
  set number 0
  set created 0
  foreach area $::msq_spare_areas quota $quotas {
    set cells [dict get $area cells]
    set bins [msq_spares::bins $cells $bin]
    if {![llength $bins]} continue
    set quota [expr {max(1, $quota)}]
    set centres [msq_spares::lloyd $bins [msq_spares::seeds $bins [expr {min($quota, [llength $bins])}]] 30]
    set added 0
    while 1 {
      lassign [msq_spares::farthest_register $cells $centres] worst distance
      if {$worst eq {} || $distance <= $reach} break
      if {[incr added] > 50} {
        error "spares: [dict get $area name] still has a register [format %.1f [expr {$distance / $tech_dbu}]] um from a group"
      }
      # The added group stays at the register, since Lloyd's step would take it back toward the crowd.
      lappend centres $worst
    }
    puts [format "spares: area %s, %d cells, %d groups (%d by share, %d for reach), farthest register %.1f um" \
      [dict get $area name] [llength $cells] [llength $centres] $quota $added [expr {$distance / $tech_dbu}]]

    # Each group stands on the logic cell nearest its centre.
    lassign [dict get $area box] axmin aymin axmax aymax
    foreach c $centres {
      set best {}
      set best_d2 Inf
      foreach inst $cells {
        lassign [msq_spares::centre $inst] x y
        set d2 [expr {($x - [lindex $c 0]) ** 2 + ($y - [lindex $c 1]) ** 2}]
        if {$d2 < $best_d2} {
          set best_d2 $d2
          set best [list $x $y]
        }
      }
      incr number
      set gname [format "spare_g%02d" $number]
      # The group is laid out in four rows from its centre, each spare followed by its tie cell.
      set width 0
      foreach {kind m count} $kinds {
        set width [expr {$width + $count * ([$m getWidth] + [$tie getWidth])}]
      }
      set row_width [expr {$width / 4 + 4 * $site_width}]
      set x0 [expr {max($axmin, min($axmax - $row_width, int([lindex $best 0] - $row_width / 2)))}]
      set y0 [expr {max($aymin, min($aymax - 4 * $row_height, int([lindex $best 1] - 2 * $row_height)))}]
      set height [expr {4 * $row_height}]
      foreach k [dict get $area keepout] {
        lassign $k kxmin kymin kxmax kymax
        if {$x0 >= $kxmax || $x0 + $row_width <= $kxmin || $y0 >= $kymax || $y0 + $height <= $kymin} continue
        # The block leaves the keepout by the shortest way that stays in the area.
        set moves {}
        if {$kxmin - $row_width >= $axmin} { lappend moves [list [expr {$x0 - ($kxmin - $row_width)}] [expr {$kxmin - $row_width}] $y0] }
        if {$kxmax + $row_width <= $axmax} { lappend moves [list [expr {$kxmax - $x0}] $kxmax $y0] }
        if {$kymin - $height >= $aymin} { lappend moves [list [expr {$y0 - ($kymin - $height)}] $x0 [expr {$kymin - $height}]] }
        if {$kymax + $height <= $aymax} { lappend moves [list [expr {$kymax - $y0}] $x0 $kymax] }
        if {![llength $moves]} {
          error "spares: group $gname cannot leave the keepout $k"
        }
        lassign [lindex [lsort -integer -index 0 $moves] 0] shift x0 y0
      }
      set x0 [expr {($x0 + $site_width - 1) / $site_width * $site_width}]
      set y0 [expr {($y0 + $row_height - 1) / $row_height * $row_height}]
      set x $x0
      set y $y0
      foreach {kind m count} $kinds {
        for {set i 0} {$i < $count} {incr i} {
          set name "${gname}_${kind}_$i"
          set spare [odb::dbInst_create $block $m $name]
          set tie_inst [odb::dbInst_create $block $tie "${name}_tie"]
          set net [odb::dbNet_create $block "${name}_tie_net"]
          [$tie_inst findITerm $tie_pin] connect $net
          foreach iterm [$spare getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] in {POWER GROUND}} continue
            if {[$mterm getIoType] eq "INPUT"} {
              $iterm connect $net
            }
          }
          foreach inst [list $spare $tie_inst] {
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            set x [expr {$x + [[$inst getMaster] getWidth]}]
          }
          if {$x > $x0 + $row_width} {
            set x $x0
            set y [expr {$y + $row_height}]
          }
          if {$kind ne "dff"} {
            lappend untouchable $spare $tie_inst $net
          }
          set fence [dict get $area group]
          if {$fence ne "NULL"} {
            $fence addInst $spare
            $fence addInst $tie_inst
          }
          puts $plan [format "%s %s %s %s %.3f %.3f" $gname [dict get $area name] $name [$m getName] \
            [expr {[lindex $best 0] / $tech_dbu}] [expr {[lindex $best 1] / $tech_dbu}]]
          incr created
        }
      }
    }
  }
  close $plan
  # The supplies join before dont_touch is set, which global_connect would skip.
  global_connect
  foreach object $untouchable {
    $object setDoNotTouch 1
  }
  puts [format "spares: %d groups, %d spares and as many tie cells, %.2f%% of %d logic cells" \
    $number $created [expr {100.0 * $created / $total}] $total]
}

msq_place_spares
