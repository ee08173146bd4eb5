# OUTLINE
# The die height must be a whole number of supply strap pitches, so that the
# top's straps land on those of every bank, and a whole number of rows.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set width [expr {[$die dx] / double($dbu)}]
set height [expr {[$die dy] / double($dbu)}]
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]

foreach {name step} [list "strap pitch" $::env(PDN_STRAP_PITCH) "row height" $row_height] {
  set count [expr {$height / $step}]
  if {abs($count - round($count)) > 1e-6} {
    error "die height $height um is no multiple of the $name ($step um)"
  }
}

# UTILIZATION
set macro_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu) / $dbu}]
puts [format "die %.3f x %.3f um, core %.0f um2, macros %.0f um2, cells %.0f um2, utilization %.1f%%" \
  $width $height $core_area $macro_area $cell_area [expr {100 * ($macro_area + $cell_area) / $core_area}]]
