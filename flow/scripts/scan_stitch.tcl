# FIRST PLACEMENT
# With every pin fixed the flow skips its placement before pin placement, so
# the chains are ordered on a placement of their own.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
if {$unplaced} {
  global_placement -density [place_density_with_lb_addon] \
    -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {flop} {
  set pin [$flop findITerm QN]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$flop getName]_scan"]
    $pin connect $net
  }
  return $net
}

# CHAIN ORDER
# The flops of one clock are cut by height into as many chains as it has, and
# each chain runs in strips across its part, from the end nearer its scan_in
# pin. The strip height balances the runs across against the steps within.
proc order_chain {flops pin_y} {
  set ys [lmap flop $flops { lindex [centre $flop] 1 }]
  set xs [lmap flop $flops { lindex [centre $flop] 0 }]
  set y_low [tcl::mathfunc::min {*}$ys]
  set y_high [tcl::mathfunc::max {*}$ys]
  set width [expr {max(1, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}]
  set strip [expr {max(1, sqrt(3.0 * ($y_high - $y_low + 1) * $width / [llength $flops]))}]
  set downward [expr {$pin_y > ($y_low + $y_high) / 2}]

  set keyed {}
  foreach flop $flops {
    lassign [centre $flop] x y
    set row [expr {int(($downward ? $y_high - $y : $y - $y_low) / $strip)}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $flop]
  }
  lmap item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] { lindex $item 2 }
}

# STITCHING
set no_end_pattern $::env(SCAN_NO_END)
set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
puts $report [format "%-6s %-6s %6s %10s  %-36s %s" chain clock flops wire_um first last]
set chain 0
set stitched 0
foreach {clock count} $::env(SCAN_CHAINS) {
  set flops {}
  foreach cell [all_registers -clock [get_clocks $clock] -cells] {
    set inst [$block findInst [get_full_name $cell]]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  set flops [lsort -command {apply {{a b} {
    expr {[lindex [centre $a] 1] < [lindex [centre $b] 1] ? -1 : 1}
  }}} $flops]
  set total [llength $flops]

  for {set part 0} {$part < $count} {incr part} {
    set first_index [expr {$part * $total / $count}]
    set last_index [expr {($part + 1) * $total / $count - 1}]
    set scan_in [port_net "scan_in\[$chain\]"]
    set pin_box [[[$block findBTerm "scan_in\[$chain\]"] getBPins] getBBox]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set order [order_chain [lrange $flops $first_index $last_index] $pin_y]

    # A chain must not end on the first stage of a synchronizer.
    set end [expr {[llength $order] - 1}]
    if {[string match $no_end_pattern [[lindex $order $end] getName]]} {
      set order [lreplace $order $end-1 $end [lindex $order $end] [lindex $order $end-1]]
    }

    set net $scan_in
    set wire 0
    set previous {}
    foreach flop $order {
      [$flop findITerm SI] connect $net
      set net [output_net $flop]
      if {$previous ne ""} {
        lassign [centre $previous] x0 y0
        lassign [centre $flop] x1 y1
        set wire [expr {$wire + abs($x1 - $x0) + abs($y1 - $y0)}]
      }
      set previous $flop
    }

    # scan_out is tied low in the RTL; its tie cell goes once nothing reads it.
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set tie_net [$scan_out getNet]
    if {$tie_net ne "NULL"} {
      $scan_out disconnect
      if {![llength [$tie_net getBTerms]]} {
        set loads 0
        foreach pin [$tie_net getITerms] {
          if {![$pin isOutputSignal]} {
            incr loads
          }
        }
        if {!$loads} {
          foreach pin [$tie_net getITerms] {
            odb::dbInst_destroy [$pin getInst]
          }
          odb::dbNet_destroy $tie_net
        }
      }
    }
    $scan_out connect $net

    puts $report [format "%-6d %-6s %6d %10.0f  %-36s %s" $chain $clock [llength $order] [expr {$wire / double($dbu)}] \
      [[lindex $order 0] getName] [[lindex $order end] getName]]
    incr chain
    incr stitched [llength $order]
  }
}
close $report
puts [exec cat $::env(REPORTS_DIR)/scan_chains.rpt]

set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
if {$stitched != $scan_flops} {
  error "$stitched of $scan_flops scan flops are on a chain"
}
