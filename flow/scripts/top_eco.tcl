# THE TOP'S ECO
# From the routed database of the earlier release: the functional patch that ECO_PATCH holds, the spare groups when
# ECO_SPARES is 1, and an incremental route of the nets that have no wire. The result is written as the flow
# variant's 6_1_fill.odb, from which the stock report and GDS steps go on.
# SPARE DESIGN
# The group of the partition's spares (flow/scripts/partition_spares.tcl), with the top's scan flop and tie cell, which
# are the same masters. The top's rows lie in the south band (0 to 48.6 um) and the spine (86.4 to 146.4 um across,
# up the die). A grid of 30 by 50 um, 10 um in from the rows' edges, has eight columns and fifteen lines; its points
# on a partition are left out, which leaves eight groups in the band and two columns of fourteen in the spine: 36
# groups of 9 cells, 324 spare cells for the top's 32,883 placed cells (1.0%). Every row site is then within about
# 30 um of a group.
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

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_SOURCE)
read_sdc $::env(ECO_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(ESTIMATE_RULES_TCL)
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]

set scripts [file dirname [info script]]
source $scripts/eco_logic.tcl
source $scripts/spares.tcl
source $scripts/eco_route.tcl

set block [ord::get_db_block]
set before [dict create cells 0 area 0]
proc cell_figures {} {
  set cells 0
  set area 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER" || [$master isBlock]} continue
    incr cells
    incr area [expr {[$master getWidth] * [$master getHeight]}]
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list $cells [expr {$area / double($dbu * $dbu)}]
}
lassign [cell_figures] cells_before area_before

# FILL
# Fill and decap cells give way to the new cells, and the gaps are filled again after routing.
set fill 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    odb::dbInst_destroy $inst
    incr fill
  }
}
puts "eco: $fill fill and decap cells taken out"

# PATCH
eco_snapshot
source $::env(ECO_PATCH)
eco::register_data
eco::sweep
puts "eco: [llength $eco::created] cells added, [llength $eco::removed] swept with $eco::removed_nets nets"
eco_place_new
eco_join_registers
eco_retap
eco_repair

# SPARES
set spares {}
if {$::env(ECO_SPARES)} {
  lassign [insert_spares] spares removed_fill
}

# ROUTE
eco_release_changed
eco_route -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -verbose 1

lassign [cell_figures] cells_after area_after
puts [format "eco: placed cells %d -> %d, cell area %.1f -> %.1f um2" $cells_before $cells_after $area_before $area_after]

set report [open $::env(REPORTS_DIR)/eco.rpt w]
set added [lmap name [dict keys $eco::created_names] { expr {[$block findInst $name] ne "NULL" ? $name : [continue]} }]
puts $report "added [llength $added]: [lsort -dictionary $added]"
puts $report "removed [llength $eco::removed]: [lsort -dictionary $eco::removed]"
puts $report "spares [llength $spares]"
close $report

write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(ECO_SDC) $::env(RESULTS_DIR)/6_1_fill.sdc
