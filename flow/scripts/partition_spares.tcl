# SPARE DESIGN
# A group holds NAND2x1, NOR2x1, INVx1, AOI21x1, OAI21x1, AO22x1 and BUFx2 in
# RVT, the scan flop of the partition's chains (SDFHx1_ASAP7_75t_L) and the
# partition's tie-low cell (TIELOx1_ASAP7_75t_L), 73 sites or 3.94 um side by
# side. The library has no 2:1 mux, so AO22 with the group's inverter serves as
# one. The tie cell stands in the middle, nearest the most inputs.
#
# The rows span 86.4 by 345.6 um. A pitch of 43.2 by 31.4 um, 10 um in from
# their edges, gives 2 columns and 11 lines: 22 groups for 22,294 placed
# cells, or 1%. Every row site then lies within 27 um of a group. The west
# column falls on the large macros, so its groups move to the nearest free
# sites, in the full-width rows at the bottom and top and in the rows under
# the small macros.
set ::env(SPARE_PITCH) {43.2 31.4}
set ::env(SPARE_MARGIN) 10
set ::env(SPARE_PREFIX) spare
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

# ROUTED PARTITION
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_SOURCE)
read_sdc $::env(ECO_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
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
