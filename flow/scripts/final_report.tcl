# PARASITICS BY CORNER
# The stock report reads the extracted parasitics once, which left hold at the
# fast corner a few ps off sign-off. Each corner reads them again here.
set spef $::env(RESULTS_DIR)/6_final.spef
foreach corner [sta::corners] {
  read_spef -corner [$corner name] $spef
}

source [file join [file dirname [info script]] stage_report.tcl]
report_stage_slack final
report_clock_skew
report_clock_latency

# AREA AND UTILIZATION
# The cell area leaves out fill, decap and taps. Utilization counts cells,
# taps and macros over the core.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  set name [$master getName]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[string match TAPCELL* $name]} {
    set tap_area [expr {$tap_area + $area}]
  } elseif {![regexp {^(FILLER|DECAP)} $name]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu) / $dbu}]
set file [open $::env(REPORTS_DIR)/slack_final.txt a]
puts $file [format "final         cells %.0f um2, taps %.0f um2, macros %.0f um2, core %.0f um2, utilization %.1f%%" \
  $cell_area $tap_area $macro_area $core_area [expr {100 * ($cell_area + $tap_area + $macro_area) / $core_area}]]
close $file
