# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M5 runs north-south across the macros' M4 rails and M6 east-west, both at
# the strap pitch that the die height is a multiple of. The M6 straps are the
# supply pins of the block. The M5 offset keeps every strap clear of the ends
# of the macros' rails, where a strap would only half cover a rail and get no via.
set pitch $::env(PDN_STRAP_PITCH)
set m5_width 0.12
set m5_spacing 0.072
set m5_offset 2.0
define_pdn_grid -name core -voltage_domains CORE -pins $::env(PDN_PIN_LAYER)
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $pitch -offset $m5_offset

# LOGIC COLUMN
# East of the macros the cells draw their current through the thin M1 and M2
# rails, whose drop grows with the distance to the next M5 strap. There the M5
# pitch is divided by PDN_COLUMN_DIVISION with straps set between the others.
# They stop 1 um short of the east edge, to leave the pins' M4 access free.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set column_start 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set column_start [expr {max($column_start, [[$inst getBBox] xMax] / double($dbu))}]
  }
}
set column_end [expr {[[$block getCoreArea] xMax] / double($dbu) - 1.0 - 2 * $m5_width - $m5_spacing}]
set division $::env(PDN_COLUMN_DIVISION)
for {set k 1} {$k < $division} {incr k} {
  set offset [expr {$m5_offset + $k * $pitch / $division}]
  set offset [expr {$offset + ceil(($column_start - $offset) / $pitch) * $pitch}]
  set count [expr {int(($column_end - $offset) / $pitch) + 1}]
  add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $pitch -offset $offset \
    -number_of_straps $count
}

add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $pitch -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAM GRID
# The macros' M4 rails take vias to every M5 strap that crosses them.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram_256x128 fakeram7_256x34} \
  -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid sram -layers {M4 M5}
