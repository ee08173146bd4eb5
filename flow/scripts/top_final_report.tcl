source [file join [file dirname [info script]] final_report.tcl]

# SETUP BY PIPELINE STAGE
set ::env(TOP_STAGE_PARASITICS) extracted
source [file join [file dirname [info script]] top_place_report.tcl]
