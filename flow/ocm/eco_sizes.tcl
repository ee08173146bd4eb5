# SIGN-OFF SLEW
# spine_net4979 runs 132 um on M3 from spine4987 to spine4986. The sign-off reads 324.2 ps of slew at spine4986/A
# (run top-r24) where the router's timer reads 212 ps, so its driver takes the size it had in top-r23.
replace_cell spine4987 BUFx4f_ASAP7_75t_L
