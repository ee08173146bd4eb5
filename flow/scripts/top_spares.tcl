# SPARE DESIGN
# The group of the partition's spares (flow/scripts/partition_spares.tcl), with the top's scan flop and tie cell, which
# are the same masters. The top's rows lie in the south band (0 to 48.6 um) and the spine (86.4 to 146.4 um across,
# up the die). A grid of 30 by 50 um, 10 um in from the rows' edges, has eight columns and fifteen lines. Its points
# on a partition are left out, which leaves eight groups in the band and two columns of fourteen in the spine: 36
# groups of 9 cells, 324 spare cells, about 1% of the top's placed cells. Every row site is then within about 30 um
# of a group.
set ::env(SPARE_PITCH) {30 50}
set ::env(SPARE_MARGIN) 10
set ::env(SPARE_PREFIX) spare
set ::env(SPARE_ON_BLOCKS) drop
set ::env(SPARE_CELLS) {
  nand2 NAND2x1_ASAP7_75t_R
  nor2 NOR2x1_ASAP7_75t_R
  inv INVx1_ASAP7_75t_R
  aoi21 AOI21x1_ASAP7_75t_R
  oai21 OAI21x1_ASAP7_75t_R
  tielo TIELOx1_ASAP7_75t_L
  ao22 AO22x1_ASAP7_75t_R
  buf BUFx2_ASAP7_75t_R
  flop SDFHx1_ASAP7_75t_L
}

# ROUTED TOP
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_SOURCE)
read_sdc $::env(ECO_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(ESTIMATE_RULES_TCL)
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]

set scripts [file dirname [info script]]
source $scripts/spares.tcl
source $scripts/eco_route.tcl

# SPARES
lassign [insert_spares] spares removed
eco_route -output_drc $::env(REPORTS_DIR)/6_0_spares_drc.rpt -verbose 1

# REPORT
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $::env(REPORTS_DIR)/spares.rpt w]
puts $report [format "%-12s %8s %8s %-6s" group x_um y_um orient]
set first_kind [lindex $::env(SPARE_CELLS) 0]
foreach inst $spares {
  if {![regexp "^(.*)_$first_kind\$" [$inst getName] -> group]} continue
  lassign [$inst getLocation] x y
  puts $report [format "%-12s %8.3f %8.3f %-6s" $group [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [$inst getOrient]]
}
puts $report "removed [llength $removed]: [lsort -dictionary $removed]"
close $report

write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(ECO_SDC) $::env(RESULTS_DIR)/6_1_fill.sdc
