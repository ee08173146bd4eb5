# MACROS BY ROW GROUP
# Each row group is one band: from the west edge inward its two 256x128
# macros, then its 256x34, mirrored so that their pins (x = 0, M4) face east.
proc microns {value} {
  expr {$value / double([[ord::get_db_block] getDefUnits])}
}

set block [ord::get_db_block]
set channel $::env(MACRO_CHANNEL)
set columns {lo hi ecc}

set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {![regexp {group(\d+).*ram_(lo|hi|ecc)} [$inst getName] -> group column]} {
    error "macro [$inst getName] belongs to no row group"
  }
  dict set macros $group $column $inst
}
set groups [lsort -integer [dict keys $macros]]

# BANDS
# The bands are stacked from the south with equal margins above and below.
# Pins of the macros lie on M4 tracks only if their origin is on the M4 pitch.
set m4_pitch [microns [[[ord::get_db_tech] findLayer M4] getPitchY]]
set die [$block getDieArea]
set band [microns [[[dict get $macros [lindex $groups 0] lo] getMaster] getHeight]]
set margin [expr {([microns [$die dy]] - [llength $groups] * $band) / 2}]

foreach group $groups {
  set band_y [expr {$margin + $group * $band}]
  set x [microns [$die xMin]]
  foreach column $columns {
    set inst [dict get $macros $group $column]
    set width [microns [[$inst getMaster] getWidth]]
    set height [microns [[$inst getMaster] getHeight]]
    set y [expr {$band_y + round(($band - $height) / 2 / $m4_pitch) * $m4_pitch}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation MY -exact
    set x [expr {$x + $width + $channel}]
  }
}

# CHANNELS
# The channels between macros carry the pin escapes on M4 to M6 and get no
# cells. The row halo already cuts the rows there; the blockages keep the
# placer out where two macros face each other.
foreach group $groups {
  foreach west [lrange $columns 0 end-1] east [lrange $columns 1 end] {
    set west_box [[dict get $macros $group $west] getBBox]
    set east_box [[dict get $macros $group $east] getBBox]
    odb::dbBlockage_create $block [$west_box xMax] [expr {max([$west_box yMin], [$east_box yMin])}] \
      [$east_box xMin] [expr {min([$west_box yMax], [$east_box yMax])}]
  }
}
