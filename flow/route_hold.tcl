# Hold repair on the global routes

set stage_roles {fast}
source flow/common.tcl
set ::scan_enable_free 1
set ::clock_tree_built 1
read_checkpoint $results/$::env(STAGE_INPUT).odb
set start [clock seconds]

# Route globally as the route stage does
set_placement_padding -masters [lindex $tie_cell 0] -left 1 -right 1
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
if {[info exists route_steps]} {
  source $route_steps
}
global_route
estimate_parasitics -global_routing
puts [format "route_hold: hold worst slack %.3f ns, %d endpoints under the margin, after %d s" \
  [sta::worst_slack -min] [llength [find_timing_paths -path_delay min -group_path_count 100000 \
  -slack_max $route_hold_margin]] [expr {[clock seconds] - $start}]]

# Repair hold at the fast corner, rerouting what moved. The detailed part
# routes globally again from scratch, so congestion left here only blurs
# this session's estimate.
global_route -start_incremental
repair_timing -hold -hold_margin $route_hold_margin
detailed_placement
check_placement
global_route -end_incremental -allow_congestion
global_connect
estimate_parasitics -global_routing
puts [format "route_hold: hold worst slack %.3f ns after %d s" [sta::worst_slack -min] \
  [expr {[clock seconds] - $start}]]

# Report the worst hold paths
sta::redirect_file_begin $results/$::env(STAGE_OUTPUT).rpt
report_worst_slack -min
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3
sta::redirect_file_end
write_db $results/$::env(STAGE_OUTPUT).odb
