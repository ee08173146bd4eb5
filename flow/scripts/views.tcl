source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(VIEWS_SOURCE).odb
read_sdc $::env(VIEWS_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# PARASITICS
# From the clock tree on the clocks are propagated, and a routed source
# brings its extracted parasitics.
regexp {^(\d+)_} $::env(VIEWS_SOURCE) -> step
if {$step >= 4} {
  set_propagated_clock [all_clocks]
}
set spef $::env(RESULTS_DIR)/$::env(VIEWS_SOURCE).spef
if {[file exists $spef]} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}

# TIMING MODEL
# The model would hold the clock's source latency, which the top adds itself.
set corner $::env(CORNERS)
set_clock_latency -source 0 [all_clocks]
write_timing_model -corner $corner -library_name $::env(DESIGN_NAME)_$corner \
  $::env(VIEWS_DIR)/$::env(DESIGN_NAME)_$corner.lib

# ABSTRACT
# Every layer that the block uses is blocked over its whole area, and the M6
# supply straps stay as its VDD and VSS pins, which the top's grid lands on.
if {$corner eq $::env(ABSTRACT_CORNER)} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/$::env(DESIGN_NAME).lef
}
