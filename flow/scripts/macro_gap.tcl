# GAPS BETWEEN ROW GROUPS
# Where two bands meet, the lowest pin of the upper macro (rd_out[0], 0.048 um
# above its edge) lies within the wide-metal spacing of the lower macro's M4
# obstruction, which left one router violation at each such pin. Every band
# moves up by four M4 pitches for each band below it, the stack is centered
# again, and the channel blockages move with their macros.
set block [ord::get_db_block]
set pitch [[[ord::get_db_tech] findLayer M4] getPitchY]
set gap [expr {4 * $pitch}]

set groups {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  regexp {group(\d+)} [$inst getName] -> group
  lappend groups $group
}
set groups [lsort -integer -unique $groups]
set shift_to_centre [expr {([llength $groups] - 1) * $gap / 2 / $pitch * $pitch}]

set bands {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  regexp {group(\d+)} [$inst getName] -> group
  set box [$inst getBBox]
  dict lappend bands $group [list [$box yMin] [$box yMax]]
  set shift [expr {$group * $gap - $shift_to_centre}]
  lassign [$inst getLocation] x y
  set status [$inst getPlacementStatus]
  $inst setPlacementStatus PLACED
  $inst setLocation $x [expr {$y + $shift}]
  $inst setPlacementStatus $status
}

set moves {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  set middle [expr {([$box yMin] + [$box yMax]) / 2}]
  dict for {group spans} $bands {
    foreach span $spans {
      if {$middle >= [lindex $span 0] && $middle <= [lindex $span 1]} {
        lappend moves [list $blockage [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
          [expr {$group * $gap - $shift_to_centre}]]
        break
      }
    }
  }
}
foreach move [lsort -unique $moves] {
  lassign $move blockage x_min y_min x_max y_max shift
  odb::dbBlockage_destroy $blockage
  odb::dbBlockage_create $block $x_min [expr {$y_min + $shift}] $x_max [expr {$y_max + $shift}]
}
