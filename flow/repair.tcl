# Repair on the routed database

# Repair slew and setup with the slow corner alone, and hold with the fast
# corner alone in a session of its own. With both loaded, the register
# clock's latency mixes them: hold on the routed top read -4.153 ns where
# sign-off, one corner at a time, read -1.053 ns.
set stage_roles $::env(STAGE_ROLES)
source flow/common.tcl
set ::scan_enable_free 1
set ::clock_tree_built 1
read_checkpoint $results/$::env(STAGE_INPUT).odb
set start [clock seconds]
set block [ord::get_db_block]
set corner [lindex $stage_corners 0]

# Extract the corner with its own rules. Extraction reorders the
# database's wires into paths that the detailed router then refuses
# (DRT-1010, non-orthogonal wire), so it runs in a session of its own
# before the repair and after the repaired database is written.
proc extract_corner {odb} {
  global rcx_rules results corner
  define_process_corner -ext_model_index 0 $rcx_rules($corner)
  extract_parasitics -ext_model_file $rcx_rules($corner)
  write_spef $results/${odb}_$corner.spef
}

proc report_repair {when} {
  global start
  sta::worst_slack -max
  puts [format "repair: %s after %d s, setup %.3f ns, hold %.3f ns, %d slew, %d capacitance misses" \
    $when [expr {[clock seconds] - $start}] [sta::worst_slack -max] [sta::worst_slack -min] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

if {[info exists ::env(EXTRACT_ONLY)]} {
  extract_corner $::env(STAGE_INPUT)
  exit
}
set stage_output $::env(STAGE_OUTPUT)
read_spef $results/$::env(STAGE_INPUT)_$corner.spef
report_repair "before repair"

# Note each instance's place and each net's pins, to find what the repair
# touches
foreach inst [$block getInsts] {
  set place([$inst getName]) [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}
foreach net [$block getNets] {
  set pins([$net getName]) [lsort [lmap iterm [$net getITerms] {
    list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
  }]]
}

# Repair slew, capacitance, setup and hold on the extracted parasitics,
# with the global router following the edits. Nets that the repair
# changes are timed on routing estimates until they are routed again.
remove_fillers
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
if {[info exists route_steps]} {
  source $route_steps
}
global_route -start_incremental
set_placement_padding -masters [lindex $tie_cell 0] -left 1 -right 1
if {$stage_roles eq "slow"} {
  repair_design -slew_margin $slew_margin -cap_margin $cap_margin
  repair_timing -setup -setup_margin 0
} else {
  repair_timing -hold -hold_margin $routed_hold_margin
}

# Legalize only the new and resized cells
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists place($name)] && [lindex $place($name) 3] eq [[$inst getMaster] getName] &&
      [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement
global_connect

# Drop the wires of every net whose pins changed or moved, and route them
# again. The other nets keep their routing.
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists place($name)] ||
      $place($name) ne [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]} {
    lappend moved $inst
  }
}
set touched {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set now [lsort [lmap iterm [$net getITerms] {
    list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
  }]]
  if {![info exists pins([$net getName])] || $pins([$net getName]) ne $now} {
    dict set touched [$net getName] $net
  }
}
foreach inst $moved {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "repair: [llength $moved] cells placed or moved, [dict size $touched] nets to route again"
global_route -end_incremental
detailed_route -output_drc $results/${stage_output}_drc.rpt -verbose 1
for {set round 1} {$round <= $antenna_rounds && [check_antennas] > 0} {incr round} {
  repair_antennas $antenna_diode
  detailed_route -output_drc $results/${stage_output}_drc.rpt -verbose 1
}

# Fill, check and time the result
filler_placement $fill_cells
global_connect
check_placement
check_antennas
write_db $results/$stage_output.odb
extract_corner $stage_output
read_spef $results/${stage_output}_$corner.spef
report_repair "after repair"
