# Hold repair at the fast corner

set stage_roles {fast}
source flow/common.tcl
set ::scan_enable_free 1
set ::clock_tree_built 1
read_checkpoint $results/$::env(STAGE_INPUT).odb
if {[info exists clock_wire_rc]} {
  lassign $clock_wire_rc resistance capacitance
  set_wire_rc -clock -resistance $resistance -capacitance $capacitance
}
set start [clock seconds]

# Repair hold on placement parasitics
set_placement_padding -masters [lindex $tie_cell 0] -left 1 -right 1
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin
detailed_placement
optimize_mirroring
check_placement
global_connect
puts [format "hold: worst slack %.3f ns after %d s" [sta::worst_slack -min] [expr {[clock seconds] - $start}]]

# Report the tree at this corner
sta::redirect_file_begin $results/$::env(STAGE_OUTPUT)_hold.rpt
report_clock_skew
report_clock_latency
report_worst_slack -min
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3
sta::redirect_file_end
write_db $results/$::env(STAGE_OUTPUT).odb
