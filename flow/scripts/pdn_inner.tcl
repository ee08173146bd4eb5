source $::env(PDN_GRID_TCL)

# INNER COLUMN
# The rows east of the large macros, above and below the small ones, hold the
# hold and repair buffers of the macros' pins. Fed only by the M5 straps at the
# full pitch, they drew 0.83% of VDD at the workload, so the straps between the
# others reach from the large macros to the logic column as well. They stand
# clear of the large macros' rows halo, where no rail runs.
set inner_start 0
set inner_end 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set box [$inst getBBox]
  if {[$master getName] eq "fakeram_256x128"} {
    set inner_start [expr {max($inner_start, [$box xMax] / double($dbu))}]
  }
  set inner_end [expr {max($inner_end, [$box xMax] / double($dbu))}]
}
set inner_start [expr {$inner_start + $::env(MACRO_ROWS_HALO_X)}]
for {set k 1} {$k < $division} {incr k} {
  set offset [expr {$m5_offset + $k * $pitch / $division}]
  set offset [expr {$offset + ceil(($inner_start - $offset) / $pitch) * $pitch}]
  if {$offset >= $inner_end} continue
  set count [expr {int(($inner_end - $offset) / $pitch) + 1}]
  add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $pitch -offset $offset \
    -number_of_straps $count
}
