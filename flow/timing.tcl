# Timing of one mode and corner

source flow/$::env(LEVEL).cfg.tcl
set_thread_count $threads
set mode $::env(MODE)
set corner $::env(CORNER)
set reports $::env(REPORTS)
file mkdir $reports

# Read the views, the routed database and its parasitics
foreach view [concat $libs($corner) $macro_libs($corner)] {
  read_liberty $view
}
read_db $::env(ODB)
read_spef $::env(SPEF)

# Read the mode's constraints on the built tree. The port delays count from
# the clock's extracted arrival, so the parasitics come first. They are read
# again afterwards, because a load set after them is timed wrongly until then.
set ::clock_tree_built 1
set sdc_file [set sdc_$mode]
read_sdc $sdc_file
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
read_spef $::env(SPEF)

# Find the worst path of a side
proc worst_path {side} {
  set ends [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 1]
  if {[llength $ends] == 0} {
    return {none none}
  }
  set end [lindex $ends 0]
  list [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]
}

# Write the reports
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 4 > $reports/setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 4 > $reports/hold.rpt
report_check_types -max_slew -max_capacitance -violators -digits 4 > $reports/electrical.rpt

# Summarize the figures
lassign [worst_path max] setup_start setup_end
lassign [worst_path min] hold_start hold_end
set summary [open $reports/summary.tsv w]
puts $summary [join {mode corner setup_ns setup_endpoint hold_ns hold_endpoint slew_violations capacitance_violations} \t]
puts $summary [join [list $mode $corner [format %.4f [sta::worst_slack -max]] $setup_end \
  [format %.4f [sta::worst_slack -min]] $hold_end \
  [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]] \t]
close $summary
puts [format "timing: %s %s setup %.4f ns at %s (from %s)" $mode $corner [sta::worst_slack -max] $setup_end $setup_start]
puts [format "timing: %s %s hold %.4f ns at %s (from %s)" $mode $corner [sta::worst_slack -min] $hold_end $hold_start]
puts "timing: $mode $corner [sta::max_slew_violation_count] slew, [sta::max_capacitance_violation_count] capacitance violations"
