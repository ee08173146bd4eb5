# LIBRARIES AND LAYOUT
# The routed top with the partitions' timing models, one corner a session: setup at the slow corner and hold at the
# fast one.
set corner $::env(ACLK_CORNER)
set kind [expr {$corner eq "slow" ? "max" : "min"}]
set check [expr {$kind eq "max" ? "setup" : "hold"}]
foreach library [expr {$corner eq "slow" ? $::env(SLOW_LIB_FILES) : $::env(FAST_LIB_FILES)}] {
  read_liberty $library
}
read_db $::env(ACLK_ODB)
source $::env(SET_RC_TCL)
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
read_spef $::env(ACLK_SPEF)

# ROOT CHAIN
set report [open $::env(ACLK_REPORT) w]
puts $report [format "ACLK TREE %s, %s AT %s (ps), %s" $::env(ACLK_TREE) [string toupper $check] \
  [expr {$corner eq "slow" ? "SS" : "FF"}] [file tail $::env(ACLK_SPEF)]]
set root [get_pins clkbuf_0_aclk/A]
puts $report [format "aclk root chain: %d buffers, %.1f late, %.1f early" \
  [llength [get_cells -quiet aclk_balance_*]] [get_property $root arrival_max_rise] \
  [get_property $root arrival_min_rise]]

# SHORT TREE
# The root chain is taken out and aclk drives the tree's first buffer. The new port net is estimated from the
# placement, and every other net keeps its extracted parasitics from a copy of the SPEF without the chain's nets.
if {$::env(ACLK_TREE) eq "short"} {
  remove_buffers [get_cells aclk_balance_*]
  if {[llength [get_cells -quiet aclk_balance_*]]} {
    error "the root chain is still there"
  }
  set removed_names {}
  set source [open $::env(ACLK_SPEF)]
  set short_spef [file join $::env(ACLK_WORK) short_[file tail $::env(ACLK_SPEF)]]
  set copy [open $short_spef w]
  set skip 0
  while {[gets $source line] >= 0} {
    if {[regexp {^\*(\d+) (aclk|aclk_balance_net_\d+)$} $line -> index name]} {
      dict set removed_names *$index $name
    }
    if {[regexp {^\*D_NET (\S+) } $line -> net]} {
      set skip [expr {[dict exists $removed_names $net] || [regexp {^(aclk|aclk_balance_net_\d+)$} $net]}]
    }
    if {!$skip} {
      puts $copy $line
    } elseif {$line eq "*END"} {
      set skip 0
    }
  }
  close $source
  close $copy
  estimate_parasitics -placement
  read_spef $short_spef
  puts $report [format "aclk port net: %s, %d nets of the chain left out of the SPEF" \
    [get_full_name [get_nets -of_objects $root]] [dict size $removed_names]]
}

# CROSSING REGISTERS
# Mean rising-edge arrival of each clock at the registers that talk to the other clock.
set clock_pins [dict create clk {} aclk {}]
foreach {from to} {clk aclk aclk clk} {
  foreach path [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max \
      -group_path_count 100000 -endpoint_path_count 1] {
    foreach {clock pin} [list $from [get_property $path startpoint] $to [get_property $path endpoint]] {
      set cell [get_cells -quiet -of_objects $pin]
      if {$cell eq "" || [get_pins -quiet [get_full_name $cell]/CLK] eq ""} continue
      dict lappend clock_pins $clock [get_full_name $cell]/CLK
    }
  }
}
set arrivals {}
foreach clock {clk aclk} {
  set late 0.0
  set early 0.0
  set names [lsort -unique [dict get $clock_pins $clock]]
  foreach name $names {
    set late [expr {$late + [get_property [get_pins $name] arrival_max_rise]}]
    set early [expr {$early + [get_property [get_pins $name] arrival_min_rise]}]
  }
  lappend arrivals [format "%s %d at %.1f late %.1f early" $clock [llength $names] [expr {$late / [llength $names]}] \
    [expr {$early / [llength $names]}]]
}
puts $report "crossing registers: [join $arrivals {, }]"

# CROSSING PATHS
# Each endpoint counts once with its worst path, by direction and by the block of its endpoint.
proc block_of {pin} {
  set name [get_full_name $pin]
  if {[regexp {^([^./]+)[./]} $name -> block]} {
    return [regsub {\[\d+\]$} $block {}]
  }
  return $name
}

puts $report [format "%-5s %-5s %-14s %6s %8s %9s %6s" from to block ends worst total failing]
set worst_paths {}
foreach {from to} {clk aclk aclk clk} {
  set groups {}
  foreach path [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $kind \
      -group_path_count 100000 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    foreach group [list "all" [block_of [get_property $path endpoint]]] {
      if {![dict exists $groups $group]} {
        dict set groups $group [list 1e30 0 0.0 0]
      }
      lassign [dict get $groups $group] worst count total failing
      if {$slack < $worst} {
        set worst $slack
        if {$group eq "all"} {
          dict set worst_paths "$from to $to" $path
        }
      }
      incr count
      if {$slack < 0} {
        set total [expr {$total + $slack}]
        incr failing
      }
      dict set groups $group [list $worst $count $total $failing]
    }
  }
  foreach group [lsort [dict keys $groups]] {
    lassign [dict get $groups $group] worst count total failing
    puts $report [format "%-5s %-5s %-14s %6d %8.1f %9.1f %6d" $from $to $group $count $worst $total $failing]
  }
}
close $report

set paths [open $::env(ACLK_PATHS) w]
close $paths
dict for {direction path} $worst_paths {
  set paths [open $::env(ACLK_PATHS) a]
  puts $paths "\n#### $direction"
  close $paths
  report_checks -path_delay $kind -from [get_property $path startpoint] -to [get_property $path endpoint] \
    -format full_clock_expanded -digits 1 >> $::env(ACLK_PATHS)
}

# LAUNCHING REGISTERS
# aclk to clk paths by the register group that launches them. The last column estimates the slack of the same path
# launched by a clk copy of the register on the endpoint's own leaf of the clk tree, where the launch arrives with
# the capture and no derate applies to the shared tree.
proc register_group {pin} {
  regsub {\$.*$} [get_full_name [get_cells -of_objects $pin]] {} name
  regsub {\[\d+\]$} $name {} name
  return $name
}

set groups {}
foreach path [find_timing_paths -from [get_clocks aclk] -to [get_clocks clk] -path_delay $kind \
    -group_path_count 100000 -endpoint_path_count 1000 -unique_paths_to_endpoint] {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  if {[get_cells -quiet -of_objects $start] eq "" || [get_cells -quiet -of_objects $end] eq ""} continue
  set start_clock [get_pins [get_full_name [get_cells -of_objects $start]]/CLK]
  set end_clock [get_pins -quiet [get_full_name [get_cells -of_objects $end]]/CLK]
  if {$end_clock eq ""} continue
  set slack [get_property $path slack]
  if {$kind eq "max"} {
    set copied [expr {$slack + [get_property $start_clock arrival_max_rise] - \
      [get_property $end_clock arrival_min_rise]}]
  } else {
    set copied [expr {$slack - [get_property $start_clock arrival_min_rise] + \
      [get_property $end_clock arrival_max_rise]}]
  }
  set group [list [register_group $start] [regsub {\[\d+\]$} [lindex [split [get_full_name $end] .] 0] {}]]
  if {![dict exists $groups $group]} {
    dict set groups $group [list 1e30 1e30 {}]
  }
  lassign [dict get $groups $group] worst worst_copied ends
  dict set groups $group [list [expr {min($worst, $slack)}] [expr {min($worst_copied, $copied)}] \
    [lsort -unique [concat $ends [list [get_full_name $end]]]]]
}
set report [open $::env(ACLK_REPORT) a]
puts $report [format "%-28s %-12s %6s %8s %8s" launch capture ends worst copied]
foreach group [lsort [dict keys $groups]] {
  lassign [dict get $groups $group] worst worst_copied ends
  puts $report [format "%-28s %-12s %6d %8.1f %8.1f" {*}$group [llength $ends] $worst $worst_copied]
}
close $report

# HOLD ESTIMATE
# On the routed rows the repair finds no room, so the delay that aclk to clk paths lack is counted instead, with
# the mean delay of the hold buffers already placed. Delay after each launching register serves all of its paths,
# delay before each capturing register serves one endpoint.
if {$kind eq "min"} {
  set buffer_delay 0.0
  set buffers 0
  foreach cell [get_cells hold*] {
    set input [get_pins -quiet [get_full_name $cell]/A]
    set output [get_pins -quiet [get_full_name $cell]/Y]
    if {$input eq "" || $output eq ""} continue
    set buffer_delay [expr {$buffer_delay + [get_property $output arrival_min_rise] - \
      [get_property $input arrival_min_rise]}]
    incr buffers
  }
  set buffer_delay [expr {$buffer_delay / $buffers}]

  set report [open $::env(ACLK_REPORT) a]
  puts $report [format "hold buffers placed: %d, mean delay %.1f" $buffers $buffer_delay]
  puts $report [format "%-6s %6s %9s %8s %6s %9s %8s" margin ends delay buffers starts delay buffers]
  foreach margin [list 0 $::env(HOLD_SLACK_MARGIN)] {
    set ends 0
    set end_delay 0.0
    set end_buffers 0
    foreach path [find_timing_paths -from [get_clocks aclk] -to [get_clocks clk] -path_delay min \
        -group_path_count 100000 -endpoint_path_count 1] {
      set lack [expr {$margin - [get_property $path slack]}]
      if {$lack <= 0} continue
      incr ends
      set end_delay [expr {$end_delay + $lack}]
      incr end_buffers [expr {int(ceil($lack / $buffer_delay))}]
    }
    set starts 0
    set start_delay 0.0
    set start_buffers 0
    foreach register [all_registers -clock aclk -cells] {
      set paths [find_timing_paths -from $register -to [get_clocks clk] -path_delay min -group_path_count 1 \
        -endpoint_path_count 1]
      if {![llength $paths]} continue
      set lack [expr {$margin - [get_property [lindex $paths 0] slack]}]
      if {$lack <= 0} continue
      incr starts
      set start_delay [expr {$start_delay + $lack}]
      incr start_buffers [expr {int(ceil($lack / $buffer_delay))}]
    }
    puts $report [format "%-6s %6d %9.1f %8d %6d %9.1f %8d" $margin $ends $end_delay $end_buffers $starts \
      $start_delay $start_buffers]
  }
  close $report
}
