# Top routing steps

# Close the gaps between tiles to the global router. No net needs them,
# and with them open it ran nets from the channel up a gap, along the
# north strip on met1 and down another gap, several times their length.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tile_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tile_master} {
    lappend tile_boxes [$inst getBBox]
  }
}
set tile_boxes [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} $tile_boxes]
foreach left [lrange $tile_boxes 0 end-1] right [lrange $tile_boxes 1 end] {
  set gap [lmap value [list [$left xMax] [$left yMin] [$right xMin] [$left yMax]] {expr {$value / double($dbu)}}]
  foreach layer {met1 met2 met3 met4} {
    set_global_routing_region_adjustment $gap -layer $layer -adjustment 1.0
  }
}

# Route every net again after the repairs of each part, because their
# incremental routes end congested here
set route_global_again 1

# Let the detailed router take a few overflowed gcells from the last full
# global route. With the late change's room at 100 x 100 um (r34), that
# route ended with overflow of one track in 55 gcells of the merge column
# just below the room, and the stage stopped (GRT-0116).
set route_final_allow_congestion 1

# Repair hold at ss in the global part as well. Tile outputs into the SRAMs'
# data inputs read -0.888 ns at ss on the routed top where the fast corner
# alone had been repaired (r16).
set route_hold_repair 1

# Leave the global router more of met4 and met5. The full route after the
# global part's repairs ended with a total overflow of 680, 550 of it on
# met5 and 74 on met4 in the channel, where the merge's source data runs
# east (r22), while met1 to met3 had room.
foreach layer {met4 met5} {
  set_global_routing_layer_adjustment $layer 0.1
}
