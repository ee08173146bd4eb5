# SRAM CLOCK PINS
# Each macro gets a clock buffer of its own on a net of the ungated register
# tree (buffers and an even number of inverters from the port), chosen so that
# the macro's clock arrives close to the mean arrival at the registers.
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set tree_nets {}
set frontier [list [list $clock_net 0]]
while {[llength $frontier]} {
  set next {}
  foreach item $frontier {
    lassign $item net inverted
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} continue
      set inst [$pin getInst]
      if {[regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName] kind]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [list [$output getNet] [expr {$inverted ^ [string match *INV $kind]}]]
            if {!($inverted ^ [string match *INV $kind])} {
              lappend tree_nets [list [$output getNet] $output]
            }
          }
        }
      }
    }
  }
  set frontier $next
}

set total 0.0
set registers 0
foreach pin [all_registers -edge_triggered -clock_pins] {
  # The SRAM clock pins, still off the tree, have no arrival.
  set arrival [get_property $pin arrival_max]
  if {$arrival eq "" || abs($arrival) > 1e20} continue
  set total [expr {$total + $arrival}]
  incr registers
}
set target [expr {$total / $registers}]

# The buffer stands beside the driver of the tree net that it hangs on, so the
# long wire to the macro is its own and not the tree's. A first guess of
# 30 ps for the buffer and 0.6 ps a um of wire at the slow corner picks that
# net. Three more rounds measure the macro's arrival, fit the wire's share to
# it and pick again.
proc tree_arrival {iterm} {
  get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max
}

proc tree_distance {iterm pin_x pin_y} {
  lassign [[$iterm getInst] getLocation] x y
  expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double([[ord::get_db_block] getDefUnits])}
}

proc nearest_tree_net {tree_nets wanted pin_x pin_y wire_delay} {
  set best ""
  set best_error 1e30
  foreach item $tree_nets {
    set driver [lindex $item 1]
    set arrival [expr {[tree_arrival $driver] + $wire_delay * [tree_distance $driver $pin_x $pin_y]}]
    set error [expr {abs($arrival - $wanted)}]
    if {$error < $best_error} {
      set best $item
      set best_error $error
    }
  }
  return $best
}

set buffer_delay 30.0
set master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set sram_buffers {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  set pin_box [$pin getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set name "sram_clkbuf_[string map {. _} [$inst getName]]"
  set buffer [odb::dbInst_create $block $master $name]
  set buffer_net [odb::dbNet_create $block "${name}_net"]
  $buffer_net setSigType CLOCK
  [$buffer findITerm Y] connect $buffer_net
  $pin connect $buffer_net
  lassign [nearest_tree_net $tree_nets [expr {$target - $buffer_delay}] $pin_x $pin_y 0.6] net driver
  [$buffer findITerm A] connect $net
  $buffer setLocation {*}[[$driver getInst] getLocation]
  $buffer setPlacementStatus PLACED
  lappend sram_buffers [list $inst $buffer $pin_x $pin_y]
}
global_connect
detailed_placement
estimate_parasitics -placement

for {set round 0} {$round < 3} {incr round} {
  foreach item $sram_buffers {
    lassign $item inst buffer pin_x pin_y
    set input [$buffer findITerm A]
    set parent_driver [lindex [lsearch -inline -index 0 $tree_nets [$input getNet]] 1]
    set stage_delay [expr {[get_property [get_pins [$inst getName]/clk] arrival_max] - [tree_arrival $parent_driver]}]
    set distance [expr {max([tree_distance $parent_driver $pin_x $pin_y], 1.0)}]
    set wire_delay [expr {max($stage_delay - $buffer_delay, 0.0) / $distance}]
    lassign [nearest_tree_net $tree_nets [expr {$target - $buffer_delay}] $pin_x $pin_y $wire_delay] net driver
    if {$net eq [$input getNet]} continue
    $input disconnect
    $input connect $net
    $buffer setLocation {*}[[$driver getInst] getLocation]
  }
  detailed_placement
  estimate_parasitics -placement
}

puts [format "mean register clock arrival %.1f ps" $target]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [get_pins [$inst getName]/clk]
  puts [format "%-30s clock arrival %.1f ps" [$inst getName] [get_property $pin arrival_max]]
}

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
