# GLOBAL CONNECTIONS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# PARTITION STRAPS
# The M8 straps lie over the partitions' M6 supply straps, and the top's own M6 straps continue them through the
# spine, so both follow the M6 straps of the placed u_bank0.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_bottom [expr {[[$block getCoreArea] yMin] / double($dbu)}]
set bank [$block findInst u_bank0]
set bank_bottom [expr {[lindex [$bank getLocation] 1] / double($dbu)}]
foreach net {VDD VSS} {
  set bottoms($net) {}
  foreach mpin [[[$bank getMaster] findMTerm $net] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] eq "M6"} {
        lappend bottoms($net) [expr {[$box yMin] / double($dbu)}]
        set strap_width [expr {[$box getDY] / double($dbu)}]
      }
    }
  }
  set bottoms($net) [lsort -real -unique $bottoms($net)]
}
set strap_pitch [expr {[lindex $bottoms(VDD) 1] - [lindex $bottoms(VDD) 0]}]
foreach net {VDD VSS} {
  set phase($net) [expr {fmod($bank_bottom + [lindex $bottoms($net) 0] - $core_bottom, $strap_pitch)}]
}
if {$phase(VDD) < $phase(VSS)} {
  set m6_first POWER
  set m6_offset $phase(VDD)
} else {
  set m6_first GROUND
  set m6_offset $phase(VSS)
}
set strap_gap [expr {abs($phase(VSS) - $phase(VDD)) - $strap_width}]

# M8 takes every other M6 pair: VDD centred on a VDD strap, VSS on the VSS strap of the next pair.
set m8_width 1.6
set m8_pitch [expr {2 * $strap_pitch}]
set m8_offset(VDD) [expr {$phase(VDD) + ($strap_width - $m8_width) / 2 + $strap_pitch}]
set m8_offset(VSS) [expr {$phase(VSS) + ($strap_width - $m8_width) / 2 + 2 * $strap_pitch}]
puts [format "Grid: M6 pitch %.3f, VDD at %.3f, VSS at %.3f; M8 pitch %.3f, VDD at %.3f, VSS at %.3f" \
  $strap_pitch $phase(VDD) $phase(VSS) $m8_pitch $m8_offset(VDD) $m8_offset(VSS)]

# STANDARD CELL GRID
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset 0.3
add_pdn_stripe -grid top -layer M6 -width $strap_width -spacing $strap_gap -pitch $strap_pitch -offset $m6_offset \
  -starts_with $m6_first
add_pdn_stripe -grid top -layer M8 -width $m8_width -pitch $m8_pitch -offset $m8_offset(VDD) -nets VDD
add_pdn_stripe -grid top -layer M8 -width $m8_width -pitch $m8_pitch -offset $m8_offset(VSS) -nets VSS
# M7 joins M6 to M8 through narrow straps, which stack the vias where they cross a pair. Vias along the whole of
# every M6 and M8 overlap closed M7 to signals: the first global route overflowed by 27,606 tracks with M7 at 8%.
add_pdn_stripe -grid top -layer M7 -width 0.288 -spacing 5.112 -pitch 10.8 -offset 2.556 -starts_with POWER
# Under each 16 um bump pad lie two or three M9 straps of its net.
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.1 -pitch $strap_pitch -offset 1.6 -starts_with POWER
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# Wider cut pitches than the via generator's defaults, which break the kit's V6 and V8 spacing rules.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# PARTITION GRID
define_pdn_grid -name bank -macro -cells ocm_bank -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid bank -layers {M6 M7} -cut_pitch 0.078
