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

# NO SIGNALS OVER THE PARTITIONS
# A partition's abstract blocks M1 to M6 over its whole area, but leaves M7 free. A route that climbs to M7 over a
# partition must step into the gcells on the partition's edge, which hold no M6 capacity, and the full route of the
# repaired design then ended one M6 track over on u_bank1's west edge. The top's signals used M7 over the partitions
# for no more than two nets and 279 um, so M7 is blocked for signals over each partition; the supply straps there are
# special wiring and stay.
set block [ord::get_db_block]
set m7 [[ord::get_db_tech] findLayer M7]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} continue
  set box [$inst getBBox]
  odb::dbObstruction_create $block $m7 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  puts "global route: M7 blocked for signals over [$inst getName]"
}
