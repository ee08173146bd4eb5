# CLOCK WIRES
# The trees are routed on M5 and above, whose resistance is well below the platform's estimate for clock wires.
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
source [file join [file dirname [info script]] top_estimates.tcl]
