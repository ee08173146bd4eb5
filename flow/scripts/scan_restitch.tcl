# SCAN CHAIN ORDER BY CLOCK LEAF
# The chains were ordered by location before the tree existed, so most neighbours in a chain hang on different leaf
# buffers, and each such shift path needs hold buffers for the skew and the unshared clock path between them. Each
# chain keeps its flops, and is ordered again leaf by leaf: flops on one leaf net share their whole clock path and
# meet hold from the flop's own clock-to-output, so only the steps between leaves can need repair.
set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc restitch_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc restitch_distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Repair may have put buffers or inverter pairs between a flop's QN and the next scan input. The walk goes through
# them.
proc restitch_next_flop {net} {
  set frontier [list $net]
  set found {}
  while {[llength $frontier]} {
    set next {}
    foreach item $frontier {
      foreach pin [$item getITerms] {
        if {[$pin isOutputSignal]} continue
        set inst [$pin getInst]
        set master [[$inst getMaster] getName]
        if {[[$pin getMTerm] getName] eq "SI" && [string match SDFH* $master]} {
          lappend found $inst
        } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
          set output [$inst findITerm Y]
          if {[$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set frontier $next
  }
  return $found
}

# Buffers and inverters reachable from a net through buffers and inverters.
proc restitch_next_buffers {net} {
  set frontier [list $net]
  set found {}
  while {[llength $frontier]} {
    set next {}
    foreach item $frontier {
      foreach pin [$item getITerms] {
        if {[$pin isOutputSignal]} continue
        set inst [$pin getInst]
        if {![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]] || $inst in $found} continue
        lappend found $inst
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend next $output
        }
      }
    }
    set frontier $next
  }
  return $found
}

# Orders points greedily from a start point, nearest first.
proc restitch_nearest_order {items start} {
  set ordered {}
  set here $start
  while {[llength $items]} {
    set best 0
    set best_distance 1e30
    for {set index 0} {$index < [llength $items]} {incr index} {
      set distance [restitch_distance $here [lindex $items $index 1]]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
    }
    set item [lindex $items $best]
    lappend ordered [lindex $item 0]
    set here [lindex $item 1]
    set items [lreplace $items $best $best]
  }
  return $ordered
}

# The scan output port is driven by its own buffer, which drives nothing else, so its input moves to the new last
# flop. Cells between the old last flop and that buffer can also drive logic and stay where they are.
proc restitch_port_buffer_input {port} {
  set net [$port getNet]
  set drivers {}
  set loads 0
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      lappend drivers $pin
    } else {
      incr loads
    }
  }
  if {[llength $drivers] != 1 || $loads || [llength [$net getBTerms]] != 1} {
    error "[$port getName] is not driven by a buffer of its own"
  }
  set inst [[lindex $drivers 0] getInst]
  if {![string match BUF* [[$inst getMaster] getName]]} {
    error "[$port getName] is driven by [$inst getName], not a buffer"
  }
  return [$inst findITerm A]
}

# CHAINS AS STITCHED
# The first scan input keeps the net it is on, behind the port's input buffer, and the pins that lead to the scan
# output move to the new last flop, so the port buffers stay.
# The level's own chains come first; the scan ports after them belong to the partitions.
set chain_count 0
foreach {clock count} $::env(SCAN_CHAINS) {
  incr chain_count $count
}
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set flops {}
  set head_net ""
  while {1} {
    set found [restitch_next_flop $net]
    if {![llength $found]} break
    if {[llength $found] > 1} {
      error "chain $chain: [llength $found] scan inputs follow net [$net getName]"
    }
    set flop [lindex $found 0]
    if {$head_net eq ""} {
      set head_net [[$flop findITerm SI] getNet]
    }
    lappend flops $flop
    set net [[$flop findITerm QN] getNet]
  }
  set tail_pin [restitch_port_buffer_input [$block findBTerm "scan_out\[$chain\]"]]
  if {![llength $flops] || [lsearch [restitch_next_buffers $net] [$tail_pin getInst]] < 0} {
    error "chain $chain does not run from scan_in\[$chain\] to scan_out\[$chain\]"
  }
  lappend chains [list $flops $head_net $tail_pin]
}
if {![llength $chains]} {
  error "no scan chain found"
}

# NEW ORDER
# Leaf groups follow each other nearest first from the scan input pin, and the flops of a group nearest first from
# where the chain enters it.
set report [open $::env(REPORTS_DIR)/scan_chains_by_leaf.rpt w]
puts $report [format "%-6s %6s %6s %12s %12s" chain flops leaves wire_before wire_after]
set chain 0
set removed 0
foreach item $chains {
  lassign $item flops head_net tail_pin
  set leaves [dict create]
  foreach flop $flops {
    dict lappend leaves [[[$flop findITerm CLK] getNet] getName] $flop
  }
  set groups {}
  dict for {leaf members} $leaves {
    set x 0.0
    set y 0.0
    foreach flop $members {
      lassign [restitch_centre $flop] fx fy
      set x [expr {$x + $fx}]
      set y [expr {$y + $fy}]
    }
    lappend groups [list $members [list [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]]]
  }
  set pin_box [[[$block findBTerm "scan_in\[$chain\]"] getBPins] getBBox]
  set here [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
  set order {}
  foreach members [restitch_nearest_order $groups $here] {
    set items [lmap flop $members { list $flop [restitch_centre $flop] }]
    set part [restitch_nearest_order $items $here]
    lappend order {*}$part
    set here [restitch_centre [lindex $part end]]
  }

  # A chain must not end on the first stage of a synchronizer.
  set end [expr {[llength $order] - 1}]
  if {[string match $::env(SCAN_NO_END) [[lindex $order $end] getName]]} {
    set order [lreplace $order $end-1 $end [lindex $order $end] [lindex $order $end-1]]
  }

  set wire_before 0
  set wire_after 0
  for {set index 1} {$index < [llength $flops]} {incr index} {
    set wire_before [expr {$wire_before + [restitch_distance [restitch_centre [lindex $flops $index-1]] [restitch_centre [lindex $flops $index]]]}]
    set wire_after [expr {$wire_after + [restitch_distance [restitch_centre [lindex $order $index-1]] [restitch_centre [lindex $order $index]]]}]
  }

  # Buffers and inverters that fed only scan inputs are left without loads and go.
  set net $head_net
  foreach flop $order {
    set pin [$flop findITerm SI]
    $pin disconnect
    $pin connect $net
    set net [[$flop findITerm QN] getNet]
  }
  $tail_pin disconnect
  $tail_pin connect $net

  puts $report [format "%-6d %6d %6d %10.0f um %10.0f um" $chain [llength $order] [dict size $leaves] \
    [expr {$wire_before / double($dbu)}] [expr {$wire_after / double($dbu)}]]
  incr chain
}

set idle 1
while {$idle} {
  set idle 0
  foreach inst [$block getInsts] {
    if {![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} continue
    set output [$inst findITerm Y]
    set net [$output getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} continue
    set loads 0
    foreach pin [$net getITerms] {
      if {![$pin isOutputSignal]} {
        incr loads
      }
    }
    if {$loads} continue
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
    set idle 1
  }
}
puts $report "buffers and inverters left without loads and removed: $removed"
close $report
puts [exec cat $::env(REPORTS_DIR)/scan_chains_by_leaf.rpt]
