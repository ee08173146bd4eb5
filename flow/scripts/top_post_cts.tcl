set block [ord::get_db_block]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# CLOCKS WITHOUT A TREE
# The tree builder can leave a clock of ten registers or fewer on its port net alone. Such a net gets one buffer, so
# that every clock has a tree.
foreach clock {clk aclk} {
  set net [[$block findBTerm $clock] getNet]
  set sinks 0
  foreach pin [$net getITerms] {
    if {![regexp {^(BUF|INV|CKINV)} [[[$pin getInst] getMaster] getName]]} {
      incr sinks
    }
  }
  if {$sinks > 0} {
    puts "$clock drives $sinks sinks from its port: one buffer added"
    insert_buffer -net [$net getName] -buffer_cell BUFx12f_ASAP7_75t_L \
      -buffer_name ${clock}_port_buffer -net_name ${clock}_port_net
  }
}

# CROSSING REGISTERS
# The aclk registers exchange data with clk registers at the foot of the spine, and the two ports share no clock
# path. The rising edge's mean arrival at those registers is compared at the slow corner, and the earlier tree gets a
# chain of buffers at its root while it stays earlier by a buffer's delay or more. aclk is left up to one buffer
# early, because the repairs and the route moved it about 15 ps later again.
proc clock_pin {pin} {
  set cell [get_cells -quiet -of_objects $pin]
  if {$cell eq ""} {
    return ""
  }
  get_pins -quiet [get_full_name $cell]/CLK
}

proc crossing_arrivals {} {
  set arrivals [dict create clk {} aclk {}]
  foreach {from to} {clk aclk aclk clk} {
    set paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max \
      -group_path_count 100000 -endpoint_path_count 1]
    foreach path $paths {
      foreach {clock pin} [list $from [get_property $path startpoint] $to [get_property $path endpoint]] {
        set clock_pins [clock_pin $pin]
        if {[llength $clock_pins] != 1} continue
        dict lappend arrivals $clock [get_full_name $clock_pins]
      }
    }
  }
  set means {}
  foreach clock {clk aclk} {
    set total 0.0
    set count 0
    foreach name [lsort -unique [dict get $arrivals $clock]] {
      set total [expr {$total + [get_property [get_pins $name] arrival_max_rise]}]
      incr count
    }
    if {$count == 0} {
      error "no $clock register talks to the other clock"
    }
    lappend means [expr {$total / $count}] $count
  }
  return $means
}

set buffer_delay 20.0
set added 0
lassign [crossing_arrivals] clk_mean clk_count aclk_mean aclk_count
set first_gap [expr {$clk_mean - $aclk_mean}]
while {$added < 40} {
  puts [format "crossing registers: clk %d at %.1f ps, aclk %d at %.1f ps" $clk_count $clk_mean $aclk_count $aclk_mean]
  set gap [expr {$clk_mean - $aclk_mean}]
  if {abs($gap) < $buffer_delay} break
  set early [expr {$gap > 0 ? "aclk" : "clk"}]
  set root [[[$block findBTerm $early] getNet] getName]
  insert_buffer -net $root -buffer_cell BUFx4f_ASAP7_75t_L \
    -buffer_name ${early}_balance_$added -net_name ${early}_balance_net_$added
  incr added
  estimate_parasitics -placement
  lassign [crossing_arrivals] clk_mean clk_count aclk_mean aclk_count
  set buffer_delay [expr {max(abs($first_gap - ($clk_mean - $aclk_mean)) / $added, 5.0)}]
}
puts [format "balance buffers: %d of %.1f ps" $added $buffer_delay]
detailed_placement
estimate_parasitics -placement

source [file join [file dirname [info script]] scan_restitch.tcl]

# CONSTRAINTS AFTER THE TREE
# The port budgets now count from the mean arrival at the registers.
set ::clock_tree_built 1
source $::env(CTS_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# TIMING REPAIR
set_dont_use $::env(DONT_USE_CELLS)
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

source [file join [file dirname [info script]] stage_report.tcl]
report_stage_slack cts
report_clock_skew
report_clock_latency
lassign [crossing_arrivals] clk_mean clk_count aclk_mean aclk_count
puts [format "crossing registers after repair: clk %d at %.1f ps, aclk %d at %.1f ps" \
  $clk_count $clk_mean $aclk_count $aclk_mean]
