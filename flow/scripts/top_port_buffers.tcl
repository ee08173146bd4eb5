source $::env(ESTIMATE_RULES_TCL)
source [file join [file dirname [info script]] port_buffers.tcl]
