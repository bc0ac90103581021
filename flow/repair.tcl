# Repair on the routed database

# Repair slew and setup with the slow corner alone, and hold with the fast
# corner alone in a session of its own. With both loaded, the register
# clock's latency mixes them: hold on the routed top read -4.153 ns where
# sign-off, one corner at a time, read -1.053 ns.
set stage_roles $::env(STAGE_ROLES)
source flow/common.tcl

# Time the shift mode's constraints when asked. There the register port's
# inputs count from the mean arrival of clk, and the port registers sit
# behind the register clock gate, so hold differs from the func mode's.
if {[info exists ::env(REPAIR_MODE)] && $::env(REPAIR_MODE) eq "shift"} {
  set flow_sdc $sdc_shift
}
# Take the thread count that make fixes for each top's repair, because the
# detailed router's result follows it
set_thread_count [expr {[info exists ::env(REPAIR_THREADS)] ? $::env(REPAIR_THREADS) : $threads}]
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

# Move each instance given that has no row under it to the nearest free
# stretch of a row, where legalization can place it. move_off_macros moves
# a repeater to the nearest edge of the macro under it, and that edge can
# face a channel between SRAMs whose rows stop below the SRAMs: in the late
# change's second repair session, a buf_6 moved off an SRAM into such a
# channel 121 um from the nearest row, and legalization failed within every
# filler window (DPL-0036, run r37). Used when legalization fails, so that
# a layout that legalizes as it is stays as it was, and before legalization
# on a level that sets rowless_to_nearest_row.
proc move_onto_rows {insts} {
  global block
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set count 0
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set box [$inst getBBox]
    set width [expr {[$box xMax] - [$box xMin]}]
    set height [expr {[$box yMax] - [$box yMin]}]
    set on_row 0
    foreach row $rows {
      lassign $row x0 y0 x1 y1
      if {$y0 <= $y + $height / 2 && $y + $height / 2 < $y1 && $x0 <= $x && $x + $width <= $x1} {
        set on_row 1
        break
      }
    }
    if {$on_row} {
      continue
    }
    set best {}
    foreach row $rows {
      lassign $row x0 y0 x1 y1
      if {$x1 - $x0 < $width} {
        continue
      }
      set to_x [expr {min(max($x, $x0), $x1 - $width)}]
      set distance [expr {abs($to_x - $x) + abs($y0 - $y)}]
      if {$best eq {} || $distance < [lindex $best 0]} {
        set best [list $distance $to_x $y0]
      }
    }
    lassign $best distance to_x to_y
    puts "repair: [$inst getName] has no row under it at ($x, $y), moved to the nearest row at ($to_x, $to_y), [format %.1f [expr {$distance / double([$block getDbUnitsPerMicron])}]] um"
    $inst setLocation $to_x $to_y
    incr count
  }
  return $count
}

# Split each net that repair_design leaves over the slew limit with a buffer
# halfway between its driver and the loads over the limit, which the buffer
# then drives. repair_design buffers a net by the span of its pins, so a
# long resistive route keeps its slew. After the last session of r27, 109
# pins at ss stayed over. Clock nets are left to the tree stage: split here,
# they moved whole branches of the register tree, and r29 read hold -1.279
# ns and setup -0.763 ns at ss once routed. Only the slew sessions at the
# end split.
# In the first session of r30 the split buffers in the merge column held
# the detailed router at 79 violations for ten minutes a pass.
set split_buffer sky130_fd_sc_hd__buf_8
# Buffer put beside a driver that has no stronger size, for its loads
set driver_buffer sky130_fd_sc_hd__buf_2
set split_min_distance 100
# Filler area in um2 that a split point needs within 15 um, about four
# times a buf_8's
set split_free_area 70
# Sum the filler cells' area, the room that legalization may clear, in
# bins of 10 um
proc filler_bins {} {
  global fill_cells dbu
  set bins {}
  set bin [expr {10 * $dbu}]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $fill_cells} {
      continue
    }
    set box [$inst getBBox]
    set key [list [expr {[$box xMin] / $bin}] [expr {[$box yMin] / $bin}]]
    dict incr bins $key [expr {([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin])}]
  }
  return $bins
}

# Free area in um2 within 15 um of a point, from the filler bins
proc free_area_near {bins x y} {
  global dbu
  set bin [expr {10 * $dbu}]
  set i [expr {int($x) / $bin}]
  set j [expr {int($y) / $bin}]
  set area 0
  for {set di -1} {$di <= 1} {incr di} {
    for {set dj -1} {$dj <= 1} {incr dj} {
      set key [list [expr {$i + $di}] [expr {$j + $dj}]]
      if {[dict exists $bins $key]} {
        incr area [dict get $bins $key]
      }
    }
  }
  return [expr {$area / double($dbu * $dbu)}]
}

# The point in um nearest to (x, y), in steps of one bin up to $rings bins
# away, with the split's free area within 15 um of it, or "" if none
proc free_point_near {bins x y rings} {
  global dbu split_free_area
  set bin [expr {10 * $dbu}]
  for {set ring 0} {$ring <= $rings} {incr ring} {
    set best ""
    for {set di -$ring} {$di <= $ring} {incr di} {
      for {set dj -$ring} {$dj <= $ring} {incr dj} {
        if {max(abs($di), abs($dj)) != $ring} {
          continue
        }
        set point_x [expr {$x + $di * $bin}]
        set point_y [expr {$y + $dj * $bin}]
        set distance [expr {abs($di) + abs($dj)}]
        if {($best eq "" || $distance < [lindex $best 0]) &&
            [free_area_near $bins $point_x $point_y] >= $split_free_area} {
          set best [list $distance [expr {$point_x / $dbu}] [expr {$point_y / $dbu}]]
        }
      }
    }
    if {$best ne ""} {
      return [lrange $best 1 2]
    }
  }
  return ""
}

# Runs of adjacent filler cells in one row, as {x_min x_max y} in DBU: the
# gaps in which legalization can put a new cell without moving another
proc filler_gaps {} {
  global fill_cells
  set fillers {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $fill_cells} {
      set box [$inst getBBox]
      lappend fillers [list [$box yMin] [$box xMin] [$box xMax]]
    }
  }
  set gaps {}
  set gap {}
  foreach filler [lsort -integer -index 0 [lsort -integer -index 1 $fillers]] {
    lassign $filler y x0 x1
    if {$gap ne {} && [lindex $gap 2] == $y && [lindex $gap 1] == $x0} {
      lset gap 1 $x1
    } else {
      if {$gap ne {}} {
        lappend gaps $gap
      }
      set gap [list $x0 $x1 $y]
    }
  }
  if {$gap ne {}} {
    lappend gaps $gap
  }
  return $gaps
}

# The place in um, inside the filler gap nearest to (x, y) in DBU, of a
# cell $width DBU wide with $margin DBU of the gap left on each side, within
# $reach DBU of (x, y), or "" if no gap has room. The gap is taken out of
# ::split_gaps, so that no two splits share it.
proc free_gap_near {x y width margin reach} {
  global dbu
  set best ""
  set index 0
  foreach gap $::split_gaps {
    lassign $gap x0 x1 gap_y
    if {$x1 - $x0 >= $width + 2 * $margin} {
      set to_x [expr {min(max($x, $x0 + $margin), $x1 - $margin - $width)}]
      set distance [expr {abs($to_x - $x) + abs($gap_y - $y)}]
      if {$distance <= $reach && ($best eq "" || $distance < [lindex $best 0])} {
        set best [list $distance $to_x $gap_y $index]
      }
    }
    incr index
  }
  if {$best eq ""} {
    return ""
  }
  lassign $best distance to_x to_y index
  set ::split_gaps [lreplace $::split_gaps $index $index]
  return [list [expr {$to_x / double($dbu)}] [expr {$to_y / double($dbu)}]]
}

# Split the slow nets. With rings above 0, a split point may also lie up to
# that many 10 um bins off the line from driver to loads, and nets into
# macro pins are split too: r35b kept three SRAM data pins up to 6 ps over
# the limit at ss, which repair_design did not mend.
proc split_slow_nets {{rings 0}} {
  global split_buffer split_min_distance split_free_area dbu
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set groups {}
  foreach line [split $text "\n"] {
    if {![regexp {^\s*(\S+/\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name]} {
      continue
    }
    # Escape the brackets of the instance's name but not of the pin's: a
    # macro's bus pin (an SRAM's din0[1]) is found by its index alone, and
    # r35e kept three such pins over the limit, found by no lookup
    set slash [string last / $name]
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} [string range $name 0 $slash]][string range $name $slash+1 end]]
    if {[llength $pin] != 1} {
      set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    }
    if {[llength $pin] != 1 || [get_property $pin direction] ne "input"} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] isBlock] && $rings == 0} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} {
      continue
    }
    dict lappend groups [$net getName] [list $iterm $pin]
  }

  set free_bins [filler_bins]

  # Where the level asks for it, put each split buffer into one gap of
  # fillers wide enough for it and two sites each side, instead of at a
  # point with enough filler area around it. The area can lie in gaps too
  # narrow for the buffer: in the late change's fix session (run r37) a
  # buf_8 meant for a point with seven fillers within 15 um was legalized
  # 249 um away, and its driver then drove 92.72 fF (4.78 ns at ss).
  set gap_search [expr {[info exists ::split_gap_search] && $::split_gap_search}]
  if {$gap_search} {
    set ::split_gaps [filler_gaps]
    set master [[ord::get_db] findMaster $split_buffer]
    set site [[[lindex [[ord::get_db_block] getRows] 0] getSite] getWidth]
    set gap_width [$master getWidth]
    set gap_margin [expr {2 * $site}]
  }
  set split 0
  dict for {name loads} $groups {
    set iterms [lmap load $loads {lindex $load 0}]
    set pins [lmap load $loads {lindex $load 1}]
    set net [[ord::get_db_block] findNet $name]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      continue
    }
    set x 0.0
    set y 0.0
    foreach iterm $iterms {
      lassign [lrange [$iterm getAvgXY] 1 2] pin_x pin_y
      set x [expr {$x + $pin_x / double([llength $iterms])}]
      set y [expr {$y + $pin_y / double([llength $iterms])}]
    }
    lassign [lrange [$driver getAvgXY] 1 2] driver_x driver_y

    # Leave a net whose failing loads sit near its driver: its wire is not
    # the cause, and in r31 a buffer on such a net in the register block
    # held the detailed router at 66 violations among its antenna diodes.
    # The fix session splits them too: r35b kept three SRAM data pins over
    # the limit, each driven by a hold delay cell near it.
    if {$rings == 0 && abs($x - $driver_x) + abs($y - $driver_y) < $split_min_distance * $dbu} {
      continue
    }
    # Put the buffer halfway, or, where too little room is free there, at
    # the nearest point along the line from the driver to the loads with
    # room. In r33 two splits beside SRAMs stopped the session (DPL-0036):
    # the rows in the SRAMs' gaps and at the merge column's edge had no
    # free site. Leaving every net whose midpoint lay within 30 um of a
    # macro instead kept 33 slew pins on five data nets there, three of
    # them in the channel, where every point lies that near a macro.
    set location ""
    foreach fraction {0.5 0.4 0.6 0.3 0.7 0.2 0.8 0.1 0.9} {
      set point_x [expr {$driver_x + $fraction * ($x - $driver_x)}]
      set point_y [expr {$driver_y + $fraction * ($y - $driver_y)}]
      if {$gap_search} {
        set location [free_gap_near $point_x $point_y $gap_width $gap_margin \
          [expr {round((15 + 10 * $rings) * $dbu)}]]
      } else {
        set location [free_point_near $free_bins $point_x $point_y $rings]
      }
      if {$location ne ""} {
        break
      }
    }
    if {$location eq ""} {
      if {$gap_search} {
        puts "repair: $name left, no point between its driver and loads has a gap of fillers for\
          $split_buffer within [expr {15 + 10 * $rings}] um"
      } else {
        puts "repair: $name left, no point between its driver and loads has $split_free_area um2 free within\
          [expr {15 + 10 * $rings}] um"
      }
      continue
    }
    lassign $location x y
    insert_buffer -net [get_nets -of_objects [lindex $pins 0]] -load_pins $pins -buffer_cell $split_buffer \
      -location [list $x $y] -buffer_name slew_split_$split -net_name slew_split_net_$split

    # A buffer inside a fence joins the fence's group, or the legalizer
    # must take it out of the fence. In r33 one split buffer moved into the
    # merge column found no site within 60 um outside it (DPL-0036).
    set inst [[ord::get_db_block] findInst slew_split_$split]
    foreach region [[ord::get_db_block] getRegions] {
      foreach box [$region getBoundaries] {
        if {$x * $dbu >= [$box xMin] && $x * $dbu < [$box xMax] && $y * $dbu >= [$box yMin] && $y * $dbu < [$box yMax]} {
          [lindex [$region getGroups] 0] addInst $inst
        }
      }
    }
    puts [format "repair: %s split at (%.0f, %.0f) um for %d loads" $name $x $y [llength $iterms]]
    incr split
  }
  return $split
}

report_repair "before repair"

# The nodes of a net's routed wire, as a dict from "x y" in DBU to a list
# of {neighbour length} pairs. Vias join nodes of the same place.
proc wire_graph {wire} {
  set graph {}
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    set point [odb::dbWirePath_point_get $path]
    set from [list [$point getX] [$point getY]]
    dict lappend graph $from
    while {[$paths getNextShape $shape]} {
      set point [odb::dbWirePathShape_point_get $shape]
      set to [list [$point getX] [$point getY]]
      set length [expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
      dict lappend graph $from [list $to $length]
      dict lappend graph $to [list $from $length]
      set from $to
    }
  }
  return $graph
}

# Join the parts of a wire graph that meet only through a pin's metal, and
# then, nearest first, any part that the wire leaves apart from the source
proc join_wire_graph {graph source iterms} {
  global dbu
  set slack [expr {round(0.2 * $dbu)}]
  foreach iterm $iterms {
    set box [$iterm getBBox]
    set inside {}
    foreach node [dict keys $graph] {
      lassign $node x y
      if {$x >= [$box xMin] - $slack && $x <= [$box xMax] + $slack &&
          $y >= [$box yMin] - $slack && $y <= [$box yMax] + $slack} {
        lappend inside $node
      }
    }
    foreach node [lrange $inside 1 end] {
      dict lappend graph [lindex $inside 0] [list $node 0]
      dict lappend graph $node [list [lindex $inside 0] 0]
    }
  }
  while 1 {
    set reached [dict create $source 1]
    set stack [list $source]
    while {[llength $stack] > 0} {
      set node [lindex $stack end]
      set stack [lrange $stack 0 end-1]
      foreach edge [dict get $graph $node] {
        set next [lindex $edge 0]
        if {![dict exists $reached $next]} {
          dict set reached $next 1
          lappend stack $next
        }
      }
    }
    if {[dict size $reached] == [dict size $graph]} {
      return $graph
    }
    set best ""
    foreach node [dict keys $graph] {
      if {[dict exists $reached $node]} {
        continue
      }
      foreach near [dict keys $reached] {
        set distance [expr {abs([lindex $node 0] - [lindex $near 0]) + abs([lindex $node 1] - [lindex $near 1])}]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance $node $near]
        }
      }
    }
    lassign $best distance node near
    dict lappend graph $node [list $near $distance]
    dict lappend graph $near [list $node $distance]
  }
}

# The node of a graph nearest to a pin
proc nearest_node {graph iterm} {
  lassign [lrange [$iterm getAvgXY] 1 2] x y
  set best ""
  foreach node [dict keys $graph] {
    set distance [expr {abs([lindex $node 0] - $x) + abs([lindex $node 1] - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $node]
    }
  }
  return [lindex $best 1]
}

# The macro output pins whose nets load them beyond the max_capacitance of
# their bus or pin in the macros' Liberty views at this corner, as a dict
# from net name to pin
proc macro_outputs_over_limit {} {
  global macro_libs corner
  set limits {}
  foreach lib $macro_libs($corner) {
    set channel [open $lib]
    set cell ""
    set port ""
    foreach line [split [read $channel] \n] {
      if {[regexp {^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> cell]} {
        set port ""
      } elseif {[regexp {^\s*(bus|pin)\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> kind port]} {
      } elseif {$port ne "" && [regexp {^\s*max_capacitance\s*:\s*([0-9.eE+-]+)} $line -> limit]} {
        dict set limits $cell/$port $limit
      }
    }
    close $channel
  }
  set over {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$iterm isOutputSignal]} {
        continue
      }
      set port [[$iterm getMTerm] getName]
      set key [$master getName]/$port
      if {![dict exists $limits $key]} {
        set key [$master getName]/[regsub {\[[0-9]+\]$} $port ""]
      }
      if {![dict exists $limits $key]} {
        continue
      }
      set pin [get_pins -quiet [string map {[ \\[ ] \\]} [$inst getName]]/$port]
      if {[llength $pin] != 1} {
        puts "repair: [$inst getName]/$port not found"
        continue
      }
      sta::redirect_string_begin
      report_net -digits 6 [get_full_name [get_nets -of_objects $pin]]
      set text [sta::redirect_string_end]
      if {[regexp {Total capacitance:\s*[0-9.eE+-]+-([0-9.eE+-]+)} $text -> load] ||
          [regexp {Total capacitance:\s*([0-9.eE+-]+)} $text -> load]} {
        if {$load > [dict get $limits $key]} {
          puts [format "repair: %s/%s drives %.2f fF, over its Liberty limit of %.2f fF" \
            [$inst getName] $port [expr {$load * 1000}] [expr {[dict get $limits $key] * 1000}]]
          dict set over [$net getName] $pin
        }
      }
    }
  }
  return $over
}

# Split each net over the slew or capacitance limit at a point on its
# routed wire, not on the line from driver to loads. Nets from the channel
# to the strip south of the SRAMs run through the gaps between SRAMs, and
# a gap without free tracks sends them round: in the late change's build
# r38 the fix session split such a net at its driver, on the straight line
# across the gap, and the buffer then drove 1,800 um of wire round the next
# gap (0.975 ns at its output, 1.29 ns at its loads at ss). Each net is
# split halfway along the wire to its farthest load, or as near to halfway
# as a gap of fillers has room for the split buffer. Not near the driver:
# in r39 a buffer a fifth of the way from an SRAM output lay under the next
# output pin, whose rerouted wire then went over the limit in its turn.
# A clock net whose driver and loads are all clock buffers: a trunk of the
# tree, which a buffer of the driver's own kind can split without moving
# any register to another branch. In r43 the repeater at the south-east
# corner of the last SRAM drove six leaf buffers of the merge column over
# 291 fF of wire, at 0.81 ns at ss.
proc is_clock_trunk {net} {
  foreach iterm [$net getITerms] {
    if {![string match sky130_fd_sc_hd__clkbuf_* [[[$iterm getInst] getMaster] getName]]} {
      return 0
    }
  }
  return 1
}

proc split_routed_nets {} {
  global split_buffer driver_buffer dbu
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set text [sta::redirect_string_end]
  set nets {}
  set check ""
  foreach line [split $text "\n"] {
    if {[regexp {^max (slew|capacitance)} $line -> check]} {
      continue
    }
    if {![regexp {^\s*(\S+/\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name]} {
      continue
    }
    set slash [string last / $name]
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} [string range $name 0 $slash]][string range $name $slash+1 end]]
    if {[llength $pin] != 1} {
      set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    }
    if {[llength $pin] != 1} {
      puts "repair: $name over the $check limit not found"
      continue
    }
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net eq "NULL" || [$net getWire] eq "NULL" ||
        ([$net getSigType] eq "CLOCK" && ![is_clock_trunk $net])} {
      continue
    }
    # A slew miss at a load outranks a capacitance miss at the driver
    if {$check eq "slew" && [get_property $pin direction] eq "input"} {
      dict set nets [$net getName] [list slew [get_nets -of_objects $pin]]
    } elseif {![dict exists $nets [$net getName]]} {
      dict set nets [$net getName] [list capacitance [get_nets -of_objects $pin]]
    }
  }

  # Add each macro output over the capacitance limit of its Liberty bus.
  # OpenSTA checks no limit that a bus gives its bits, so the repair's own
  # checks passed an SRAM output at 28.04 fF where sign-off, against the
  # bus's 27.56 fF, failed it (r40).
  dict for {net_name pin} [macro_outputs_over_limit] {
    if {![dict exists $nets $net_name]} {
      dict set nets $net_name [list capacitance [get_nets -of_objects $pin]]
    }
  }

  set ::split_gaps [filler_gaps]
  set master [[ord::get_db] findMaster $split_buffer]
  set site [[[lindex [[ord::get_db_block] getRows] 0] getSite] getWidth]
  set split 0
  dict for {name entry} $nets {
    lassign $entry check sta_net
    set net [[ord::get_db_block] findNet $name]
    set sta_pin {}
    foreach pin [get_pins -of_objects $sta_net] {
      dict set sta_pin [sta::sta_to_db_pin $pin] $pin
    }
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {$driver eq "" || [llength $loads] == 0} {
      puts "repair: $name over the $check limit left, no driver or no load"
      continue
    }

    # A clock trunk is split by a buffer of its driver's kind
    set driver_inst [$driver getInst]
    set net_buffer $split_buffer
    if {[$net getSigType] eq "CLOCK"} {
      set net_buffer [[$driver_inst getMaster] getName]
    }

    # Give a weaker buffer that drives it the split buffer's strength. In
    # r38 a clkbuf_1 drove 670 um of wire up to the point of the split.
    if {$net_buffer eq $split_buffer && [regexp {^sky130_fd_sc_hd__(clk)?buf_([0-9]+)$} [[$driver_inst getMaster] getName] -> clk drive] &&
        $drive < [lindex [split $split_buffer _] end]} {
      puts "repair: [$driver_inst getName] driving $name, [[$driver_inst getMaster] getName] replaced by $split_buffer"
      replace_cell [$driver_inst getName] $split_buffer
    }

    # Measure the wire from the driver to each node, and note the way back
    set graph [wire_graph [$net getWire]]
    set load_node {}
    set source [nearest_node $graph $driver]
    set graph [join_wire_graph $graph $source [concat [list $driver] $loads]]
    set reach [dict create $source 0]
    set back [dict create $source ""]
    set open [list $source]
    while {[llength $open] > 0} {
      set best 0
      for {set index 1} {$index < [llength $open]} {incr index} {
        if {[dict get $reach [lindex $open $index]] < [dict get $reach [lindex $open $best]]} {
          set best $index
        }
      }
      set node [lindex $open $best]
      set open [lreplace $open $best $best]
      foreach edge [dict get $graph $node] {
        lassign $edge next length
        set distance [expr {[dict get $reach $node] + $length}]
        if {![dict exists $reach $next] || $distance < [dict get $reach $next]} {
          if {![dict exists $reach $next]} {
            lappend open $next
          }
          dict set reach $next $distance
          dict set back $next $node
        }
      }
    }

    # Follow the wire to the farthest load
    set far ""
    foreach load $loads {
      set node [nearest_node $graph $load]
      dict set load_node $load $node
      if {[dict exists $reach $node] && ($far eq "" || [dict get $reach $node] > [dict get $reach $far])} {
        set far $node
      }
    }
    # Leave a short net over the slew limit to the driver's sizing, unless
    # the driver has no stronger size: then put a small buffer beside the
    # driver for all its loads. In r42 two a222oi_1 cells, of which the kit
    # has no stronger size, drove 12 and 19 fF of short net at 0.84 and
    # 1.17 ns at ss, and repair_design and the splits left both.
    set shortest [expr {$check eq "slew" ? 100 : 20}]
    if {$far eq "" || [dict get $reach $far] < $shortest * $dbu} {
      set driver_master [[$driver_inst getMaster] getName]
      if {$check eq "slew" && ![regexp {^sky130_fd_sc_hd__(clk)?buf_} $driver_master] &&
          [regexp {^(.*)_[0-9]+$} $driver_master -> driver_base] &&
          [llength [get_lib_cells -quiet */${driver_base}_*]] <= 1} {
        set buffer [[ord::get_db] findMaster $driver_buffer]
        lassign [$driver_inst getLocation] driver_x driver_y
        foreach driver_reach {25 50} {
          set location [free_gap_near $driver_x $driver_y [$buffer getWidth] [expr {2 * $site}] \
            [expr {round($driver_reach * $dbu)}]]
          if {$location ne ""} {
            break
          }
        }
        if {$location ne ""} {
          lassign $location x y
          insert_buffer -net $sta_net -load_pins [lmap load $loads {dict get $sta_pin $load}] \
            -buffer_cell $driver_buffer -location [list $x $y] -buffer_name driver_split_$split \
            -net_name driver_split_net_$split
          puts [format "repair: %s over the slew limit, its %s driver has no stronger size: %s put at (%.0f, %.0f) um for %d loads" \
            $name $driver_master $driver_buffer $x $y [llength $loads]]
          incr split
          continue
        }
      }
      puts "repair: $name over the $check limit left, its wire is shorter than $shortest um"
      continue
    }
    set length [dict get $reach $far]
    set location ""
    foreach fraction {0.5 0.4 0.6 0.3 0.7} {
      set target [expr {$fraction * $length}]
      set node $far
      while {[dict get $back $node] ne "" && [dict get $reach [dict get $back $node]] > $target} {
        set node [dict get $back $node]
      }
      set above [dict get $back $node]
      if {$above eq ""} {
        set above $node
      }
      set span [expr {max(1, [dict get $reach $node] - [dict get $reach $above])}]
      set part [expr {($target - [dict get $reach $above]) / double($span)}]
      set point_x [expr {[lindex $above 0] + $part * ([lindex $node 0] - [lindex $above 0])}]
      set point_y [expr {[lindex $above 1] + $part * ([lindex $node 1] - [lindex $above 1])}]
      set location [free_gap_near $point_x $point_y [[[ord::get_db] findMaster $net_buffer] getWidth] \
        [expr {2 * $site}] [expr {round(25 * $dbu)}]]
      if {$location ne ""} {
        break
      }
    }
    if {$location eq ""} {
      puts "repair: $name over the $check limit left, no gap of fillers for $net_buffer within 25 um of its wire"
      continue
    }

    # Give the buffer every load beyond the split point
    set pins {}
    foreach load $loads {
      set step [dict get $load_node $load]
      while {$step ne "" && $step ne $node} {
        set step [dict get $back $step]
      }
      if {$step eq $node} {
        lappend pins [dict get $sta_pin $load]
      }
    }
    lassign $location x y
    insert_buffer -net [get_nets -of_objects [lindex $pins 0]] -load_pins $pins -buffer_cell $net_buffer \
      -location [list $x $y] -buffer_name wire_split_$split -net_name wire_split_net_$split
    if {$net_buffer ne $split_buffer} {
      [[ord::get_db_block] findNet [get_full_name [get_nets -of_objects [lindex $pins 0]]]] setSigType CLOCK
    }
    puts [format "repair: %s over the %s limit split at (%.0f, %.0f) um, %.0f of %.0f um along its wire, for %d loads" \
      $name $check $x $y [expr {$target / $dbu}] [expr {$length / $dbu}] [llength $pins]]
    incr split
  }
  return $split
}

# Remove each row segment without a tap cell, with the fillers on it, and
# move each other cell on it down to the nearest row whose segment there
# has a tap. The floorplan leaves such segments at the foot of the gaps
# between tiles, inside the tiles' halo, and the placer put a buffer in one
# (r17). With the segment gone, the legalizer can't put the cell back.
proc move_off_tapless_rows {} {
  global block tap_cell
  set taps {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $tap_cell} {
      set box [$inst getBBox]
      dict lappend taps [$box yMin] [$box xMin]
    }
  }
  set tapped {}
  set tapless {}
  set empty_rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set has_tap 0
    if {[dict exists $taps [$box yMin]]} {
      foreach x [dict get $taps [$box yMin]] {
        if {$x >= [$box xMin] && $x < [$box xMax]} {
          set has_tap 1
          break
        }
      }
    }
    dict lappend [expr {$has_tap ? "tapped" : "tapless"}] [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
    if {!$has_tap} {
      lappend empty_rows $row
    }
  }
  set moved {}
  set fillers 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    set box [$inst getBBox]
    set y [$box yMin]
    if {![dict exists $tapless $y]} {
      continue
    }
    set inside 0
    foreach segment [dict get $tapless $y] {
      if {[$box xMin] >= [lindex $segment 0] && [$box xMax] <= [lindex $segment 1]} {
        set inside 1
      }
    }
    if {!$inside} {
      continue
    }
    if {[$master getType] eq "CORE_SPACER"} {
      odb::dbInst_destroy $inst
      incr fillers
      continue
    }
    foreach target [lsort -integer -decreasing [dict keys $tapped]] {
      if {$target >= $y} {
        continue
      }
      set found ""
      foreach segment [dict get $tapped $target] {
        if {[$box xMin] >= [lindex $segment 0] && [$box xMax] <= [lindex $segment 1]} {
          set found $segment
        }
      }
      if {$found ne ""} {
        $inst setOrient [lindex $found 2]
        $inst setLocation [$box xMin] $target
        lappend moved $inst
        break
      }
    }
  }
  foreach row $empty_rows {
    odb::dbRow_destroy $row
  }
  puts "repair: [llength $empty_rows] row segments without a tap cell removed with $fillers fillers"
  return $moved
}

# Pull each port register that the tree reaches late onto the input net of
# its clock buffer. Sign-off holds the registers on ports within 0.5 ns of
# their clock's mean arrival, and on r17 one of them sat behind a cluster
# buffer on a loaded branch, 0.567 ns late. A port register here is one
# that reaches a port through buffers alone, or, with through_logic set,
# any register that starts a timed path to an output or ends one from an
# input, as sign-off counts them: sign-off counted 81 port registers of clk
# on r35 where buffers alone give 41, and one of the 40 others clocked
# 0.50 ns after sign-off's mean.
proc port_registers {{through_logic 0}} {
  global block
  set registers {}
  if {$through_logic} {
    # Each search frees the paths of the one before, so read them first
    foreach {end search} [list endpoint [list -from [all_inputs -no_clocks] -endpoint_path_count 1] \
                            startpoint [list -to [all_outputs] -endpoint_path_count 200]] {
      foreach path [find_timing_paths {*}$search -path_delay max -group_path_count 100000] {
        set pin [get_property $path $end]
        if {[get_property $pin is_port]} {
          continue
        }
        set inst [[sta::sta_to_db_pin $pin] getInst]
        set clock_pin [$inst findITerm CLK]
        if {$clock_pin ne "NULL" && [string match *df* [[$inst getMaster] getName]]} {
          dict set registers [$inst getName] $clock_pin
        }
      }
    }
    return [dict values $registers]
  }
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set nets [list $net]
    set seen {}
    while {[llength $nets] > 0 && [llength $seen] < 200} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      lappend seen $net
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set output [$iterm isOutputSignal]
        if {[$bterm getIoType] eq "OUTPUT" ? !$output : $output} {
          continue
        }
        set pin_name [[$iterm getMTerm] getName]
        if {[$inst findITerm CLK] ne "NULL" && [string match *df* $master] && $pin_name in {D Q}} {
          dict set registers [$inst getName] [$inst findITerm CLK]
        } elseif {[regexp {__(buf|clkbuf)_} $master]} {
          set next [$inst findITerm [expr {[$bterm getIoType] eq "OUTPUT" ? "A" : "X"}]]
          if {[$next getNet] ne "NULL"} {
            lappend nets [$next getNet]
          }
        }
      }
    }
  }
  return [dict values $registers]
}

# Clock arrival at ss of each port register's clock pin, grouped by clock:
# a dict of clock names, each a dict of clock pins (database terms) and
# their arrivals in ns
# The clock arrival at a register's clock pin, in ns. By default the
# latest rising arrival. With midpoint set, the midpoint of the earliest and
# the latest rising arrivals, which with equal early and late derates is the
# arrival without them: sign-off's port-skew figure for a register and its
# mean are in that measure (on r43 at ss both of its figures, 5.430 ns for
# u_regs/east_packets_q[7] and 5.943 ns for the mean, are midpoints; the
# latest arrival of that register is 5.702 ns).
#
# The timer's arrivals are brought up to date first: read straight after
# an insert_buffer or replace_cell, they are those from before the edit. In
# r44's fix session every delay cell was chosen on such stale arrivals: the
# clkdlybuf4s50_1 put at u_elastic_buffer/west_data_q[23] read as taking it
# from 0.437 ns before its mean to the mean, and took it 0.43 ns after it
# (on r43's slew database, the same cell moves that register from 5.526 to
# 6.306 ns once the timing is updated, and clkdlybuf4s25_1 to 5.974 ns).
proc clock_pin_arrival {pin midpoint} {
  sta::find_timing_cmd 0
  set vertex [lindex [$pin vertices] 0]
  set late [sta::vertex_worst_arrival_path_rf $vertex rise max]
  if {$late eq "NULL"} {
    return ""
  }
  if {!$midpoint} {
    return [expr {[$late arrival] * 1e9}]
  }
  set early [sta::vertex_worst_arrival_path_rf $vertex rise min]
  return [expr {([$early arrival] + [$late arrival]) * 0.5e9}]
}

# The mean midpoint arrival of each clock over all of the top's standard
# flip-flops that one clock reaches, clock gates aside: sign-off's reference
# for the registers on port paths, and the own clock-skew check's
proc top_register_means {} {
  set times {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {![string match sky130_fd_sc_hd__* $cell] || [string match *dlclkp* $cell]} {
      continue
    }
    set clocks [get_property $pin clocks]
    set time [clock_pin_arrival $pin 1]
    if {[llength $clocks] != 1 || $time eq ""} {
      continue
    }
    dict lappend times [get_property [lindex $clocks 0] name] $time
  }
  return [dict map {clock values} $times {expr {[tcl::mathop::+ {*}$values] / [llength $values]}}]
}

# The arrivals at the port registers of each clock, and the reference that
# they are judged against. The default, for the slow sessions, is the latest
# arrival and the mean of the port registers' own latest arrivals. With
# signoff set, both are measured as sign-off measures them: midpoints, and
# the mean of all of the top's flip-flops of the clock. The fix session of
# r43 judged u_regs/east_packets_q[7] by its latest arrival against the port
# registers' mean, found it 0.242 ns early and left it; sign-off put it
# 0.513 ns early (limit 0.5 ns).
proc port_register_arrivals {{through_logic 0} {signoff 0}} {
  set clock_pins {}
  foreach pin [get_pins -hierarchical */CLK] {
    dict set clock_pins [sta::sta_to_db_pin $pin] $pin
  }
  set groups {}
  foreach iterm [port_registers $through_logic] {
    if {![dict exists $clock_pins $iterm]} {
      continue
    }
    set pin [dict get $clock_pins $iterm]
    set arrival [clock_pin_arrival $pin $signoff]
    set clocks [get_property $pin clocks]
    if {$arrival eq "" || [llength $clocks] != 1} {
      continue
    }
    dict set groups [get_property [lindex $clocks 0] name] $iterm $arrival
  }
  set means {}
  set top_means [expr {$signoff ? [top_register_means] : {}}]
  dict for {clock arrivals} $groups {
    if {$signoff && [dict exists $top_means $clock]} {
      dict set means $clock [dict get $top_means $clock]
    } else {
      set values [dict values $arrivals]
      dict set means $clock [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    }
  }
  return [list $groups $means]
}

proc pull_in_late_port_registers {limit {through_logic 0} {signoff 0}} {
  lassign [port_register_arrivals $through_logic $signoff] groups means
  set pulled 0
  dict for {clock arrivals} $groups {
    set values [dict values $arrivals]
    set mean [dict get $means $clock]
    dict for {iterm arrival} $arrivals {
      if {$arrival - $mean <= $limit} {
        continue
      }
      set upper ""
      foreach other [[$iterm getNet] getITerms] {
        set driver [$other getInst]
        if {[$other isOutputSignal] && [string match *clkbuf* [[$driver getMaster] getName]]} {
          set upper [[$driver findITerm A] getNet]
        }
      }
      # Leave a register whose leaf buffer hangs on a clock repeater's net:
      # that net is a trunk wire, and r35e's two registers moved onto one
      # read 173 ps of clock slew at tt (limit 150 ps)
      if {$upper eq "" || $upper eq "NULL" || [string match clock_repeat* [$upper getName]]} {
        continue
      }
      set name [[$iterm getInst] getName]
      $iterm disconnect
      $iterm connect $upper
      puts [format "repair: %s pulled onto %s, %.3f ns after the mean, %.3f ns, of %s (%d port registers)" \
        $name [$upper getName] [expr {$arrival - $mean}] $mean $clock [llength $values]]
      incr pulled
    }
  }
  return $pulled
}

# Give each port register whose clock arrives more than $limit ns before
# its clock's mean (port_register_arrivals) a clock delay cell at its clock
# pin: of the cells below, the one that brings it nearest the mean without
# taking it past the mean by more than the limit or lowering the worst setup
# slack below its value before or zero. In r35 three checker rail registers
# clocked up to 0.72 ns before the mean of the clk port registers at ss
# (sign-off's limit 0.5 ns), on leaf buffers near the root of the tree.
set clock_delay_cells {
  sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkdlybuf4s15_1 sky130_fd_sc_hd__clkdlybuf4s18_1
  sky130_fd_sc_hd__clkdlybuf4s25_1 sky130_fd_sc_hd__clkdlybuf4s50_1
}
proc delay_early_port_registers {limit {through_logic 0} {signoff 0}} {
  global block clock_delay_cells
  set ::split_gaps [filler_gaps]
  set width [tcl::mathfunc::max {*}[lmap cell $clock_delay_cells {[[ord::get_db] findMaster $cell] getWidth}]]
  set site [[[lindex [$block getRows] 0] getSite] getWidth]
  set clock_pins {}
  foreach pin [get_pins -hierarchical */CLK] {
    dict set clock_pins [sta::sta_to_db_pin $pin] $pin
  }
  set delayed 0
  lassign [port_register_arrivals $through_logic $signoff] groups means
  dict for {clock arrivals} $groups {
    set values [dict values $arrivals]
    set mean [dict get $means $clock]
    dict for {iterm arrival} $arrivals {
      if {$mean - $arrival <= $limit} {
        continue
      }
      set name [[$iterm getInst] getName]
      set pin [dict get $clock_pins $iterm]
      set floor [expr {min([sta::worst_slack -max], 0.0)}]
      # Put it into a gap of fillers near the register, wide enough for the
      # widest delay cell. Legalized from near the leaf buffer, or from the
      # register's own place among gaps too narrow for it, four such cells
      # of r43's fix session landed 100 to 175 um from their registers, and
      # one register then clocked 0.571 ns after the mean, with 434 ps of
      # slew at tt.
      lassign [[$iterm getInst] getLocation] register_x register_y
      set location [free_gap_near $register_x $register_y $width [expr {2 * $site}] [expr {round(25 * $::dbu)}]]
      if {$location eq ""} {
        set location [list [expr {$register_x / double($::dbu)}] [expr {$register_y / double($::dbu)}]]
      }
      insert_buffer -buffer_cell [lindex $clock_delay_cells 0] -net [get_nets -of_objects $pin] -load_pins $pin \
        -buffer_name clock_delay_$delayed -net_name clock_delay_net_$delayed -location $location

      # The buffer takes the name of the register's module in front
      set buffer ""
      foreach other [[$iterm getNet] getITerms] {
        if {[$other isOutputSignal]} {
          set buffer [[$other getInst] getName]
        }
      }
      set best ""
      set best_gap ""
      foreach cell $clock_delay_cells {
        replace_cell $buffer $cell
        set gap [expr {$mean - [clock_pin_arrival $pin $signoff]}]
        if {$gap < -$limit || [sta::worst_slack -max] < $floor} {
          continue
        }
        if {$best eq "" || abs($gap) < abs($best_gap)} {
          set best $cell
          set best_gap $gap
        }
      }
      if {$best eq ""} {
        set best [lindex $clock_delay_cells 0]
        set after "none meets the conditions"
      } else {
        set after [format "%.3f ns before the mean after it" $best_gap]
      }
      replace_cell $buffer $best
      puts [format "repair: %s clocked %.3f ns before the mean, %.3f ns, of %s (%d port registers), %s %s put at its clock pin, %s" \
        $name [expr {$mean - $arrival}] $mean $clock [llength $values] $best $buffer $after]
      incr delayed
    }
  }
  return $delayed
}

# Move each hold buffer that a fast session added next to the pin of its
# first load, so that legalization puts it there. The resizer put one 110 um from both its
# driver and its load in r43's last fast session, and the buffer drove the
# wire at 0.85 ns at ss.
proc move_hold_buffers_to_loads {} {
  global block place dbu
  set ::split_gaps [filler_gaps]
  set site [[[lindex [$block getRows] 0] getSite] getWidth]
  set moved 0
  foreach inst [$block getInsts] {
    if {[info exists place([$inst getName])] || ![string match *hold* [$inst getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach load [[$iterm getNet] getITerms] {
        if {[$load isInputSignal]} {
          lassign [$load getAvgXY] found load_x load_y
          if {!$found} {
            continue
          }
          # Into a gap of fillers near the load that is wide enough, since
          # legalization moves a cell far from gaps that are too narrow
          set location [free_gap_near $load_x $load_y [[$inst getMaster] getWidth] [expr {2 * $site}] \
            [expr {round(25 * $dbu)}]]
          if {$location eq ""} {
            $inst setLocation [expr {int($load_x)}] [expr {int($load_y)}]
          } else {
            $inst setLocation {*}[lmap value $location {expr {round($value * $dbu)}}]
          }
          incr moved
          break
        }
      }
    }
  }
  return $moved
}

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
set repair_steps [expr {[info exists ::env(REPAIR_STEPS)] ? $::env(REPAIR_STEPS) : "all"}]
if {$repair_steps eq "slew"} {

  # Repair slew alone at the end. The hold sessions and their antenna
  # rounds route nets again after the last slow session, and r21 reached
  # sign-off with 40 pins over the limit at ss.
  repair_design -slew_margin $routed_slew_margin -cap_margin $routed_cap_margin
  puts "repair: [split_slow_nets] nets split for slew"
} elseif {$repair_steps eq "fix"} {

  # The last violations on the routed top: port registers clocked early
  # or late, and slow nets that the slew sessions left for want of room on
  # the line from driver to loads. r35 left two such nets in the register
  # block, 20 pins over the slew limit at ss with their diodes, two checker
  # registers 0.72 ns before the mean of the clk port registers and one
  # packet-buffer register 0.50 ns after it. This flow's mean of the clk
  # port registers, through buffers alone, lay 0.12 ns after sign-off's,
  # which counts those behind logic too (5.894 against 5.773 ns on r35),
  # so this session counts them as sign-off does, and measures their
  # arrivals and the mean as sign-off does too (port_register_arrivals).
  # On r43's final top in that measure, 28 port registers lay 0.41 to
  # 0.51 ns before the mean at ss; the later sessions move arrivals by a
  # few tens of ps (the wires session splits clock trunks), so this session
  # acts from 0.4 ns. A fast session follows, for the hold that the delays
  # cost: r35b missed hold at ff by 0.021 ns into a delayed register's scan
  # input.
  puts "repair: [pull_in_late_port_registers 0.4 1 1] port registers pulled in"
  puts "repair: [delay_early_port_registers 0.4 1 1] port registers given a clock delay"
  repair_design -slew_margin $routed_slew_margin -cap_margin $routed_cap_margin
  puts "repair: [split_slow_nets 5] nets split for slew"
} elseif {$repair_steps eq "wires"} {
  puts "repair: [split_routed_nets] nets split along their wires"
} elseif {$stage_roles eq "slow"} {
  pull_in_late_port_registers 0.4
  repair_design -slew_margin $routed_slew_margin -cap_margin $routed_cap_margin
  repair_timing -setup -setup_margin $routed_setup_margin

  # Hold at ss too, where an SRAM's clock that arrives late costs more
  # than at ff
  repair_timing -hold -hold_margin $routed_hold_margin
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
  puts "repair: [move_hold_buffers_to_loads] hold buffers moved onto their loads"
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

# A level may send the changed cells that have no row under them to the
# nearest row before legalization, rather than where the legalizer finds
# room: in r37's fix session repair_design put a wire repeater into the
# channel between two SRAMs, where no row lies, and the legalizer took it
# 188 um away, against about 100 um to the nearest row.
if {[info exists rowless_to_nearest_row] && $rowless_to_nearest_row} {
  puts "repair: [move_onto_rows [dict values $changed]] changed cells without a row under them moved to the nearest row"
}
foreach inst [move_off_tapless_rows] {
  dict set changed [$inst getName] $inst
  puts "repair: [$inst getName] moved off a row segment without a tap cell"
}

# Legalize only the new and resized cells, in room cleared beside them.
# Where a dense row leaves too little, clear a wider window and try again.
# Where the widest window fails too, move the cells that have no row under
# them to the nearest row and try that window once more.
set reaches $eco_filler_reach
set onto_rows 0
while {[llength $reaches] > 0} {
  set reaches [lassign $reaches reach]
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
  if {[llength $reaches] == 0 && !$onto_rows} {
    set onto_rows 1
    if {[move_onto_rows [dict values $changed]] > 0} {
      lappend reaches $reach
    }
  }
}
if {$failed} {
  error $message
}
check_placement
global_connect

# Route the changed nets globally before their wires go. The router frees
# the tracks of a wire only when it removes the wire itself, and with the
# wires removed first it planned the rerouted nets round tracks that were
# in fact free. On r24 setup at ss fell from +0.313 and +0.325 ns, timed
# before the slow sessions' routing, to -0.886 and -0.556 ns once routed.
global_route -end_incremental -allow_congestion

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
  # Clear the widest window, because within 10 um repair_antennas found no
  # site for a diode on r26 and stopped the stage (DPL-0036)
  clear_fillers [dict values $cells] [expr {round([lindex $eco_filler_reach end] * $dbu)}]

  # Let the diodes' reroutes end congested, or the detailed router refuses
  # every guide (DRT-0352, r23)
  repair_antennas $antenna_diode -allow_congestion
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
