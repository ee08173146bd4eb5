source [file join [file dirname [info script]] top_estimates.tcl]

# SPINE REPEATERS
# Each wire between a partition pin and its far end gets repeaters at even steps of at most SPINE_REPEATER_STEP. They
# stand in columns spread evenly over the spine half of their partition, ordered by pin height, so that the wires do
# not crowd one edge. The wires from the pin to the last repeater are kept from the repairs, which had buffered them
# every 70 to 90 um with x1 to x3 cells.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set step $::env(SPINE_REPEATER_STEP)
set cell $::env(SPINE_REPEATER_CELL)

proc pin_xy {pin dbu} {
  lassign [$pin getAvgXY] found x y
  if {!$found} {
    set box [[$pin getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]
}

proc instance_name {object} {
  if {[catch {$object getName} name]} {
    set name [get_full_name $object]
  }
  return $name
}

# SPINE HALVES
set west_edge [expr {[[[$block findInst u_bank0] getBBox] xMax] / double($dbu)}]
set east_edge [expr {[[[$block findInst u_bank1] getBBox] xMin] / double($dbu)}]
set middle [expr {($west_edge + $east_edge) / 2.0}]
set halves [dict create \
  west [list [expr {$west_edge + 1.0}] [expr {$middle - 0.5}]] \
  east [list [expr {$middle + 0.5}] [expr {$east_edge - 1.0}]]]

# PLAN
# A request wire runs from its driver to the partition pin, a response wire from the pin to the middle of its loads.
set plans [dict create west {} east {}]
foreach bank {u_bank0 u_bank1 u_bank2 u_bank3} {
  set side [expr {$bank in {u_bank0 u_bank2} ? "west" : "east"}]
  foreach pin [[$block findInst $bank] getITerms] {
    set net [$pin getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set pin_name $bank/[[$pin getMTerm] getName]
    if {[[$pin getMTerm] getName] in {clk aclk scan_en}} continue
    set bank_xy [pin_xy $pin $dbu]
    set ends {}
    foreach other [$net getITerms] {
      if {$other eq $pin} continue
      if {[$pin isInputSignal] ? [$other isOutputSignal] : [$other isInputSignal]} {
        lappend ends [pin_xy $other $dbu]
      }
    }
    if {![llength $ends]} continue
    set x 0.0
    set y 0.0
    foreach end $ends {
      set x [expr {$x + [lindex $end 0] / [llength $ends]}]
      set y [expr {$y + [lindex $end 1] / [llength $ends]}]
    }
    set length [expr {abs($y - [lindex $bank_xy 1]) + abs($x - [lindex $bank_xy 0])}]
    set count [expr {int(ceil($length / $step)) - 1}]
    if {$count < 1} continue
    dict lappend plans $side [list [lindex $bank_xy 1] $bank $pin_name [$pin isInputSignal] $y $count]
  }
}

# BUILD
set repeaters 0
set chains 0
set kept_nets 0
foreach side {west east} {
  lassign [dict get $halves $side] low high
  set side_plans [lsort -real -index 0 [dict get $plans $side]]
  set index 0
  foreach plan $side_plans {
    lassign $plan pin_y bank pin_name input end_y count
    set column [expr {$low + ($high - $low) * ($index + 0.5) / [llength $side_plans]}]
    incr index

    # A request chain grows from the pin toward the driver, a response chain from the loads toward the pin.
    set buffers {}
    set load_pins [list [get_pins $pin_name]]
    for {set k 1} {$k <= $count} {incr k} {
      set share [expr {($input ? $k : $count + 1 - $k) / double($count + 1)}]
      set point [list $column [expr {$pin_y + ($end_y - $pin_y) * $share}]]
      if {$input} {
        set buffer [insert_buffer -buffer_cell $cell -load_pins $load_pins -location $point \
                      -buffer_name spine -net_name spine_net]
        set load_pins [list [get_pins [instance_name $buffer]/A]]
      } else {
        set buffer [insert_buffer -buffer_cell $cell -net [get_nets -of_objects [get_pins $pin_name]] \
                      -location $point -buffer_name spine -net_name spine_net]
      }
      lappend buffers [instance_name $buffer]
      incr repeaters
    }
    incr chains

    # The wires from the partition pin to the last repeater are the spine's own and stay as built.
    set owners [concat [list $bank] $buffers]
    foreach buffer $buffers {
      foreach net [get_nets -of_objects [get_pins $buffer/*]] {
        set cells [lmap other [get_pins -of_objects $net] {get_full_name [get_cells -of_objects $other]}]
        set outside 0
        foreach owner $cells {
          if {$owner ni $owners} {
            incr outside
          }
        }
        if {!$outside} {
          set_dont_touch $net
          incr kept_nets
        }
      }
    }
  }
}
puts "spine repeaters: $repeaters on $chains wires, step $step um, $cell, $kept_nets nets kept"
