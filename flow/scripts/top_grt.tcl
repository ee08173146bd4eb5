source [file join [file dirname [info script]] top_estimates.tcl]

source [file join [file dirname [info script]] top_fastroute.tcl]

# RESERVES AT GLOBAL ROUTE
# With the placement's reserves, the full route of the repaired design left 7 to 10 edges a track over the adjusted
# capacity, all with free tracks: beside u_bank0's lower inner corner, at the foot of the spine and along the south
# pair's pins. The layers are far from full (M3 and M5 under 40%, the others under 20%) and the cells' pins sit on
# M1, so every layer keeps a smaller reserve from the first global route on. With the chains ordered by clock leaf
# and no noise cures, a reserve of 0.10 on M3 left one vertical M3 edge a track over in the spine, again with free
# tracks, so M3 keeps the same reserve as M5 and M7.
set_global_routing_layer_adjustment M2 0.20
set_global_routing_layer_adjustment M3 0.05
set_global_routing_layer_adjustment M4 0.15
set_global_routing_layer_adjustment M5 0.05
set_global_routing_layer_adjustment M6 0.10
set_global_routing_layer_adjustment M7 0.05
