# LIBRARIES
# One corner in a session, because with several loaded the fast model took the slow clock-to-output. A partition
# is read as its own hand-off model of the same corner and mode, in place of the flow's view.
set corner $::env(HANDOFF_CORNER)
define_corners $corner
foreach library $::env([string toupper $corner]_LIB_FILES) {
  if {[string match $::env(HANDOFF_SKIP_LIBS) [file tail $library]]} continue
  read_liberty -corner $corner $library
}
foreach library $::env(HANDOFF_BLOCK_LIBS) {
  read_liberty -corner $corner $library
}
read_db $::env(HANDOFF_ODB)

# CONSTRAINTS AND PARASITICS
# The mode's sign-off constraints without set_driving_cell, which the model would count into every arc from the
# clock port. The clocks are propagated, so the port budgets count from the mean arrival of the routed tree.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(HANDOFF_SPEF)

# PORTS OUT OF THE MODE
# The chains do not run in the functional mode, yet holding scan_en at 0 leaves them timed: the scan flops keep an
# unconditional check on SI beside those under SE, and each chain ends on a functional register that drives
# scan_out. The cells on the mode's scan port nets are therefore taken out of the timing, because a disabled port
# leaves the model unchanged.
foreach port [get_ports -quiet $::env(HANDOFF_OFF_PORTS)] {
  set_disable_timing [get_pins -of_objects [get_nets -of_objects $port]]
}

# TIMING MODEL
write_timing_model -corner $corner -library_name $::env(HANDOFF_LIBRARY) $::env(HANDOFF_LIB)
