source [file join [file dirname [info script]] dont_use.tcl]
source $::env(ESTIMATE_RULES_TCL)
