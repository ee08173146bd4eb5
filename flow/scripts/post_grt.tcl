# FINAL GLOBAL ROUTE
# The repairs after the first route reroute their nets in a few incremental
# passes, which left up to ten edges one track over. A full route of the
# repaired design clears them before detailed routing reads the guides.
global_route {*}$::env(GLOBAL_ROUTE_ARGS) -congestion_report_file $::env(REPORTS_DIR)/congestion_final.rpt
estimate_parasitics -global_routing

source [file join [file dirname [info script]] stage_report.tcl]
report_stage_slack global_route
report_clock_skew
