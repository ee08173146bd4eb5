read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# VIEW
# Cells, macros, blockages and pins. The supply grid, taps and the pins inside
# cells would hide the placement at this size.
# The size: PICTURE_HEIGHT in pixels, with the width that the die's shape gives, else PICTURE_WIDTH. With
# PICTURE_WIRES 0 the signal wires are left out, so that a routed layout shows its placement.
set die [[ord::get_db_block] getDieArea]
if {[info exists ::env(PICTURE_HEIGHT)] && $::env(PICTURE_HEIGHT) ne ""} {
  set width [expr {round($::env(PICTURE_HEIGHT) * double([$die dx]) / [$die dy])}]
} else {
  set width $::env(PICTURE_WIDTH)
}
set wires [expr {![info exists ::env(PICTURE_WIRES)] || $::env(PICTURE_WIRES)}]
save_image -width $width \
  -display_option [list {Nets/Signal} [expr {$wires ? "true" : "false"}]] \
  -display_option [list {Nets/Clock} [expr {$wires ? "true" : "false"}]] \
  -display_option [list {Instances/Physical/Fill cell} [expr {$wires ? "true" : "false"}]] \
  -display_option {{Nets/Power} false} \
  -display_option {{Nets/Ground} false} \
  -display_option {{Misc/Detailed view} true} \
  -display_option {{Instances/Physical/Welltap} false} \
  -display_option {{Instances/Physical/Endcap} false} \
  -display_option {{Misc/Instances/Pins} false} \
  $::env(PICTURE_FILE)
