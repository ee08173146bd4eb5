read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# VIEW
# Cells, macros, blockages and pins. The supply grid, taps and the pins inside
# cells would hide the placement at this size.
save_image -width $::env(PICTURE_WIDTH) \
  -display_option {{Nets/Power} false} \
  -display_option {{Nets/Ground} false} \
  -display_option {{Misc/Detailed view} true} \
  -display_option {{Instances/Physical/Welltap} false} \
  -display_option {{Instances/Physical/Endcap} false} \
  -display_option {{Misc/Instances/Pins} false} \
  $::env(PICTURE_FILE)
