# SCAN ENABLE
# scan_en is held by case analysis, so the repairs leave its buffer tree alone, and leaves of 21 to 40 loads on
# small buffers ended up to 9 ps over the 320 ps slew limit at sign-off. Without the case analysis, each buffer of the
# tree whose loads see more than 240 ps at the slow corner is sized up one step. A repair_design of the whole design
# there buffered 2,300 nets as long wires and lost 250 ps of setup.
set block [ord::get_db_block]
set sizes {BUFx2 BUFx3 BUFx4f BUFx6f BUFx8 BUFx10 BUFx12f BUFx16f}
unset_case_analysis [get_ports scan_en]
estimate_parasitics -global_routing
set resized 0
set frontier [list [[$block findBTerm scan_en] getNet]]
while {[llength $frontier]} {
  set next {}
  foreach net $frontier {
    set driver ""
    set worst 0.0
    foreach pin [$net getITerms] {
      set inst [$pin getInst]
      if {[$pin isOutputSignal]} {
        set driver $inst
        continue
      }
      set slew [get_property [get_pins [$inst getName]/[[$pin getMTerm] getName]] slew_max]
      set worst [expr {max($worst, $slew)}]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    if {$driver eq "" || $worst <= 240.0} continue
    lassign [split [[$driver getMaster] getName] _] size
    set step [lsearch $sizes $size]
    if {$step < 0 || $step == [llength $sizes] - 1} continue
    set bigger [string map [list ${size}_ [lindex $sizes [expr {$step + 1}]]_] [[$driver getMaster] getName]]
    $driver swapMaster [[ord::get_db] findMaster $bigger]
    incr resized
  }
  set frontier $next
}
set_case_analysis 0 [get_ports scan_en]
puts "scan enable buffers sized up: $resized"
detailed_placement

# FINAL GLOBAL ROUTE
# The repairs after the first route reroute their nets in incremental passes. A full route of the repaired design
# then sets the guides that detailed routing reads. With the flow's 30 rounds it left two edges a track over the
# adjusted capacity, and with 100 rounds one.
global_route -congestion_iterations 100 -verbose -congestion_report_file $::env(REPORTS_DIR)/congestion_final.rpt
estimate_parasitics -global_routing

source [file join [file dirname [info script]] stage_report.tcl]
report_stage_slack global_route
report_clock_skew

# SETUP BY PIPELINE STAGE
set ::env(TOP_STAGE_PARASITICS) global_route
source [file join [file dirname [info script]] top_place_report.tcl]
