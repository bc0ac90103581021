# Clock tree

# Load both corners, unless make names the corners of this session. A level
# with a generated clock repairs each corner in a session of its own,
# because with both loaded the generated clock's latency mixes them.
set stage_roles [expr {[info exists ::env(STAGE_ROLES)] ? $::env(STAGE_ROLES) : {slow fast}}]
source flow/common.tcl

# Time the scan enable as data, so that the shift paths get hold repair too
set ::scan_enable_free 1
read_checkpoint $results/3_place.odb
set start [clock seconds]

source flow/clock_gates.tcl

# Build the tree, with the level's own steps before and after it
if {[info exists clock_tree_steps]} {
  source $clock_tree_steps
  prepare_clock_tree
}
set_placement_padding -masters [lindex $tie_cell 0] -left 1 -right 1
estimate_parasitics -placement
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
  -apply_ndr none {*}$cts_options
set_propagated_clock [all_clocks]
if {[info exists clock_tree_steps]} {
  finish_clock_tree
}
repair_clock_nets
detailed_placement
if {[info exists clock_tree_steps]} {
  balance_clock_tree
}
puts "cts: tree built after [expr {[clock seconds] - $start}] s"

# Delay the clock gates whose registers the tree reaches early. The tree
# builder balances the gates' subtrees against each other only coarsely,
# and the registers on ports must lie close to the mean arrival.
set block [ord::get_db_block]
set inserted 0
for {set pass 1} {$pass <= $gate_balance_passes} {incr pass} {
  estimate_parasitics -placement
  sta::worst_slack -max
  set sum 0.0
  set count 0
  array unset group_sum
  array unset group_count
  foreach pin [get_pins -hierarchical */CLK] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[[$iterm getInst] findITerm D] eq "NULL"} {
      continue
    }
    set path [sta::vertex_worst_arrival_path [lindex [$pin vertices] 0] max]
    if {$path eq "NULL"} {
      continue
    }
    set arrival [$path arrival]
    set sum [expr {$sum + $arrival}]
    incr count
    set gate [clock_gate_of $iterm]
    if {$gate ne ""} {
      set key [$gate getName]
      if {![info exists group_sum($key)]} {
        set group_sum($key) 0.0
        set group_count($key) 0
      }
      set group_sum($key) [expr {$group_sum($key) + $arrival}]
      incr group_count($key)
    }
  }
  set mean [expr {$sum / $count}]
  set delayed 0
  foreach key [array names group_sum] {
    set early [expr {($mean - $group_sum($key) / $group_count($key)) * 1e9}]
    if {$early > $gate_balance_threshold} {
      set clock_pin [get_pins -of_objects [get_cells $key] -filter "lib_pin_name == CLK"]
      # Name the buffer and net, because insert_buffer crashes when it has
      # to invent names in a hierarchical netlist
      incr inserted
      insert_buffer -buffer_cell $gate_balance_buffer -load_pins $clock_pin \
        -buffer_name clock_gate_delay$inserted -net_name clock_gate_delay${inserted}_net
      incr delayed
    }
  }
  puts [format "cts: pass %d, mean register clock arrival %.3f ns, %d clock gates delayed" \
    $pass [expr {$mean * 1e9}] $delayed]
  if {$delayed == 0} {
    break
  }
}
detailed_placement

# Read the constraints again, so that port delays follow the tree
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# Repair setup, then hold, at the loaded corners
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
if {$fast_corner in $stage_corners} {
  repair_timing -hold -hold_margin $hold_margin
}
detailed_placement
optimize_mirroring
check_placement
global_connect
puts "cts: repaired after [expr {[clock seconds] - $start}] s"

# Report the tree and timing at both corners
estimate_parasitics -placement
report_stage cts 4_cts
sta::redirect_file_begin $results/4_cts_clock.rpt
if {[llength $stage_corners] > 1} {
  foreach corner $stage_corners {
    report_clock_skew -scenes $corner
    report_clock_latency -scenes $corner
  }
} else {
  report_clock_skew
  report_clock_latency
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_worst_slack -min
sta::redirect_file_end
if {$fast_corner in $stage_corners} {
  puts [format "cts: hold worst slack %.3f ns" [sta::worst_slack -min]]
}
write_db $results/4_cts.odb
