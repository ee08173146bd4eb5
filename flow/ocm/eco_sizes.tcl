# SIGN-OFF SLEW
# spine_net4979 runs 132 um on M3 from spine4987 to spine4986. The sign-off reads 324.2 ps of slew at spine4986/A
# (run top-r24) where the router's timer reads 212 ps, so its driver takes the size it had in top-r23.
replace_cell spine4987 BUFx4f_ASAP7_75t_L

# FLAT TIMING
# The scan output of u_bank3's last chain runs about 700 um down the spine to scan_out[23], which the functional mode
# times against its 100 ps budget. The top reads +25.9 ps there with the partition's timing model, but flat timing,
# which adds the partition's own clock tree and the sign-off's extraction, read -3.0 ps (run top-r40), with an INVx2
# and a BUFx2 each driving over 20 fF at 160 ps of slew. Both take the next size up, and the downsizing after this
# leaves them as they are.
foreach {cell master} {rebuffer11207 INVx4_ASAP7_75t_L load_slew14979 BUFx4_ASAP7_75t_L} {
  replace_cell $cell $master
  set_dont_touch [get_cells $cell]
}
