# SETUP BY PIPELINE STAGE
# Each stage is found from the ports and the partition pins: X registers drive the partitions' request pins, O
# registers drive the client response ports, P registers take the client request ports. Only the data pins of
# registers count; the scan inputs are timed by the shift mode.
set parasitics [expr {[info exists ::env(TOP_STAGE_PARASITICS)] ? $::env(TOP_STAGE_PARASITICS) : "placement"}]
set report $::env(REPORTS_DIR)/top_stages_$parasitics.rpt
set paths $::env(REPORTS_DIR)/top_stage_paths_$parasitics.rpt
if {$parasitics eq "placement"} {
  estimate_parasitics -placement
}

set request_inputs [get_ports {c*_req_valid c*_req_write c*_req_addr[*] c*_req_be[*] c*_req_wdata[*]}]
set response_outputs [get_ports {c*_rsp_valid c*_rsp_rdata[*] c*_rsp_status[*]}]
set bank_requests [get_pins {u_bank*/req_* u_bank*/rst_n}]
set bank_responses [get_pins {u_bank*/rsp_*}]
proc data_pins {cells} {
  get_pins -of_objects $cells -filter "name == D"
}
set x_registers [data_pins [get_cells -of_objects [get_fanin -to $bank_requests -startpoints_only]]]
set o_registers [data_pins [get_cells -of_objects [get_fanin -to $response_outputs -startpoints_only]]]
set p_registers [data_pins [get_cells -of_objects [get_fanout -from $request_inputs -endpoints_only]]]

proc stage_slack {name args} {
  upvar report report paths paths
  set worst ""
  set total 0.0
  set failing 0
  set ends [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 {*}$args]
  foreach end $ends {
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr failing
    }
  }
  set out [open $report a]
  puts $out [format "%-36s %6d %8s %10.1f %7d" $name [llength $ends] \
    [expr {$worst eq "" ? "-" : [format %.1f $worst]}] $total $failing]
  close $out
  set out [open $paths a]
  puts $out "\n#### $name"
  close $out
  report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 {*}$args >> $paths
}

file delete $report $paths
set out [open $report w]
puts $out "SETUP AT SS (ps), $parasitics parasitics"
puts $out [format "%-36s %6s %8s %10s %7s" stage ends wns tns failing]
close $out
stage_slack "P client ports to port registers" -from $request_inputs
stage_slack "P ready to client ports" -to [get_ports c*_req_ready]
stage_slack "P port registers" -to $p_registers
stage_slack "X crossbar to bank request register" -to $x_registers
stage_slack "spine: X register to bank pins" -to $bank_requests
stage_slack "spine: bank pins to O register" -from $bank_responses -to $o_registers
stage_slack "spine: bank pins to other registers" -from $bank_responses
stage_slack "O response register to client ports" -to $response_outputs
stage_slack "all ends, clk" -to [get_clocks clk]
stage_slack "all ends, aclk" -to [get_clocks aclk]

# SIZE
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set area_unit [expr {double($dbu) * $dbu}]
set cells 0
set registers 0
set buffers 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / $area_unit}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[$master getType] in {CORE_WELLTAP ENDCAP}} continue
  incr cells
  set cell_area [expr {$cell_area + $area}]
  set name [$master getName]
  if {[string match DFF* $name] || [string match SDF* $name]} {
    incr registers
  } elseif {[string match BUF* $name] || [string match INV* $name]} {
    incr buffers
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / $area_unit}]
set out [open $report a]
puts $out [format "cells %d (registers %d, buffers and inverters %d), without taps and partitions" \
  $cells $registers $buffers]
puts $out [format "cell area %.1f um2 over %.1f um2 of core outside the partitions: %.1f %%" \
  $cell_area [expr {$core_area - $macro_area}] [expr {100 * $cell_area / ($core_area - $macro_area)}]]
close $out
