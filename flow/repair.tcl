# Repair on the routed database

# Repair slew and setup with the slow corner alone, and hold with the fast
# corner alone in a session of its own. With both loaded, the register
# clock's latency mixes them: hold on the routed top read -4.153 ns where
# sign-off, one corner at a time, read -1.053 ns.
set stage_roles $::env(STAGE_ROLES)
source flow/common.tcl
set_thread_count $threads
set ::clock_tree_built 1
set stage_input $::env(STAGE_INPUT)
set stage_output $::env(STAGE_OUTPUT)
set corner [lindex $stage_corners 0]
set start [clock seconds]

# Leave the scan enable free at the fast corner, so that one repair covers
# the hold paths of both modes. Sign-off holds it at 0 in func and at 1 in
# shift, and each of those modes times a subset of the paths timed here.
set ::scan_enable_free [expr {$stage_roles eq "fast"}]

# Read the database with the parasitics that flow/extract.tcl wrote for it.
# The port delays count from the extracted clock arrival, so the parasitics
# come before the constraints, and again after them for the loads they set.
read_db $results/$stage_input.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set spef $results/${stage_input}_$corner.spef
set_dont_use $dont_use
read_spef $spef
read_constraints
read_spef $spef
source $layer_rc_tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_clock_layer-$max_routing_layer

proc report_repair {when} {
  global start
  puts [format "repair: %s after %d s, setup %.3f ns, hold %.3f ns, %d slew, %d capacitance violations" \
    $when [expr {[clock seconds] - $start}] [sta::worst_slack -max] [sta::worst_slack -min] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] {
    list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
  }]
}

proc count_unrouted {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" &&
        [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      incr count
    }
  }
  return $count
}

# Clear the fillers that overlap a window around each instance given. The
# legalizer then finds room beside the instance and nowhere else.
proc clear_fillers {insts reach} {
  global block fill_cells
  set rows {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $fill_cells} {
      dict lappend rows [lindex [$inst getLocation] 1] $inst
    }
  }
  set cleared 0
  foreach inst $insts {
    set box [$inst getBBox]
    set x_low [expr {[$box xMin] - $reach}]
    set x_high [expr {[$box xMax] + $reach}]
    set y_low [expr {[$box yMin] - $reach}]
    set y_high [expr {[$box yMax] + $reach}]
    dict for {y fillers} $rows {
      if {$y < $y_low || $y >= $y_high} {
        continue
      }
      set kept {}
      foreach filler $fillers {
        set filler_box [$filler getBBox]
        if {[$filler_box xMax] > $x_low && [$filler_box xMin] < $x_high} {
          odb::dbInst_destroy $filler
          incr cleared
        } else {
          lappend kept $filler
        }
      }
      dict set rows $y $kept
    }
  }
  return $cleared
}

# Move each instance given that lies over a macro to just past the macro's
# nearest edge. The resizer puts repeaters where a long wire runs, which can
# be over an SRAM or a tile, far from any free site.
proc move_off_macros {insts} {
  global block dbu macro_halo
  set halo [expr {round(($macro_halo + 1) * $dbu)}]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros [$inst getBBox]
    }
  }
  set count 0
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set box [$inst getBBox]
    set width [expr {[$box xMax] - [$box xMin]}]
    set height [expr {[$box yMax] - [$box yMin]}]
    foreach macro $macros {
      if {$x < [$macro xMin] - $width || $x > [$macro xMax] || $y < [$macro yMin] - $height || $y > [$macro yMax]} {
        continue
      }
      set moves [list \
        [list [expr {$x - [$macro xMin] + $width + $halo}] [expr {[$macro xMin] - $width - $halo}] $y] \
        [list [expr {[$macro xMax] - $x + $halo}] [expr {[$macro xMax] + $halo}] $y] \
        [list [expr {$y - [$macro yMin] + $height + $halo}] $x [expr {[$macro yMin] - $height - $halo}]] \
        [list [expr {[$macro yMax] - $y + $halo}] $x [expr {[$macro yMax] + $halo}]]]
      lassign [lindex [lsort -integer -index 0 $moves] 0] distance x y
      $inst setLocation $x $y
      incr count
      break
    }
  }
  return $count
}

report_repair "before repair"

# Note each instance's place and each net's pins, to find what the repair
# touches
foreach inst [$block getInsts] {
  set place([$inst getName]) [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}
foreach net [$block getNets] {
  set pins([$net getName]) [net_pins $net]
}

# Repair on the extracted parasitics, with the global router following the
# edits. Nets that the repair changes are timed without wires until they
# are routed again. The router may not pull in nets that merely cross a
# congested gcell, because those keep their detailed wires.
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
if {[info exists route_steps]} {
  source $route_steps
}
global_route -start_incremental -allow_congestion
set_placement_padding -masters [lindex $tie_cell 0] -left 1 -right 1

# Apply an ECO's netlist edits first, so that the steps below repair,
# place and route its cells with their own
if {[info exists ::env(STAGE_EDITS)]} {
  source $::env(STAGE_EDITS)
}
if {$stage_roles eq "slow"} {
  repair_design -slew_margin $routed_slew_margin -cap_margin $routed_cap_margin
  repair_timing -setup -setup_margin $routed_setup_margin
} else {
  repair_timing -hold -hold_margin $routed_hold_margin

  # Put a delay cell at each load pin that repair_timing leaves under the
  # margin (RSZ-0064). On the top these were shift-register paths whose
  # source flop also drives logic with little hold to spare.
  set index 0
  foreach end [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
                 -slack_max $routed_hold_margin] {
    set pin [get_property $end endpoint]
    if {[get_property $pin is_port]} {
      continue
    }
    insert_buffer -buffer_cell $hold_delay_cell -net [get_nets -of_objects $pin] -load_pins $pin \
      -buffer_name hold_delay_$index -net_name hold_delay_net_$index
    incr index
  }
  puts "repair: $index delay cells put at hold endpoints that repair_timing left"
}
report_repair "after repair, before routing"

# Find the new, resized and moved cells
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists place($name)] ||
      $place($name) ne [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]} {
    dict set changed $name $inst
  }
}
set moved_off [move_off_macros [dict values $changed]]
puts "repair: $moved_off new cells moved off macros"

# Legalize only the new and resized cells, in room cleared beside them.
# Where a dense row leaves too little, clear a wider window and try again.
foreach reach $eco_filler_reach {
  set cleared [clear_fillers [dict values $changed] [expr {round($reach * $dbu)}]]
  puts "repair: [dict size $changed] new or resized cells, $cleared fillers cleared within $reach um"
  set locked {}
  foreach inst [$block getInsts] {
    if {![dict exists $changed [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set failed [catch {detailed_placement} message]
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  if {!$failed} {
    break
  }
}
if {$failed} {
  error $message
}
check_placement
global_connect

# Drop the wires of every net whose pins changed or moved. The other nets
# keep their wires, and the detailed router leaves them alone in its first
# passes.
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
  if {![info exists pins([$net getName])] || $pins([$net getName]) ne [net_pins $net]} {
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

# Route the touched nets
global_route -end_incremental -allow_congestion
puts "repair: [count_unrouted] nets without wires before detailed routing"
detailed_route -output_drc $results/${stage_output}_drc.rpt -verbose 1
puts "repair: detailed routing done after [expr {[clock seconds] - $start}] s"

# Protect the gates of rerouted nets with diodes, with room cleared beside
# every cell on those nets first
for {set round 1} {$round <= $antenna_rounds && [check_antennas] > 0} {incr round} {
  set cells {}
  foreach net [dict values $touched] {
    foreach iterm [$net getITerms] {
      dict set cells [[$iterm getInst] getName] [$iterm getInst]
    }
  }
  clear_fillers [dict values $cells] [expr {round([lindex $eco_filler_reach 0] * $dbu)}]
  repair_antennas $antenna_diode
  detailed_route -output_drc $results/${stage_output}_drc.rpt -verbose 1
  puts "repair: antenna round $round done after [expr {[clock seconds] - $start}] s"
}

# Fill, check and write
filler_placement $fill_cells
global_connect
check_placement
check_antennas
write_db $results/$stage_output.odb
puts "repair: $stage_output written after [expr {[clock seconds] - $start}] s"
