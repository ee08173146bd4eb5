# ROUTED REPAIR
# The last violations are repaired on the routed database, by the router's own command from the tool folder. A
# database does not keep the barred cells, so the level's list is set first: without it, the repair at the top took
# in 306 HB delay cells and four xp cells that the list bars.
set_dont_use $::env(DONT_USE_CELLS)
source $::env(ROUTED_REPAIR_TCL)

# ROUTER VIOLATIONS
set count 0
set drc_file $::env(REPORTS_DIR)/5_route_drc.rpt
if {[file exists $drc_file]} {
  set channel [open $drc_file]
  while {[gets $channel line] >= 0} {
    if {[string match "violation type:*" $line]} {
      incr count
    }
  }
  close $channel
}
set file [open $::env(REPORTS_DIR)/slack_detail_route.txt w]
puts $file "detail_route  violations $count"
close $file
