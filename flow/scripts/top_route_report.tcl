source [file join [file dirname [info script]] route_report.tcl]

# DOWNSIZING
# Cells on paths with more than DOWNSIZE_SETUP_MARGIN of setup slack at the slow corner are made smaller or slower
# (LVT to RVT) on the extracted routed design, and the touched nets are routed again. The router's extraction is read
# before and after for the log line. Nothing is repaired after it, and the final report gives the slack it leaves.
source $::env(ESTIMATE_RULES_TCL)
proc routed_figures {} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  list [rsz::design_area] [sta::worst_slack_cmd max] [sta::worst_slack_cmd min]
}
lassign [routed_figures] area_before setup_before hold_before

# The far pair's input pins time 14 to 18 ps lower on the sign-off's extraction, which adds via resistance, than
# on the router's, so the cells of the paths into them keep their size.
set far_inputs {}
foreach bank {u_bank2 u_bank3} {
  foreach pin [get_pins $bank/*] {
    if {[get_property $pin direction] eq "input" && ![get_property $pin is_clock]} {
      lappend far_inputs $pin
    }
  }
}
set far_cells {}
foreach cell [get_fanin -to $far_inputs -flat -only_cells] {
  if {[get_full_name $cell] ne ""} {
    lappend far_cells $cell
  }
}
puts "downsizing: [llength $far_cells] cells on paths into the far pair kept"

global_route -start_incremental
source $::env(ECO_SIZES_TCL)
set_dont_touch $far_cells
repair_timing -recover_power 100 -setup_margin $::env(DOWNSIZE_SETUP_MARGIN)
detailed_placement
global_route -end_incremental
detailed_route {*}$::all_args
unset_dont_touch $far_cells
lassign [routed_figures] area_after setup_after hold_after
puts [format "downsizing: cell area %.1f -> %.1f um2, setup %.1f -> %.1f ps, hold %.1f -> %.1f ps" \
  [expr {$area_before * 1e12}] [expr {$area_after * 1e12}] [expr {$setup_before * 1e12}] [expr {$setup_after * 1e12}] \
  [expr {$hold_before * 1e12}] [expr {$hold_after * 1e12}]]
