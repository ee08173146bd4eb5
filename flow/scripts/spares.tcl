# Rows by their y, each with its segments {x_low x_high orient}, in dbu.
proc spare_rows {block} {
  set rows [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
  }
  return $rows
}

# Spans of the cells that a group must not overlap, and of the fill and decap
# cells that give way, by row y.
proc spare_occupancy {block rows row_height} {
  set fixed [dict create]
  set spacers [dict create]
  set row_ys [lsort -integer [dict keys $rows]]
  set first_y [lindex $row_ys 0]
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} continue
    set box [$inst getBBox]
    set is_spacer [expr {[[$inst getMaster] getType] eq "CORE_SPACER"}]
    set low [expr {([$box yMin] - $first_y) / $row_height}]
    set high [expr {([$box yMax] - $first_y + $row_height - 1) / $row_height}]
    for {set index [expr {max($low, 0)}]} {$index < $high} {incr index} {
      set y [expr {$first_y + $index * $row_height}]
      if {![dict exists $rows $y]} continue
      if {$is_spacer} {
        dict lappend spacers $y [list [$box xMin] [$box xMax] $inst]
      } else {
        dict lappend fixed $y [list [$box xMin] [$box xMax]]
      }
    }
  }
  list $fixed $spacers
}

# Grid points {column line x y} in dbu, centred in the bounding box of the rows.
proc spare_grid {rows pitch margin row_height} {
  set x_low 1e30
  set x_high -1e30
  foreach {y segments} $rows {
    foreach segment $segments {
      set x_low [expr {min($x_low, [lindex $segment 0])}]
      set x_high [expr {max($x_high, [lindex $segment 1])}]
    }
  }
  set row_ys [lsort -integer [dict keys $rows]]
  set y_low [lindex $row_ys 0]
  set y_high [expr {[lindex $row_ys end] + $row_height}]

  lassign $pitch pitch_x pitch_y
  set columns [expr {max(1, int(floor(($x_high - $x_low - 2 * $margin) / $pitch_x)) + 1)}]
  set lines [expr {max(1, int(floor(($y_high - $y_low - 2 * $margin) / $pitch_y)) + 1)}]
  set points {}
  for {set line 0} {$line < $lines} {incr line} {
    for {set column 0} {$column < $columns} {incr column} {
      set x [expr {($x_low + $x_high) / 2.0 + ($column - ($columns - 1) / 2.0) * $pitch_x}]
      set y [expr {($y_low + $y_high) / 2.0 + ($line - ($lines - 1) / 2.0) * $pitch_y}]
      lappend points [list $column $line $x $y]
    }
  }
  return $points
}

# The free run of sites nearest the point: {distance x y orient}, or {} where
# none is left. Fill and decap cells count as free.
proc spare_site {rows fixed x y width site row_height} {
  set best {}
  set best_distance 1e30
  set order {}
  foreach row_y [dict keys $rows] {
    lappend order [list [expr {abs($row_y + $row_height / 2.0 - $y)}] $row_y]
  }
  foreach item [lsort -real -index 0 $order] {
    lassign $item row_distance row_y
    if {$row_distance >= $best_distance} break
    set taken [lsort -integer -index 0 [expr {[dict exists $fixed $row_y] ? [dict get $fixed $row_y] : {}}]]
    foreach segment [dict get $rows $row_y] {
      lassign $segment segment_low segment_high orient
      set start $segment_low
      foreach span [concat $taken [list [list $segment_high $segment_high]]] {
        lassign $span span_low span_high
        set gap_low [expr {max($start, $segment_low)}]
        set gap_high [expr {min($span_low, $segment_high)}]
        set start [expr {max($start, $span_high)}]
        # Both ends snap inwards to the sites of the segment.
        set gap_low [expr {$segment_low + (($gap_low - $segment_low + $site - 1) / $site) * $site}]
        set gap_high [expr {$segment_low + (($gap_high - $segment_low) / $site) * $site}]
        if {$gap_high - $gap_low < $width} continue
        set wanted [expr {round(($x - $width / 2.0 - $segment_low) / $site) * $site + $segment_low}]
        set cell_x [expr {min(max($wanted, $gap_low), $gap_high - $width)}]
        set distance [expr {hypot($cell_x + $width / 2.0 - $x, $row_distance)}]
        if {$distance < $best_distance} {
          set best_distance $distance
          set best [list $distance $cell_x $row_y $orient]
        }
      }
    }
  }
  return $best
}

# SPARE GROUPS
# Inserts the groups and places them, and returns {instances removed_spacers}.
# The settings come from the environment:
#   SPARE_PITCH   grid pitch in x and y, um
#   SPARE_MARGIN  least distance from the grid to the edges of the rows, um
#   SPARE_CELLS   kind and master of each cell of a group, in their order
#   SPARE_PREFIX  first word of the names
# The tie cell among them drives every input of the others. Outputs stay open,
# and the flop is on no chain and no clock net.
proc insert_spares {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set prefix $::env(SPARE_PREFIX)
  set pitch [lmap value $::env(SPARE_PITCH) { expr {round($value * $dbu)} }]
  set margin [expr {round($::env(SPARE_MARGIN) * $dbu)}]

  # CELLS OF A GROUP
  set kinds {}
  set masters {}
  set tie_kind ""
  set width 0
  foreach {kind name} $::env(SPARE_CELLS) {
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
      error "spares: no master $name"
    }
    if {[$master getType] in {CORE_TIELOW CORE_TIEHIGH}} {
      set tie_kind $kind
    }
    lappend kinds $kind
    dict set masters $kind $master
    incr width [$master getWidth]
  }
  if {$tie_kind eq ""} {
    error "spares: SPARE_CELLS holds no tie cell"
  }
  set tie_pin ""
  foreach term [[dict get $masters $tie_kind] getMTerms] {
    if {[$term getSigType] eq "SIGNAL" && [$term getIoType] eq "OUTPUT"} {
      set tie_pin [$term getName]
    }
  }

  # FREE SITES
  set rows [spare_rows $block]
  set first_row [lindex [$block getRows] 0]
  set site [[$first_row getSite] getWidth]
  set row_height [[$first_row getSite] getHeight]
  lassign [spare_occupancy $block $rows $row_height] fixed spacers
  set points [spare_grid $rows $pitch $margin $row_height]

  # Where the rows run round hardened blocks, as at the top, grid points on a block are left out
  # (SPARE_ON_BLOCKS = drop) rather than moved to the block's edge.
  if {[info exists ::env(SPARE_ON_BLOCKS)] && $::env(SPARE_ON_BLOCKS) eq "drop"} {
    set blocks [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? [$inst getBBox] : [continue]} }]
    set kept {}
    foreach point $points {
      lassign $point column line x y
      set inside 0
      foreach box $blocks {
        if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
          set inside 1
          break
        }
      }
      if {!$inside} {
        lappend kept $point
      }
    }
    set points $kept
  }

  set instances {}
  set removed {}
  set centres {}
  set worst_move 0.0
  foreach point $points {
    lassign $point column line x y
    set place [spare_site $rows $fixed $x $y $width $site $row_height]
    if {![llength $place]} {
      error "spares: no free run of [expr {$width / $site}] sites is left for group $line $column"
    }
    lassign $place distance cell_x row_y orient
    set worst_move [expr {max($worst_move, $distance / $dbu)}]
    dict lappend fixed $row_y [list $cell_x [expr {$cell_x + $width}]]
    lappend centres [list [expr {$cell_x + $width / 2.0}] [expr {$row_y + $row_height / 2.0}]]

    # Fill and decap cells that overlap the group give way.
    if {[dict exists $spacers $row_y]} {
      set kept {}
      foreach spacer [dict get $spacers $row_y] {
        lassign $spacer low high inst
        if {$high > $cell_x && $low < $cell_x + $width} {
          lappend removed [$inst getName]
          odb::dbInst_destroy $inst
        } else {
          lappend kept $spacer
        }
      }
      dict set spacers $row_y $kept
    }

    # GROUP
    set name ${prefix}_${line}_${column}
    set tie_net [odb::dbNet_create $block ${name}_tie]
    $tie_net setSigType SIGNAL
    set group {}
    foreach kind $kinds {
      set inst [odb::dbInst_create $block [dict get $masters $kind] ${name}_$kind]
      $inst setOrient $orient
      $inst setLocation $cell_x $row_y
      $inst setPlacementStatus PLACED
      incr cell_x [[dict get $masters $kind] getWidth]
      foreach pin [$inst getITerms] {
        set term [$pin getMTerm]
        if {[$term getSigType] ni {SIGNAL CLOCK}} continue
        if {$kind eq $tie_kind ? [$term getName] eq $tie_pin : [$term getIoType] eq "INPUT"} {
          $pin connect $tie_net
        }
      }
      lappend group $inst
    }
    lappend instances {*}$group
  }

  # LEGALIZATION
  # Every other placed cell is locked while the groups are legalized, and gets
  # its own status back afterwards. The fill stays in, locked as well, so the
  # placer's advice to remove it first (DPL-0037) is expected.
  set spare_names [lmap inst $instances { $inst getName }]
  set is_spare [dict create]
  foreach name $spare_names {
    dict set is_spare $name 1
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $is_spare [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set places [lmap inst $instances { $inst getLocation }]
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set moved 0
  foreach inst $instances place $places {
    if {[$inst getLocation] ne $place} {
      incr moved
    }
  }

  # REACH
  # Row sites sampled each micron.
  set reach 0.0
  foreach {y segments} $rows {
    foreach segment $segments {
      lassign $segment low high
      for {set x $low} {$x <= $high} {incr x $dbu} {
        set nearest [tcl::mathfunc::min {*}[lmap centre $centres {
          expr {hypot([lindex $centre 0] - $x, [lindex $centre 1] - $y - $row_height / 2.0)}
        }]]
        set reach [expr {max($reach, $nearest)}]
      }
    }
  }

  set_dont_touch [get_cells $spare_names]
  puts [format "spares: %d groups of %d cells, %d sites wide, at most %.1f um from their grid points" \
    [llength $points] [llength $kinds] [expr {$width / $site}] $worst_move]
  puts [format "spares: every row site within %.1f um of a group" [expr {$reach / $dbu}]]
  puts "spares: [llength $removed] fill and decap cells removed, $moved spare cells moved in legalization"
  list $instances $removed
}
