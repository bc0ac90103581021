# Routing

set stage_roles [expr {[info exists ::env(STAGE_ROLES)] ? $::env(STAGE_ROLES) : {slow fast}}]
source flow/common.tcl
set ::scan_enable_free 1
set ::clock_tree_built 1
set part [expr {[info exists ::env(ROUTE_PART)] ? $::env(ROUTE_PART) : "all"}]
set input [expr {[info exists ::env(STAGE_INPUT)] ? $::env(STAGE_INPUT) : "4_cts"}]
read_checkpoint $results/$input.odb
set start [clock seconds]

# Name a congestion report at every global route that can end congested,
# and keep each name alive in a global array. OpenROAD's global router keeps
# a pointer to the string of the last -congestion_report_file given, and a
# later call that ends congested writes its report through that pointer
# once the string is freed: the late change's route stage overwrote
# flow/clock_gates.tcl with its report that way, and an experiment on the
# tile's tree database wrote a file named with stray bytes (record r37).
# repair_antennas's own incremental routes write to the last report named.
proc route_globally {report args} {
  global results congestion_reports
  set congestion_reports($report) $results/$report.rpt
  global_route -congestion_report_file $congestion_reports($report) {*}$args
}

set_placement_padding -masters [lindex $tie_cell 0] -left 1 -right 1
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
if {[info exists route_steps]} {
  source $route_steps
}
if {![info exists global_route_options]} {
  set global_route_options {}
}
# Route globally. The detailed part starts from the hold session's cells,
# and lets the detailed router resolve any overflow that their routes end
# with: with the tree stage's clock repeaters, r33's route of them ended at
# 662 overflowed gcells, 479 on met5, and stopped the stage.
set congestion [expr {$part eq "detail" ? "-allow_congestion" : ""}]
route_globally 5_route_congestion -verbose {*}$congestion {*}$global_route_options
puts "route: global routing after [expr {[clock seconds] - $start}] s"

# Repair timing on routed estimates, rerouting what moved. Split in parts,
# the global routes are repaired first and hold in a session of its own.
if {$part ne "detail"} {
  if {[info exists route_clock_balance] && $route_clock_balance} {
    source flow/clock_gates.tcl
    source $clock_tree_steps

    # Legalize once first: insert_buffer legalizes each new buffer and
    # crashes (signal 8) before the placer has been set up in the session
    detailed_placement
    balance_clock_tree global_routing
  }
  estimate_parasitics -global_routing
  global_route -start_incremental
  if {[info exists route_slew_repair] && $route_slew_repair} {
    repair_design -slew_margin $slew_margin -cap_margin $cap_margin
  }
  repair_timing -setup -setup_margin $setup_margin
  if {![info exists route_hold_repair] || $route_hold_repair} {
    repair_timing -hold -hold_margin $hold_margin
  }
  detailed_placement
  check_placement

  # The detailed part routes globally again from scratch, so congestion
  # left here only blurs this part's estimate
  route_globally 5_route_congestion_repaired -end_incremental {*}[expr {$part eq "global" ? "-allow_congestion" : ""}]
  if {$part eq "global" && [info exists route_global_again] && $route_global_again} {
    route_globally 5_route_congestion_again {*}$global_route_options
  }
  global_connect
}
if {$part eq "global"} {
  estimate_parasitics -global_routing
  report_stage route 5_global_route_setup
  write_db $results/$::env(STAGE_OUTPUT).odb
  exit
}

# Route the repairs incrementally and then every net again from scratch,
# with the antenna diodes last. Incremental routes of a few hundred
# repaired nets ended congested on the top where a full route of the
# same cells had no overflow (r16).
if {[info exists route_global_again] && $route_global_again} {
  estimate_parasitics -global_routing
  global_route -start_incremental
  repair_design -slew_margin $slew_margin -cap_margin $cap_margin
  if {$part eq "detail"} {
    repair_timing -setup -setup_margin $setup_margin
  }
  detailed_placement
  route_globally 5_route_congestion_repaired -end_incremental -allow_congestion
  route_globally 5_route_congestion_final {*}$global_route_options \
    {*}[expr {[info exists route_final_allow_congestion] && $route_final_allow_congestion ? "-allow_congestion" : ""}]
  puts "route: global routing again after [expr {[clock seconds] - $start}] s"

  # Stop here for an experiment judged at global route: report the
  # overflow, the nets that the global route takes far round, and timing
  if {[info exists ::env(ROUTE_STOP)] && $::env(ROUTE_STOP) eq "global"} {
    source flow/route_detours.tcl
    estimate_parasitics -global_routing
    report_stage route 5_route_global_stop
    write_db $results/5_route_global_stop.odb
    exit
  }
  repair_antennas $antenna_diode -iterations 5 -ratio_margin 30 -allow_congestion
  detailed_placement
  global_connect
} else {

  # Protect gates on long nets with diodes
  repair_antennas $antenna_diode -iterations 5 -ratio_margin 30 -allow_congestion
  global_connect

  # Repair the slew that the diodes cost, and setup after a hold session,
  # rerouting what moved
  estimate_parasitics -global_routing
  global_route -start_incremental
  repair_design -slew_margin $slew_margin -cap_margin $cap_margin
  if {$part eq "detail"} {
    repair_timing -setup -setup_margin $setup_margin
  }
  detailed_placement
  route_globally 5_route_congestion_antennas -end_incremental
  global_connect
}
estimate_parasitics -global_routing
report_stage route 5_global_route

# Route in detail
detailed_route -output_drc $results/5_route_drc.rpt -save_guide_updates -verbose 1
puts "route: detailed routing after [expr {[clock seconds] - $start}] s"

# Keep the routed database before the antenna rounds, for a restart by
# hand: each round costs a detailed route of its own
write_db $results/5_route_detailed.odb

# Repair the antenna breaks left on the routed nets, routing again each time.
# A level may let the diodes' reroutes end congested, as the repair stage
# always does: on the late change's top with its channel straps, the first
# round's incremental route ended congested and the detailed router then
# refused every guide (DRT-0352, record r37).
set antenna_congestion [expr {[info exists route_antenna_allow_congestion] && $route_antenna_allow_congestion ? "-allow_congestion" : ""}]
for {set round 1} {$round <= $antenna_rounds && [check_antennas] > 0} {incr round} {
  repair_antennas $antenna_diode {*}$antenna_congestion
  if {[info exists legalize_diodes] && $legalize_diodes} {
    detailed_placement
  }
  detailed_route -output_drc $results/5_route_drc.rpt -save_guide_updates -verbose 1
}
puts "route: antenna repair done after [expr {[clock seconds] - $start}] s"

# Give the late change's room back to the filler
set keepers 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match eco_room_keeper* [$inst getName]]} {
    odb::dbInst_destroy $inst
    incr keepers
  }
}
if {$keepers > 0} {
  puts "route: $keepers cells holding the late change's room removed"
}

# Fill empty sites and check
filler_placement $fill_cells
global_connect
check_placement -verbose
check_antennas
write_db $results/5_route.odb
