# FLOORPLAN TARGETS OF THE TOP
# Holds a floorplanned or placed top to its floorplan: outline, bank rows and
# orientations, channels and spine, pin edges, layers and columns, the core
# reset pin, routing layers, the front-end fence and the cell density of the
# spine. Prints one line a rule and exits non-zero on any failure.
source $::env(MSQ_FLOW)/fenced_instances.tcl
read_db $::env(MSQ_ODB)
set block [ord::get_db_block]
set die [$block getDieArea]
set failures 0

proc verdict {rule faults {detail ""}} {
  upvar failures failures
  if {[llength $faults]} {
    incr failures
    puts "FAIL $rule: [llength $faults] faults, first: [lrange $faults 0 4] $detail"
    if {[info exists ::env(MSQ_CHECK_VERBOSE)]} { puts [join $faults \n] }
  } else {
    puts "pass $rule $detail"
  }
}

proc microns {value} {
  return [ord::dbu_to_microns $value]
}

proc pin_box {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    return {}
  }
  set boxes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend boxes $box
    }
  }
  return $boxes
}

proc edge_of {box} {
  set die [[ord::get_db_block] getDieArea]
  if {[$box yMax] == [$die yMax]} { return north }
  if {[$box yMin] == [$die yMin]} { return south }
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box xMax] == [$die xMax]} { return east }
  return inside
}

# OUTLINE
# A 2:1 rectangle, long side north, within 0.5%.
set width [microns [$die dx]]
set height [microns [$die dy]]
set faults {}
if {abs($width / $height - 2.0) > 0.01} {
  lappend faults [format "aspect %.3f" [expr {$width / $height}]]
}
verdict outline $faults [format "(%.2f x %.2f um)" $width $height]

# BANK ROWS AND ORIENTATION
# u_bank0 to u_bank3 upright against the north edge, u_bank4 to u_bank7
# mirrored (MX) against the south edge, column c holding u_bank(c) and
# u_bank(c+4), columns in index order from west to east.
set faults {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "msq_bank"} {
    if {[regexp {^u_bank([0-7])$} [$inst getName] -> index]} {
      set bank($index) $inst
    } else {
      lappend faults "unexpected bank [$inst getName]"
    }
  }
}
set banks_found 1
for {set index 0} {$index < 8} {incr index} {
  if {![info exists bank($index)]} {
    lappend faults "no u_bank$index"
    set banks_found 0
  }
}
if {$banks_found} {
  for {set index 0} {$index < 8} {incr index} {
    set box [$bank($index) getBBox]
    set orient [$bank($index) getOrient]
    if {$index < 4} {
      if {$orient ne "R0"} { lappend faults "u_bank$index is $orient" }
      if {[$box yMax] != [$die yMax]} { lappend faults "u_bank$index is off the north edge" }
    } else {
      if {$orient ne "MX"} { lappend faults "u_bank$index is $orient" }
      if {[$box yMin] != [$die yMin]} { lappend faults "u_bank$index is off the south edge" }
      if {[$box xMin] != [[$bank([expr {$index - 4}]) getBBox] xMin]} {
        lappend faults "u_bank$index is out of its column"
      }
    }
    if {[$bank($index) getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "u_bank$index is not fixed"
    }
  }
  for {set column 1} {$column < 4} {incr column} {
    if {[[$bank($column) getBBox] xMin] <= [[$bank([expr {$column - 1}]) getBBox] xMax]} {
      lappend faults "column $column is not east of column [expr {$column - 1}]"
    }
  }
}
verdict bank_orientation $faults

# CHANNELS AND SPINE
# Channels between bank columns of at most 12 um, columns flush with the
# west and east edges, and a spine of at least 59 um between the rows. No
# cell on the net of a north or south pin above a bank stands in a channel
# beside a bank row, since that pin's wire would have to cross the bank
# sideways.
set faults {}
if {$banks_found} {
  set channels {}
  for {set column 1} {$column < 4} {incr column} {
    set gap [microns [expr {[[$bank($column) getBBox] xMin] - [[$bank([expr {$column - 1}]) getBBox] xMax]}]]
    lappend channels [format %.3f $gap]
    if {$gap > 12.0} {
      lappend faults [format "channel %d of %.3f um" $column $gap]
    }
  }
  if {[[$bank(0) getBBox] xMin] != [$die xMin] || [[$bank(3) getBBox] xMax] != [$die xMax]} {
    lappend faults "bank columns do not reach the west and east edges"
  }
  set spine [microns [expr {[[$bank(0) getBBox] yMin] - [[$bank(4) getBBox] yMax]}]]
  if {$spine < 59.0} {
    lappend faults [format "spine of %.2f um" $spine]
  }
  set spine_lo [[$bank(4) getBBox] yMax]
  set spine_hi [[$bank(0) getBBox] yMin]
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$net getSigType] in {POWER GROUND}} continue
    set box [lindex [pin_box [$bterm getName]] 0]
    if {$box eq "" || ([$box yMax] != [$die yMax] && [$box yMin] != [$die yMin])} continue
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
      set cell [$inst getBBox]
      set x [expr {([$cell xMin] + [$cell xMax]) / 2}]
      set y [expr {([$cell yMin] + [$cell yMax]) / 2}]
      if {$y > $spine_lo && $y < $spine_hi} continue
      set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
      for {set column 1} {$column < 4} {incr column} {
        set channel_lo [[$bank([expr {$column - 1}]) getBBox] xMax]
        set channel_hi [[$bank($column) getBBox] xMin]
        if {$x > $channel_lo && $x < $channel_hi && ($pin_x < $channel_lo || $pin_x > $channel_hi)} {
          lappend faults "[$inst getName] on [$bterm getName] in channel $column"
        }
      }
    }
  }
  verdict channels $faults "(channels $channels um, spine [format %.2f $spine] um)"
} else {
  verdict channels {"banks not found"}
}

# PIN EDGES, LAYERS AND COLUMNS
# Each port name pattern with its edge, its layers and the span that holds it.
set rules {}
if {$banks_found} {
  set centre_lo [[$bank(1) getBBox] xMax]
  set centre_hi [[$bank(2) getBBox] xMin]
  set spine_lo [[$bank(4) getBBox] yMax]
  set spine_hi [[$bank(0) getBBox] yMin]
  # The centre group may spill past the channel by up to its own width.
  set spill [expr {$centre_hi - $centre_lo}]
  set centre [list [expr {$centre_lo - $spill}] [expr {$centre_hi + $spill}]]
  for {set column 0} {$column < 4} {incr column} {
    set span($column) [list [[$bank($column) getBBox] xMin] [[$bank($column) getBBox] xMax]]
  }
}

set faults_side {}
set faults_layer {}
set faults_column {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  set boxes [pin_box $name]
  if {![llength $boxes]} {
    lappend faults_side "$name unplaced"
    continue
  }
  set box [lindex $boxes 0]
  set layer [[$box getTechLayer] getName]
  set edge [edge_of $box]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  regexp {^(\w+)(?:\[(\d+)\])?$} $name -> base bit

  set want_edge ""
  set want_layers {}
  set want_span {}
  switch -glob $base {
    clk {
      set want_edge north
      set want_layers M7
      if {$banks_found} {
        set middle [expr {([$die xMin] + [$die xMax]) / 2}]
        set want_span [list [expr {$middle - [ord::microns_to_dbu 1.0]}] [expr {$middle + [ord::microns_to_dbu 1.0]}]]
      }
    }
    arr_rd_acc - arr_wb_row - arr_rd_b {
      set want_edge north
      set want_layers M7
      if {$banks_found} {
        set want_span $span([expr {($bit % 512) / 128}])
      }
    }
    arr_* {
      set want_edge north
      set want_layers M7
      if {$banks_found} { set want_span $centre }
    }
    st_data {
      set want_edge south
      set want_layers M7
      if {$banks_found} { set want_span $span([expr {$bit / 128}]) }
    }
    st_* {
      set want_edge south
      set want_layers M7
    }
    ring_* - scan_* - rst_n {
      set want_edge south
      set want_layers M7
      if {$banks_found} { set want_span $centre }
    }
    ins_* - ld_* {
      set want_edge west
      set want_layers {M4 M6}
    }
    default {
      lappend faults_side "$name has no rule"
      continue
    }
  }

  if {$edge ne $want_edge} {
    lappend faults_side "$name on $edge"
  }
  if {$layer ni $want_layers} {
    lappend faults_layer "$name on $layer"
  }
  if {[llength $want_span] && ($x < [lindex $want_span 0] || $x > [lindex $want_span 1])} {
    lappend faults_column [format "%s at x %.2f" $name [microns $x]]
  }
  if {$want_edge eq "west" && $banks_found && ($y < $spine_lo || $y > $spine_hi)} {
    lappend faults_column [format "%s at y %.2f, off the spine" $name [microns $y]]
  }
}
verdict pin_sides $faults_side
verdict pin_layers $faults_layer
verdict pin_columns $faults_column

# CORE RESET PIN
# rst_n on M7 at the south edge, its whole shape between columns 1 and 2.
# The ring and scan group around it may spill past the channel, rst_n may not.
set faults {}
set box [lindex [pin_box rst_n] 0]
if {$box eq ""} {
  lappend faults "rst_n unplaced"
} else {
  if {[edge_of $box] ne "south"} {
    lappend faults "rst_n on [edge_of $box]"
  }
  if {[[$box getTechLayer] getName] ne "M7"} {
    lappend faults "rst_n on [[$box getTechLayer] getName]"
  }
  if {!$banks_found} {
    lappend faults "banks not found"
  } elseif {[$box xMin] < $centre_lo || [$box xMax] > $centre_hi} {
    lappend faults [format "rst_n at x %.3f to %.3f, channel %.3f to %.3f" \
      [microns [$box xMin]] [microns [$box xMax]] [microns $centre_lo] [microns $centre_hi]]
  }
}
verdict reset_pin $faults

# ROUTING LAYERS
# Signals on M2 to M7 in the flow, supply straps on M7 to M9, and each
# supply net brought out on M9.
set faults {}
if {$::env(MIN_ROUTING_LAYER) ne "M2" || $::env(MAX_ROUTING_LAYER) ne "M7"} {
  lappend faults "flow routes $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER)"
}
set supply_layers {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        dict set supply_layers [[$box getTechLayer] getName] 1
      }
    }
  }
  set pin_layers {}
  foreach bterm [$net getBTerms] {
    foreach box [pin_box [$bterm getName]] {
      dict set pin_layers [[$box getTechLayer] getName] 1
    }
  }
  if {![dict exists $pin_layers M9]} {
    lappend faults "[$net getName] has no pin on M9"
  }
}
foreach layer {M7 M8 M9} {
  if {![dict exists $supply_layers $layer]} {
    lappend faults "no supply straps on $layer"
  }
}
verdict routing_layers $faults

# FRONT-END FENCE
# An exclusive region at the spine centre that holds every cell that
# synthesis put in the front-end modules and the flow kept, with every member
# placed inside its box. Buffers that the resizer adds later join no group.
# The clock tree stage removes the region and keeps its box as a property of
# the block, so after the tree the members are read from the netlist.
set faults {}
set region [$block findRegion msq_front_end]
set group [$block findGroup msq_front_end]
set kept_box [odb::dbStringProperty_find $block msq_front_end_fence]
set fence_box {}
set members {}
if {$region ne "NULL" && $group ne "NULL"} {
  if {[$region getRegionType] ne "EXCLUSIVE"} {
    lappend faults "region is [$region getRegionType]"
  }
  set box [lindex [$region getBoundaries] 0]
  set fence_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  foreach inst [$group getInsts] {
    dict set members [$inst getName] 1
  }
} elseif {$kept_box ne "NULL" && $region eq "NULL"} {
  set fence_box [$kept_box getValue]
} else {
  lappend faults "no region or group msq_front_end, and no fence box kept after the tree"
}
if {[llength $fence_box] == 4} {
  lassign $fence_box fence_x0 fence_y0 fence_x1 fence_y1
  set middle [expr {([$die xMin] + [$die xMax]) / 2}]
  if {abs(($fence_x0 + $fence_x1) / 2 - $middle) > [ord::microns_to_dbu 1.0]} {
    lappend faults "fence is off the die centre"
  }
  if {$banks_found && ($fence_y0 < $spine_lo || $fence_y1 > $spine_hi)} {
    lappend faults "fence leaves the spine"
  }
  # Legalization after the tree may move a member up to 2 um past the old box.
  set slack [expr {$region eq "NULL" ? [ord::microns_to_dbu 2.0] : 0}]
  set kept 0
  foreach name [fenced_cells $::env(MSQ_NETLIST) $::env(DESIGN_NAME) $::env(MSQ_FENCED_MODULES)] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    incr kept
    if {$region ne "NULL" && ![dict exists $members $name]} {
      lappend faults "$name is outside the group"
    }
    if {[$inst isPlaced]} {
      set cell [$inst getBBox]
      if {[$cell xMin] < $fence_x0 - $slack || [$cell xMax] > $fence_x1 + $slack || [$cell yMin] < $fence_y0 - $slack || [$cell yMax] > $fence_y1 + $slack} {
        lappend faults "$name is placed outside the fence"
      }
    }
  }
  verdict fence $faults "($kept cells)"
} else {
  verdict fence $faults
}

# CELL DENSITY BY REGION
# Standard cells over row area in three parts of the spine: west of the
# fence, inside it and east of it. At most 45% outside the fence and 50%
# inside, after the clock tree and repair. Fill cells do not count.
set faults {}
set detail {}
if {$banks_found && [llength $fence_box] == 4} {
  set parts [list \
    west [list [$die xMin] $spine_lo $fence_x0 $spine_hi] 0.45 \
    fence [list $fence_x0 $spine_lo $fence_x1 $spine_hi] 0.50 \
    east [list $fence_x1 $spine_lo [$die xMax] $spine_hi] 0.45]
  proc overlap {a b} {
    set dx [expr {min([lindex $a 2], [lindex $b 2]) - max([lindex $a 0], [lindex $b 0])}]
    set dy [expr {min([lindex $a 3], [lindex $b 3]) - max([lindex $a 1], [lindex $b 1])}]
    if {$dx <= 0 || $dy <= 0} { return 0.0 }
    return [expr {double($dx) * $dy}]
  }
  foreach {part box limit} $parts {
    set row_area($part) 0.0
    set cell_area($part) 0.0
  }
  foreach row [$block getRows] {
    set rbox [$row getBBox]
    set rect [list [$rbox xMin] [$rbox yMin] [$rbox xMax] [$rbox yMax]]
    foreach {part box limit} $parts {
      set row_area($part) [expr {$row_area($part) + [overlap $rect $box]}]
    }
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced] || [$master getType] eq "CORE_SPACER"} continue
    set cbox [$inst getBBox]
    set rect [list [$cbox xMin] [$cbox yMin] [$cbox xMax] [$cbox yMax]]
    foreach {part box limit} $parts {
      set cell_area($part) [expr {$cell_area($part) + [overlap $rect $box]}]
    }
  }
  foreach {part box limit} $parts {
    if {$row_area($part) <= 0} {
      lappend faults "no rows $part"
      continue
    }
    set density [expr {$cell_area($part) / $row_area($part)}]
    lappend detail [format "%s %.1f%% of %.0f um2" $part [expr {100 * $density}] \
      [expr {$row_area($part) / [$block getDbUnitsPerMicron] / [$block getDbUnitsPerMicron]}]]
    if {$density > $limit} {
      lappend faults [format "%s at %.1f%%, over %.0f%%" $part [expr {100 * $density}] [expr {100 * $limit}]]
    }
  }
  verdict density $faults "([join $detail {, }])"
} else {
  verdict density {"no banks or no fence to measure against"}
}

if {$failures} {
  error "$failures floorplan rules failed"
}
