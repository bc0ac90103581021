# Hand-off parasitics and timing model

# Load one corner only: with several loaded, every model gets the slow
# corner's clock-to-output, which hides hold misses at the level above
set stage_corners [list $::env(CORNER)]
source flow/common.tcl
set_thread_count $::env(THREADS)
set corner [lindex $stage_corners 0]
set view $::env(VIEW)
set out $::env(OUT)
set start [clock seconds]
read_db build/$view/final.odb

# Set the cut resistances in ohms, as sign-off extracts with them. The
# technology LEF gives none.
set via_resistances {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38}
set tech [ord::get_db_tech]
foreach {layer ohms} $via_resistances {
  [$tech findLayer $layer] setResistance $ohms
}

# Extract the corner with its own rules
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $rcx_rules($corner)
write_spef $out/${view}_$corner.spef
puts "handoff: $view $corner parasitics written after [expr {[clock seconds] - $start}] s"

# Leave the clock port undriven. write_timing_model adds the driving cell's
# delay to every arc, and the top's constraints drive clk unconditionally.
rename ::sta::set_drive_cell_cmd ::sta::set_drive_cell_all_ports
proc ::sta::set_drive_cell_cmd {library cell port args} {
  if {[sta::get_name $port] ne "clk"} {
    ::sta::set_drive_cell_all_ports $library $cell $port {*}$args
  }
}

# Read the functional constraints on the built tree. The port delays count
# from the extracted clock arrival, so the parasitics come first, and they
# are read again because loads set after them are timed wrongly until then.
set ::writing_views 1
set ::clock_tree_built 1
read_spef $out/${view}_$corner.spef
read_sdc $sdc_func
read_spef $out/${view}_$corner.spef

# Write the timing model before anything updates the timing. After a full
# update in the same session, the top's clk-to-output arcs came out up to
# 0.27 ns above the underated delays that a fresh model gives.
write_timing_model -library_name ${view}_$corner -cell_name $design $out/${view}_$corner.lib
puts [format "handoff: %s %s timing model written after %d s, mean register clock arrival %.3f ns" \
  $view $corner [expr {[clock seconds] - $start}] [mean_clock_arrival clk]]
