source [file join [file dirname [info script]] dont_use.tcl]

# PORT BUFFERS
# Every switching port must meet one buffer and nothing else. Timing repair may replace a port's buffer by one of its
# own and later remove that one, which a partition run did on req_addr[9] at global route. Each port gets a buffer
# again where it has none, and its net is then kept from every later repair.
set block [ord::get_db_block]
set port_buffer_cell BUFx2_ASAP7_75t_R
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

proc port_net_pins {net} {
  set drivers {}
  set loads {}
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      lappend drivers $pin
    } else {
      lappend loads $pin
    }
  }
  list $drivers $loads
}

# The buffer goes beside the port's pin, so that the port's net stays short.
proc pin_location {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set dbu [[ord::get_db_block] getDefUnits]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

proc is_buffer {pin} {
  string match BUF* [[[$pin getInst] getMaster] getName]
}

set added 0
set moved 0
set kept 0
set port_buffer_reach 10.0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || $name in $clock_ports} continue
  lassign [port_net_pins $net] drivers loads

  if {[$bterm getIoType] eq "INPUT"} {
    if {![llength $loads]} continue
    if {[llength $loads] != 1 || ![is_buffer [lindex $loads 0]] || [llength [$net getBTerms]] != 1} {
      set pins [lmap pin $loads { get_pins [[$pin getInst] getName]/[[$pin getMTerm] getName] }]
      insert_buffer -buffer_cell $port_buffer_cell -load_pins $pins -location [pin_location $bterm] \
        -buffer_name port_buffer_$added -net_name port_net_$added
      incr added
    }
  } elseif {[$bterm getIoType] eq "OUTPUT"} {
    if {[llength $drivers] != 1} continue
    set driver [[lindex $drivers 0] getInst]
    # A tied output does not switch.
    if {[string match TIE* [[$driver getMaster] getName]]} continue
    if {![is_buffer [lindex $drivers 0]] || [llength $loads] || [llength [$net getBTerms]] != 1} {
      insert_buffer -buffer_cell $port_buffer_cell -load_pins [get_ports $name] -location [pin_location $bterm] \
        -buffer_name port_buffer_$added -net_name port_net_$added
      incr added
    }
  } else {
    continue
  }
  set net [$bterm getNet]
  $net setDoNotTouch 1
  incr kept

  # A port net is kept from repair, so its buffer must stand at the pin. The placer put some far from it, such as
  # the output buffers of the partitions' scan chains, which passed through the top, beside the partitions' pins.
  foreach pin [$net getITerms] {
    set inst [$pin getInst]
    lassign [pin_location $bterm] x y
    lassign [$inst getLocation] inst_x inst_y
    set dbu [$block getDefUnits]
    if {abs($inst_x / double($dbu) - $x) + abs($inst_y / double($dbu) - $y) > $port_buffer_reach} {
      $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
      incr moved
    }
  }
}
puts "port buffers added: $added, moved to their pins: $moved, port nets kept from repair: $kept"
if {$added || $moved} {
  detailed_placement
}
