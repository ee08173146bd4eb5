# LIBRARIES AND LAYOUT
# One corner a session: the fast libraries for hold, the slow ones for setup.
foreach library $::env(HOLD_LIB_FILES) {
  read_liberty $library
}
read_db $::env(HOLD_ODB)
read_spef $::env(HOLD_SPEF)

# CONSTRAINTS
# The clock tree stands, so the sign-off's SDC procs measure the mean arrival and the port budgets count from it.
set ::clock_tree_built 1
read_sdc $::env(HOLD_SDC)
set_propagated_clock [all_clocks]

set clock [get_clocks $::env(HOLD_CLOCK)]
set clock_name [get_name $clock]
set rise [sta::time_sta_ui [lindex [$clock waveform] 0]]
set mean [mean_clock_arrival $clock_name]
set reference [lindex [at_mean_arrival $clock_name] end]

# CLOCK ARRIVAL AT EVERY REGISTER
# The arrival is midway between early and late, as the SDC procs take it. Macros are no sinks of the tree.
proc clock_arrival {pin clock_name rise} {
  with_output_to_variable text {report_arrival $pin}
  set head "($clock_name ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} {
    error "no rising arrival of $clock_name at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2 - $rise}]
}

set arrivals {}
foreach pin [all_registers -rise_clock $clock_name -edge_triggered -clock_pins] {
  set cell [$pin instance]
  if {[get_property $cell is_macro]} continue
  dict set arrivals [get_full_name $cell] [clock_arrival $pin $clock_name $rise]
}
if {![dict size $arrivals]} {
  error "no register of $clock_name"
}
set own_mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]

# REQUEST REGISTERS
# Every register whose data or scan pin a request input reaches, with its distance from the port's pin.
set block [ord::get_db_block]
set data_pins {}
foreach pin [all_registers -rise_clock $clock_name -edge_triggered -data_pins] {
  if {[get_property [$pin instance] is_macro]} continue
  dict set data_pins [get_full_name $pin] 1
}

# Walks forward through the combinational cells to the register inputs. Registers, clock gates and macros end
# the walk, because a gate's enable would otherwise go on through its clock into every register it feeds.
proc register_inputs {port data_pins} {
  set found {}
  set seen {}
  set nets [get_nets -of_objects $port]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach load [get_pins -of_objects $net -filter "direction == input"] {
        set cell [$load instance]
        set master [get_lib_cells -of_objects $cell]
        if {[get_property $master is_sequential] || [get_property $master is_clock_gate]} {
          if {[dict exists $data_pins [get_full_name $load]]} {
            lappend found $load
          }
          continue
        }
        set cell_name [get_full_name $cell]
        if {[dict exists $seen $cell_name] || [get_property $cell is_macro]} continue
        dict set seen $cell_name 1
        foreach output [get_pins -of_objects $cell -filter "direction == output"] {
          lappend next {*}[get_nets -quiet -of_objects $output]
        }
      }
    }
    set nets $next
  }
  return $found
}

set out [open $::env(HOLD_REPORT) w]
puts $out "# clock $clock_name, rise $rise, registers [dict size $arrivals]"
puts $out "# mean_clock_arrival $mean"
puts $out "# mean_over_registers $own_mean"
puts $out "# reference_pin [get_full_name $reference] [clock_arrival $reference $clock_name $rise]"
puts $out "# libraries $::env(HOLD_CORNER)"
puts $out [join {port register pin arrival minus_mean distance_um setup_slack hold_slack} "\t"]
set ports [get_ports $::env(HOLD_PORTS)]
if {![llength $ports]} {
  error "no port matches $::env(HOLD_PORTS)"
}

# Worst setup and hold slack at each register pin over the paths that start at these inputs, in ps.
proc input_slacks {ports delay} {
  set slacks {}
  foreach path_end [find_timing_paths -from $ports -path_delay $delay -group_path_count 1000000 \
                      -endpoint_path_count 1 -unique_paths_to_endpoint] {
    dict set slacks [get_full_name [$path_end pin]] [expr {[$path_end slack] * 1e12}]
  }
  return $slacks
}
set setup_slacks [input_slacks $ports max]
set hold_slacks [input_slacks $ports min]

set found 0
foreach port $ports {
  set port_name [get_full_name $port]
  set bterm [$block findBTerm $port_name]
  if {$bterm eq "NULL"} {
    error "no pin $port_name in the layout"
  }
  set box [$bterm getBBox]
  set port_x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set port_y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  foreach end [register_inputs $port $data_pins] {
    set end_name [get_full_name $end]
    set cell_name [get_full_name [$end instance]]
    set inst [$block findInst $cell_name]
    if {$inst eq "NULL"} {
      error "no instance $cell_name in the layout"
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set distance [expr {(abs($x - $port_x) + abs($y - $port_y)) / [$block getDbUnitsPerMicron]}]
    set arrival [dict get $arrivals $cell_name]
    puts $out [format "%s\t%s\t%s\t%.2f\t%.2f\t%.2f\t%.2f\t%.2f" $port_name $cell_name [get_property $end lib_pin_name] \
      $arrival [expr {$arrival - $mean}] $distance [dict get $setup_slacks $end_name] [dict get $hold_slacks $end_name]]
    incr found
  }
}
close $out
if {!$found} {
  error "no register takes $::env(HOLD_PORTS)"
}
puts "hold_arrival: $found request registers, mean arrival $mean"
