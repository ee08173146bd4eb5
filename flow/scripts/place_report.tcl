source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_6_place_repair_timing.odb 3_place.sdc
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set report [open $::env(PLACE_REPORT) w]

# ENDPOINT SLACK AT THE SLOW CORNER
# Scan inputs of flops and the scan ports form one group. Other endpoints are
# grouped by the first pattern of PLACE_STAGE_GROUPS that matches their
# register or macro name, and the remaining ports form their own group.
set groups $::env(PLACE_STAGE_GROUPS)
set names [concat [dict keys $groups] ports scan other]

proc endpoint_group {pin} {
  set instance [file dirname $pin]
  if {[file tail $pin] in {SE SI} || [string match scan_* $pin]} {
    return scan
  }
  if {$instance eq "."} {
    return ports
  }
  dict for {group patterns} $::groups {
    foreach pattern $patterns {
      if {[string match $pattern $instance]} {
        return $group
      }
    }
  }
  return other
}

# Reads a report in the format 'end' into {group {count wns tns failing pin}}.
proc group_slacks {file} {
  foreach name $::names {
    dict set table $name {0 1e30 0.0 0 {}}
  }
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    if {![regexp {^(\S+) \(\S+\)\s+\S+\s+\S+\s+(-?[0-9.]+)} $line -> pin slack]} continue
    set name [endpoint_group $pin]
    lassign [dict get $table $name] count wns tns failing worst_pin
    incr count
    if {$slack < $wns} {
      set wns $slack
      set worst_pin $pin
    }
    if {$slack < 0} {
      set tns [expr {$tns + $slack}]
      incr failing
    }
    dict set table $name [list $count $wns $tns $failing $worst_pin]
  }
  close $channel
  return $table
}

proc print_slacks {report title table} {
  puts $report $title
  puts $report [format "%-10s %9s %9s %11s %9s  %s" group endpoints wns tns failing worst_endpoint]
  dict for {name row} $table {
    lassign $row count wns tns failing worst_pin
    if {!$count} continue
    puts $report [format "%-10s %9d %9.1f %11.1f %9d  %s" $name $count $wns $tns $failing $worst_pin]
  }
  puts $report ""
}

set all_file $::env(REPORTS_DIR)/3_7_endpoints.rpt
report_checks -path_delay max -corner slow -format end -group_path_count 1000000 \
  -endpoint_path_count 1 -unique_paths_to_endpoint -digits 1 > $all_file
set all_paths [group_slacks $all_file]

# The same from registers and macros alone, without the port budgets of
# rst_n and scan_en, which reach most flops.
set launch [all_registers -cells]
foreach cell [get_cells *] {
  if {[get_property $cell is_macro]} {
    lappend launch $cell
  }
}
set internal_file $::env(REPORTS_DIR)/3_7_endpoints_internal.rpt
report_checks -path_delay max -corner slow -from $launch -format end -group_path_count 1000000 \
  -endpoint_path_count 1 -unique_paths_to_endpoint -digits 1 > $internal_file
set internal_paths [group_slacks $internal_file]

print_slacks $report "SETUP AT SS (ps), ALL PATHS" $all_paths
print_slacks $report "SETUP AT SS (ps), PATHS FROM REGISTERS AND MACROS" $internal_paths
puts $report [format "design: wns %.1f ps, tns %.1f ps (both corners)" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $report ""

# CELLS AND UTILIZATION
set counts {cells 0 flops 0 clock_gates 0 buffers 0 inverters 0 taps 0 macros 0}
set areas {cells 0.0 macros 0.0}
set threshold {L 0 R 0 SL 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  set master_name [$master getName]
  if {[$master isBlock]} {
    dict incr counts macros
    dict set areas macros [expr {[dict get $areas macros] + $area}]
    continue
  }
  if {[string match TAPCELL* $master_name]} {
    dict incr counts taps
    continue
  }
  dict incr counts cells
  dict set areas cells [expr {[dict get $areas cells] + $area}]
  if {[regexp {_ASAP7_75t_(SL|L|R)$} $master_name -> vt]} {
    dict incr threshold $vt
  }
  if {[string match SDF* $master_name]} {
    dict incr counts flops
  } elseif {[string match ICG* $master_name]} {
    dict incr counts clock_gates
  } elseif {[string match BUF* $master_name] || [string match HB* $master_name]} {
    dict incr counts buffers
  } elseif {[string match INV* $master_name]} {
    dict incr counts inverters
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu) / $dbu}]
puts $report "CELLS"
dict for {kind number} $counts {
  puts $report [format "%-12s %7d" $kind $number]
}
set cells [dict get $counts cells]
puts $report [format "threshold    LVT %.1f%%  RVT %.1f%%  SLVT %.1f%%" \
  [expr {100.0 * [dict get $threshold L] / $cells}] [expr {100.0 * [dict get $threshold R] / $cells}] \
  [expr {100.0 * [dict get $threshold SL] / $cells}]]
puts $report [format "area         cells %.0f um2, macros %.0f um2, core %.0f um2" \
  [dict get $areas cells] [dict get $areas macros] $core_area]
puts $report [format "utilization  %.1f%% (cells and macros over the core)" \
  [expr {100 * ([dict get $areas cells] + [dict get $areas macros]) / $core_area}]]
puts $report ""

# SCAN ENABLE TREE
set frontier [list [[$block findBTerm scan_en] getNet]]
set buffers 0
set depth 0
set enable_pins 0
set widest 0
while {[llength $frontier]} {
  set next {}
  foreach net $frontier {
    set widest [expr {max($widest, [llength [$net getITerms]])}]
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} continue
      set inst [$pin getInst]
      set master_name [[$inst getMaster] getName]
      if {[string match BUF* $master_name] || [string match INV* $master_name]} {
        incr buffers
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      } elseif {[$pin getMTerm] ne "NULL" && [[$pin getMTerm] getName] eq "SE"} {
        incr enable_pins
      }
    }
  }
  if {[llength $next]} {
    incr depth
  }
  set frontier $next
}
puts $report "SCAN ENABLE"
puts $report [format "buffers %d, levels %d, largest net %d loads; %d SE pins reached, for %d flops and %d clock gates" \
  $buffers $depth [expr {$widest - 1}] $enable_pins [dict get $counts flops] [dict get $counts clock_gates]]
puts $report ""
puts $report "SCAN CHAINS AS ORDERED"
puts $report [exec cat $::env(REPORTS_DIR)/scan_chains.rpt]
puts $report ""

# SCAN CHAIN TRACE
# Each chain is followed from its scan_in port through buffers and inverters,
# flop by flop, to a scan_out port. Every SDFH inverts, as do inverters.
proc scan_targets {net} {
  set targets {}
  set frontier [list [list $net 0]]
  while {[llength $frontier]} {
    set next {}
    foreach item $frontier {
      lassign $item net inverted
      foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
          lappend targets [list port [$bterm getName] $inverted]
        }
      }
      foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} continue
        set inst [$pin getInst]
        set master_name [[$inst getMaster] getName]
        if {[[$pin getMTerm] getName] eq "SI"} {
          lappend targets [list flop $inst $inverted]
        } elseif {[regexp {^(BUF|HB|INV)} $master_name kind]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [list [$output getNet] [expr {$inverted ^ ($kind eq "INV")}]]
            }
          }
        }
      }
    }
    set frontier $next
  }
  return $targets
}

puts $report "SCAN CHAINS AS TRACED"
set chain 0
while {[set bterm [$block findBTerm "scan_in\[$chain\]"]] ne "NULL"} {
  set net [$bterm getNet]
  set flops 0
  set inverted 0
  set end "none"
  set wire 0
  set previous ""
  while {$net ne "NULL"} {
    set targets [scan_targets $net]
    if {[llength $targets] != 1} {
      set end "[llength $targets] scan loads after $flops flops"
      break
    }
    lassign [lindex $targets 0] kind target step
    set inverted [expr {$inverted ^ $step}]
    if {$kind eq "port"} {
      set end $target
      break
    }
    incr flops
    set inverted [expr {!$inverted}]
    set net [[$target findITerm QN] getNet]
    lassign [$target getLocation] x y
    if {$previous ne ""} {
      set wire [expr {$wire + abs($x - [lindex $previous 0]) + abs($y - [lindex $previous 1])}]
    }
    set previous [list $x $y]
  }
  puts $report [format "scan_in\[%d\] -> %-14s %5d flops, %6.0f um between flops, %s" $chain $end $flops \
    [expr {$wire / double($dbu)}] [expr {$inverted ? "scan_out is inverted" : "scan_out is not inverted"}]]
  incr chain
}
puts $report ""
close $report

# WORST PATH OF EACH GROUP
# Taken from registers and macros; the depth counts the cells between the
# launching register or macro and the endpoint.
set paths_file $::env(REPORTS_DIR)/3_7_worst_paths.rpt
file delete $paths_file
set report [open $::env(PLACE_REPORT) a]
puts $report "WORST PATH OF EACH GROUP FROM REGISTERS AND MACROS AT SS"
puts $report [format "%-10s %8s %6s %8s  %-34s %s" group slack depth buffers startpoint endpoint]
dict for {name row} $internal_paths {
  lassign $row count wns tns failing pin
  if {!$count} continue
  set endpoint [expr {[file dirname $pin] eq "." ? [get_ports $pin] : [get_pins $pin]}]
  sta::with_output_to_variable text {
    report_checks -path_delay max -corner slow -from $launch -to $endpoint -fields {fanout capacitance} -digits 1
  }
  set paths [open $paths_file a]
  puts $paths $text
  close $paths
  set startpoint ""
  regexp {Startpoint: (\S+)} $text -> startpoint
  set depth -1
  set buffers 0
  set arrival [string range $text 0 [string first "data arrival time" $text]]
  foreach line [split $arrival "\n"] {
    if {[regexp {[\^v] (\S+)/\S+ \((\S+)\)} $line -> cell master]} {
      incr depth
      if {[regexp {^(BUF|INV|HB)} $master]} {
        incr buffers
      }
    }
  }
  puts $report [format "%-10s %8.1f %6d %8d  %-34s %s" $name $wns [expr {max($depth - 1, 0)}] $buffers $startpoint $pin]
}
puts $report ""

# HOLD BEFORE REPAIR
# Clocks are still ideal and hold is repaired after the clock tree, so this
# only shows how much work that repair will have.
puts $report [format "hold at FF before repair: worst %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
close $report

write_def $::env(PLACED_DEF)

# ROUTABILITY
# A global route of the placed cells, with the clock still a plain net, shows
# the crowding that the routing stages will meet and the slack on routed wires.
source $::env(FASTROUTE_TCL)
# The router writes the congestion report only when the route leaves markers, so an earlier file is removed first
# and a missing one means a route without overflow.
set congestion_file $::env(REPORTS_DIR)/3_7_congestion.rpt
file delete $congestion_file
global_route -allow_congestion -congestion_report_file $congestion_file
estimate_parasitics -global_routing
set overflow 0
set edges 0
if {[file exists $congestion_file]} {
  set channel [open $congestion_file]
  while {[gets $channel line] >= 0} {
    if {[regexp {congestion:(\d+)} $line -> tracks]} {
      incr overflow $tracks
      incr edges
    }
  }
  close $channel
  set markers "overflow $overflow tracks on $edges gcell edges"
} else {
  set markers "no congestion markers"
}
set report [open $::env(PLACE_REPORT) a]
puts $report [format "global route: %s; worst setup %.1f ps, total %.1f ps on routed wires" \
  $markers [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
close $report
