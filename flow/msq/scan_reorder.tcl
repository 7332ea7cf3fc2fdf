# SCAN REORDER
# Once the tree is built, the core-clock chains 32 to 35 are stitched again by
# clock leaf, so that most shift paths share their whole clock path and need
# no hold buffer. The ring's chain 36 and the banks' chains keep their order.
# Buffers met between two flops of a chain are bypassed and removed.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc snake {items band} {
  set keyed {}
  foreach item $items {
    lassign $item x y
    set row [expr {$y / $band}]
    lappend keyed [list $item $row [expr {$row % 2 ? -$x : $x}]]
  }
  set keyed [lsort -integer -index 2 $keyed]
  set keyed [lsort -integer -index 1 $keyed]
  return [lmap entry $keyed {lindex $entry 0}]
}

# The next element of a chain after a net: a scan input or the chain's scan
# output buffer, found through any buffers that repair put in between, with
# the buffers passed on the way. Functional loads of the net are skipped.
proc next_load {net {depth 0}} {
  set buffers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
      return [list flop $inst {}]
    }
    if {[string match scan_out_buffer_* [$inst getName]]} {
      return [list tail $iterm {}]
    }
    if {[string match BUF* $master] || [string match HB* $master]} {
      lappend buffers $inst
    }
  }
  if {$depth < 4} {
    foreach buffer $buffers {
      set found [next_load [[$buffer findITerm Y] getNet] [expr {$depth + 1}]]
      if {$found ne ""} {
        lassign $found kind item passed
        return [list $kind $item [concat [list $buffer] $passed]]
      }
    }
  }
  if {$depth > 0} {
    return ""
  }
  error "scan reorder: chain lost at net [$net getName]"
}

# Walk each chain from its scan input
set heads {}
set tails {}
set members {}
set bypassed {}
foreach chain {32 33 34 35} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set head ""
  while {1} {
    lassign [next_load $net] kind item passed
    if {$head eq ""} {
      # Buffers between the scan input port and the first flop stay.
      set head [expr {[llength $passed] ? [[[lindex $passed end] findITerm Y] getNet] : $net}]
    } else {
      # A buffer that drives nothing but the chain is bypassed and removed.
      foreach buffer $passed {
        if {[llength [[[$buffer findITerm Y] getNet] getITerms]] == 2} {
          lappend bypassed $buffer
        }
      }
    }
    if {$kind eq "tail"} break
    lappend members $item
    set net [[$item findITerm QN] getNet]
  }
  lappend heads $head
  lappend tails $item
}

# Leaves and their flops, walked in bands from the south edge up
set leaves [dict create]
foreach inst $members {
  dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
}
set groups {}
dict for {net flops} $leaves {
  set x 0
  set y 0
  set located {}
  foreach inst $flops {
    lassign [$inst getLocation] fx fy
    set x [expr {$x + $fx}]
    set y [expr {$y + $fy}]
    lappend located [list $fx $fy $inst]
  }
  set count [llength $flops]
  lappend groups [list [expr {$x / $count}] [expr {$y / $count}] $located]
}
set sequence {}
foreach group [snake $groups [expr {round(8.1 * $dbu)}]] {
  foreach flop [snake [lindex $group 2] [expr {round(1.08 * $dbu)}]] {
    lappend sequence [lindex $flop 2]
  }
}

# Stitching
set per_chain [expr {int(ceil(double([llength $sequence]) / 4))}]
for {set index 0} {$index < 4} {incr index} {
  set previous [lindex $heads $index]
  set flops [lrange $sequence [expr {$index * $per_chain}] [expr {($index + 1) * $per_chain - 1}]]
  set crossings 0
  set leaf ""
  foreach inst $flops {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$inst findITerm QN] getNet]
    set clock [[$inst findITerm CLK] getNet]
    if {$clock ne $leaf} {
      incr crossings
      set leaf $clock
    }
  }
  set tail [lindex $tails $index]
  $tail disconnect
  $tail connect $previous
  puts "scan reorder: chain [expr {32 + $index}] has [llength $flops] flops on $crossings clock leaves"
}
foreach buffer $bypassed {
  set output [[$buffer findITerm Y] getNet]
  set input [[$buffer findITerm A] getNet]
  odb::dbInst_destroy $buffer
  foreach net [list $output $input] {
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
}
puts "scan reorder: [llength $members] flops, [llength $bypassed] buffers bypassed"
