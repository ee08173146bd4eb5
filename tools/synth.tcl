# SETTINGS
set design $::env(DESIGN_NAME)
set out $::env(SYNTH_DIR)
set_thread_count $::env(SYNTH_THREADS)

# LIBRARIES
# The first library sets the units (ps, fF), so the SRAM views, which are in ns, come last.
foreach lib $::env(SYNTH_LIB_FILES) {
  read_liberty $lib
}
set_dont_use $::env(SYNTH_DONT_USE)
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
flow_source $::env(PLATFORM_DIR)/setRC.tcl

# DESIGN
read_rtl -top $design {*}$::env(VERILOG_FILES)
# For counts by module only (flow.mk synth-modules): each module stays a group of its cells, with logic still
# optimised over the borders, so that the cells are those of the flat build.
if {[info exists ::env(SYNTH_KEEP_MODULES)]} {
  set_keep_hierarchy -all -across
}

# Registers keep their names and polarity, so that the scan, equivalence and register checks can pair them.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_reset_inputs $::env(RESET_INPUTS)
link_design

# CONSTRAINTS
read_sdc -read_dir $::env(SIGNOFF_SDC_DIR) -read_dir [file dirname $::env(SDC_FILE)] $::env(SDC_FILE)

# The RTL instantiates its clock gates; an always-open gate would be swept without this.
set clock_gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $clock_gates]} {
  set_dont_touch $clock_gates
}

# BUILD
synthesize -effort $::env(SYNTH_EFFORT) -stages $out/stages

# RESULTS
report_results > $out/synth_results.txt
report_cell_usage > $out/synth_cells.txt
report_checks -path_count 20 -group_path_count 20 > $out/synth_paths.txt
write_netlist $out/$design.v
write_register_record $out/$design.registers.tsv

# SUMMARY
set cells 0
set flops 0
set macros 0
set area 0.0
set threshold {L 0 R 0 SL 0}
foreach cell [get_cells *] {
  set ref [get_property $cell ref_name]
  if {[get_property $cell is_macro]} {
    incr macros
    continue
  }
  incr cells
  set area [expr {$area + [get_property $cell area]}]
  if {[string match DFF* $ref]} {
    incr flops
  }
  if {[regexp {_ASAP7_75t_(SL|L|R)$} $ref -> vt]} {
    dict incr threshold $vt
  }
}
set summary [open $out/synth_summary.txt w]
puts $summary [format "cells %d (flops %d), macros %d, cell area %.0f um2" $cells $flops $macros $area]
puts $summary [format "threshold LVT %.1f%%, RVT %.1f%%, SLVT %.1f%%" \
  [expr {100.0 * [dict get $threshold L] / $cells}] [expr {100.0 * [dict get $threshold R] / $cells}] \
  [expr {100.0 * [dict get $threshold SL] / $cells}]]
close $summary
