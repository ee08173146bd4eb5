# BANK PARTITIONS
set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]

set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ocm_bank"} {
    lappend banks [$inst getName]
  }
}
if {[lsort $banks] ne {u_bank0 u_bank1 u_bank2 u_bank3}} {
  error "expected the partitions u_bank0 to u_bank3, found: $banks"
}
set master [[$block findInst u_bank0] getMaster]
set bank_width [expr {[$master getWidth] / double($dbu)}]
set bank_height [expr {[$master getHeight] / double($dbu)}]

# The top's M8 straps lie over the M6 supply straps of both pairs, so the pair pitch is a whole number of the
# partition's M6 strap pitch, which is read from its VDD pin.
set strap_bottoms {}
foreach mterm [$master getMTerms] {
  if {[$mterm getName] ne "VDD"} continue
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] eq "M6"} {
        lappend strap_bottoms [$box yMin]
      }
    }
  }
}
set strap_bottoms [lsort -integer -unique $strap_bottoms]
if {[llength $strap_bottoms] < 2} {
  error "ocm_bank has no M6 VDD straps to align the grid to"
}
set strap_pitch [expr {([lindex $strap_bottoms 1] - [lindex $strap_bottoms 0]) / double($dbu)}]

# One strap pitch of channel between the pairs, at most 10 um.
set pair_pitch [expr {$strap_pitch * ceil(($bank_height + $strap_pitch - 0.001) / $strap_pitch)}]
if {$pair_pitch - $bank_height > 10.0} {
  error "pair pitch $pair_pitch leaves more than 10 um between the pairs"
}

# The band's height is a whole number of strap pitches as well, so the top's own M6 straps stay in phase with the
# partitions'.
set band_height [expr {$strap_pitch * round($::env(OCM_BAND_HEIGHT) / $strap_pitch)}]
set south [expr {$core_bottom + $band_height}]
set north [expr {$south + $pair_pitch}]
set west $core_left
set east [expr {$core_right - $bank_width}]
puts [format "Partitions: strap pitch %.3f, band %.3f, pair pitch %.3f, spine %.3f" \
  $strap_pitch $band_height $pair_pitch [expr {$east - $west - $bank_width}]]

# West banks face east in R0; east banks are mirrored so that their pins face the spine too.
foreach {name x y orientation} [list \
    u_bank0 $west $south R0 \
    u_bank1 $east $south MY \
    u_bank2 $west $north R0 \
    u_bank3 $east $north MY] {
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  set inst [$block findInst $name]
  $inst setPlacementStatus FIRM
  set origin [$inst getLocation]
  puts [format "  %s %s at %.3f %.3f" $name $orientation \
    [expr {[lindex $origin 0] / double($dbu)}] [expr {[lindex $origin 1] / double($dbu)}]]
}

# SOUTH ROW
# The ground rail of the lowest row would run under the 2,410 south pins, which leave the grid no room for vias
# onto it, so it would join the grid only at the die's two ends. That row is removed: no cell, tap or rail is
# placed under the pins.
set lowest ""
foreach row [$block getRows] {
  if {$lowest eq "" || [lindex [$row getOrigin] 1] < [lindex [$lowest getOrigin] 1]} {
    set lowest $row
  }
}
set lowest_y [lindex [$lowest getOrigin] 1]
foreach row [$block getRows] {
  if {[lindex [$row getOrigin] 1] == $lowest_y} {
    odb::dbRow_destroy $row
  }
}
puts [format "South row at %.3f um removed" [expr {$lowest_y / double($dbu)}]]
