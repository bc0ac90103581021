# Top clock tree steps

# Take the SRAMs' and tiles' clock pins off the net before the tree is
# built. The tree builder puts them on a macro tree, times it to the tiles'
# internal latency and then pads the register tree by several nanoseconds.
# The SRAMs join the register tree afterwards, and the tiles get their own
# branch along the channel.
proc prepare_clock_tree {} {
  global sram tile_master held_clock_pins clock_gate_cell clock_gate_drive_cell clock_wire_rc
  set block [ord::get_db_block]
  lassign $clock_wire_rc resistance capacitance
  set_wire_rc -clock -resistance $resistance -capacitance $capacitance

  # Release the placement fences. Every cell is placed, and the legalizer
  # keeps cells that are not a fence's members out of it, so the clock,
  # balancing and hold buffers of the fenced logic would land outside,
  # across the packet buffers, and crowd the routing there.
  set released {}
  foreach region [$block getRegions] {
    lappend released [$region getName]
    foreach group [$region getGroups] {
      foreach inst [$group getInsts] {
        $group removeInst $inst
      }
      odb::dbGroup_destroy $group
    }
    odb::dbRegion_destroy $region
  }
  puts "cts: placement fences released: $released"

  # Leave out the register clock until the tree is built, because the tree
  # builder finds no path to the registers of a generated clock and then
  # delays its gate by several nanoseconds. The constraints are read again
  # after the tree.
  delete_generated_clock [get_clocks reg_clk]

  set held_clock_pins {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq $sram} {
      set pins {clk0 clk1}
    } elseif {$master eq $tile_master} {
      set pins {clk}
    } else {
      continue
    }
    foreach pin $pins {
      set iterm [$inst findITerm $pin]
      $iterm disconnect
      lappend held_clock_pins $iterm
    }
  }
  puts "cts: [llength $held_clock_pins] macro clock pins held off the tree"

  # Drive each clock gate's subtree from the strongest gate, toward the
  # 150 ps limit on the registers' clock slew
  set strong [[ord::get_db] findMaster $clock_gate_drive_cell]
  set swapped 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq [lindex $clock_gate_cell 0]} {
      $inst swapMaster $strong
      incr swapped
    }
  }
  puts "cts: $swapped clock gates resized to $clock_gate_drive_cell"
}

# Place a clock buffer and connect it, input net first
proc add_clock_buffer {name master x y input output} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  return $inst
}

proc finish_clock_tree {} {
  global held_clock_pins clock_input_buffer tile_clock_buffer tile_master sram_clock_buffer
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

  # Drive the tree's root from one buffer at the clock pin, so that the
  # port sees one small load
  lassign [[$block findBTerm clk] getFirstPinLocation] found x y
  set y [expr {[[$block getCoreArea] yMin] + 2 * $row_height}]
  insert_buffer -net clk -buffer_cell $clock_input_buffer \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name clock_input_buffer -net_name clock_root
  set input_buffer [[lindex [[[$block findBTerm clk] getNet] getITerms] 0] getInst]
  set root_net [[$input_buffer findITerm X] getNet]

  # Clock each SRAM clock pin beside the nearest leaf of the ungated
  # register tree. The leaves of reg_clk's tree also end in _clk, and r19
  # hung packet buffer 1's read clock on one of them.
  set leaves {}
  foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} {
      continue
    }
    set net [[$inst findITerm X] getNet]
    if {![regexp {^clknet_(leaf_)?[0-9_]+_clk(_regs)?$} [$net getName]]} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "CLK" && [[$iterm getInst] findITerm D] ne "NULL"} {
        lappend leaves [list $inst $net]
        break
      }
    }
  }
  if {[llength $leaves] == 0} {
    error "no leaf of the register tree found"
  }
  set tile_pins {}
  set sram_buffers {}
  foreach iterm $held_clock_pins {
    if {[[[$iterm getInst] getMaster] getName] eq $tile_master} {
      lappend tile_pins $iterm
      continue
    }
    lassign [$iterm getAvgXY] found x y
    set best ""
    foreach leaf $leaves {
      lassign [[lindex $leaf 0] getLocation] leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
    # Give the pin a buffer of its own beside it, in parallel with the
    # nearest leaf buffer. Hung on the leaf net itself, the pin added up to
    # 400 um of met1 to it, 0.64 ns at ff on the global routes (r12).
    set leaf_input [[[lindex $best 0] findITerm A] getNet]
    set net [odb::dbNet_create $block [[$iterm getInst] getName]_[[$iterm getMTerm] getName]_clock]
    $net setSigType CLOCK
    set box [[$iterm getInst] getBBox]
    set pin_y [expr {$y > ([$box yMin] + [$box yMax]) / 2 ? [$box yMax] + 2 * $row_height : [$box yMin] - 3 * $row_height}]
    add_clock_buffer sram_clock_buffer[llength $sram_buffers] $sram_clock_buffer $x $pin_y $leaf_input $net
    lappend sram_buffers $net
    $iterm connect $net
    puts [format "cts: %s/%s on its own buffer beside it, in parallel with %s, %.0f um away" \
      [[$iterm getInst] getName] [[$iterm getMTerm] getName] [[lindex $best 0] getName] \
      [expr {$best_distance / 1000.0}]]
  }

  # Build the tiles' branch: from the clock pin through the SRAM gap
  # nearest to it, then along the channel to a point between each pair of
  # tiles and on to each tile pin, with a buffer at least every
  # tile_branch_step um. The branch is symmetric, so the four tiles are
  # clocked together, and its short nets keep the estimate close to the
  # routed delay.
  set tile_pins [lsort -command {apply {{a b} {
    expr {[lindex [$a getAvgXY] 1] - [lindex [$b getAvgXY] 1]}
  }}} $tile_pins]
  set pin_x [lmap iterm $tile_pins {lindex [$iterm getAvgXY] 1}]
  set pin_y [lindex [[lindex $tile_pins 0] getAvgXY] 2]
  set branch_y [expr {$pin_y - 8 * $row_height}]
  set root_x [[$input_buffer getBBox] xMin]
  set root_y [expr {[[$input_buffer getBBox] yMax] + $row_height}]
  set sram_boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::sram} {
      lappend sram_boxes [$inst getBBox]
    }
  }
  set sram_boxes [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} $sram_boxes]
  set gap_x ""
  foreach left [lrange $sram_boxes 0 end-1] right [lrange $sram_boxes 1 end] {
    set x [expr {([$left xMax] + [$right xMin]) / 2}]
    if {$gap_x eq "" || abs($x - $root_x) < abs($gap_x - $root_x)} {
      set gap_x $x
    }
  }
  set below [expr {[[lindex $sram_boxes 0] yMin] - 2 * $row_height}]
  set above [expr {[[lindex $sram_boxes 0] yMax] + 2 * $row_height}]
  set middle_x [expr {([lindex $pin_x 1] + [lindex $pin_x 2]) / 2}]
  set step [expr {round($::tile_branch_step * $dbu)}]
  set middle_net [clock_chain tile_clock_trunk $root_net [concat \
    [path_points [list $root_x $root_y] [list $gap_x $below] $step 1] \
    [list [list $gap_x $above]] \
    [path_points [list $gap_x $above] [list $middle_x $branch_y] $step 1]]]
  foreach side {west east} pair {{0 1} {2 3}} {
    lassign $pair first second
    set pair_x [expr {([lindex $pin_x $first] + [lindex $pin_x $second]) / 2}]
    set pair_net [clock_chain tile_clock_$side $middle_net \
      [path_points [list $middle_x $branch_y] [list $pair_x $branch_y] $step 1]]
    foreach index $pair {
      set net [clock_chain tile_clock_$index $pair_net \
        [path_points [list $pair_x $branch_y] [list [lindex $pin_x $index] $branch_y] $step 1]]
      [lindex $tile_pins $index] connect $net
    }
  }
  $root_net setSigType CLOCK
  puts "cts: tile clock branch built along the channel at y [expr {$branch_y / double($dbu)}] um"

  split_clock_nets
  repeat_long_clock_nets
}

# Repeat the clock wire to every group of loads that lies farther than a
# reach from its driver, with buffers at most one step apart. The tree
# builder's leaf net of four clock gates and two of its trunk nets ran 1.3
# to 2.4 mm, past 0.75 ns of slew at ss, and repair_design leaves clock
# nets alone (r27). The root net and the tiles' branch are built to length
# already. With a reach of 700 um (r33), a register-tree net whose loads
# lay 486 to 682 um out kept 11 pins over the limit at ss, and its far leaf
# buffer took 1.45 ns, which put a port register 0.95 ns after the mean.
set clock_repeater_buffer sky130_fd_sc_hd__clkbuf_16
set clock_repeater_reach 450
set clock_repeater_step 400

# Move a point that falls on a macro to the nearer of its north and south
# edges, two rows clear
proc clear_of_macros {point boxes row_height} {
  lassign $point x y
  foreach box $boxes {
    if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
      set south [expr {[$box yMin] - 2 * $row_height}]
      set north [expr {[$box yMax] + 2 * $row_height}]
      set y [expr {$y - $south < $north - $y ? $south : $north}]
    }
  }
  return [list $x $y]
}

proc repeat_long_clock_nets {} {
  global clock_repeater_buffer clock_repeater_reach clock_repeater_step
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set reach [expr {round($clock_repeater_reach * $dbu)}]
  set step [expr {round($clock_repeater_step * $dbu)}]
  set boxes [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] isBlock] ? [$inst getBBox] : [continue]}
  }]

  # Group the far loads of each net first, because the chains add nets
  set far {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [string match tile_clock_* [$net getName]]} {
      continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || [[$driver getInst] getName] eq "clock_input_buffer"} {
      continue
    }
    lassign [$driver getAvgXY] found driver_x driver_y
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      if {abs($x - $driver_x) + abs($y - $driver_y) > $reach} {
        lappend loads [list $iterm $x $y]
      }
    }
    if {[llength $loads] > 0} {
      foreach group [split_sinks $loads $step] {
        lappend far [list $net $driver_x $driver_y $group]
      }
    }
  }

  # Chain buffers from the driver toward each group's centroid
  set inserted 0
  foreach entry $far {
    lassign $entry net driver_x driver_y group
    set sum_x 0.0
    set sum_y 0.0
    foreach load $group {
      set sum_x [expr {$sum_x + [lindex $load 1]}]
      set sum_y [expr {$sum_y + [lindex $load 2]}]
    }
    set x [expr {round($sum_x / [llength $group])}]
    set y [expr {round($sum_y / [llength $group])}]
    set points [lmap point [path_points [list $driver_x $driver_y] [list $x $y] $step] {
      clear_of_macros $point $boxes $row_height
    }]
    set input $net
    foreach point $points {
      set output [odb::dbNet_create $block clock_repeat${inserted}_net]
      $output setSigType CLOCK
      add_clock_buffer clock_repeat$inserted $clock_repeater_buffer {*}$point $input $output
      set input $output
      incr inserted
    }
    foreach load $group {
      [lindex $load 0] disconnect
      [lindex $load 0] connect $input
    }
    puts [format "cts: %d loads of %s, %.0f um from its driver, repeated by %d buffers" \
      [llength $group] [$net getName] \
      [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / double($dbu)}] [llength $points]]
  }
  puts "cts: [llength $far] groups of far clock loads repeated by $inserted buffers"
}

# Split sinks, each {pin x y}, by alternate median cuts until each group
# spans at most the given size
proc split_sinks {sinks span {axis 1}} {
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set size [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$size <= $span || [llength $sinks] < 2} {
    return [list $sinks]
  }
  set sorted [lsort -integer -index $axis $sinks]
  set half [expr {[llength $sorted] / 2}]
  set other [expr {3 - $axis}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $span $other] \
    [split_sinks [lrange $sorted $half end] $span $other]]
}

# Give each cluster of registers on a wide clock net, or on a net of the
# trunk, a buffer of its own. The tree builder left some registers on trunk
# nets and some leaf nets on both faces of an SRAM, and their clock pins
# reached 0.29 ns of slew at tt on the global routes (r14's tree).
proc split_clock_nets {} {
  global clock_cluster_buffer clock_cluster_span clock_split_span
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set span [expr {round($clock_cluster_span * $dbu)}]
  array set sinks {}
  foreach pin [get_pins -hierarchical */CLK] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[[$iterm getInst] findITerm D] eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    lappend sinks([[$iterm getNet] getName]) [list $pin $x $y]
  }
  set inserted 0
  set split 0
  set trigger [expr {round($clock_split_span * $dbu)}]
  foreach name [lsort [array names sinks]] {
    set net [$block findNet $name]
    set trunk 0
    set reach $sinks($name)
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lassign [$iterm getAvgXY] found x y
        lappend reach [list {} $x $y]
      } elseif {[string match *clkbuf* [[[$iterm getInst] getMaster] getName]]} {
        set trunk 1
      }
    }
    if {!$trunk && [llength [split_sinks $reach $trigger]] < 2} {
      continue
    }
    set groups [split_sinks $sinks($name) $span]
    incr split
    foreach group $groups {
      set sum_x 0.0
      set sum_y 0.0
      foreach sink $group {
        set sum_x [expr {$sum_x + [lindex $sink 1]}]
        set sum_y [expr {$sum_y + [lindex $sink 2]}]
      }
      set x [expr {$sum_x / [llength $group] / $dbu}]
      set y [expr {$sum_y / [llength $group] / $dbu}]
      incr inserted
      insert_buffer -buffer_cell $clock_cluster_buffer -load_pins [lmap sink $group {lindex $sink 0}] \
        -location [list $x $y] -buffer_name clock_cluster$inserted -net_name clock_cluster${inserted}_net
    }
  }
  puts "cts: $split wide register clock nets split by $inserted cluster buffers"
}

# Points along an L-shaped path, first along x, then along y, at most step
# apart. The start is left out, and so is the end unless asked for.
proc path_points {from to step {with_end 0}} {
  lassign $from x0 y0
  lassign $to x1 y1
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set count [expr {max(1, int(ceil(double($length) / $step)))}]
  set points {}
  set last [expr {$with_end ? $count : $count - 1}]
  for {set i 1} {$i <= $last} {incr i} {
    set distance [expr {$length * $i / double($count)}]
    set along_x [expr {min($distance, abs($x1 - $x0))}]
    set along_y [expr {$distance - $along_x}]
    set x [expr {$x0 + ($x1 >= $x0 ? 1 : -1) * $along_x}]
    set y [expr {$y0 + ($y1 >= $y0 ? 1 : -1) * $along_y}]
    lappend points [list [expr {round($x)}] [expr {round($y)}]]
  }
  return $points
}

# Chain clock buffers through a list of points and return the last net
proc clock_chain {name input points} {
  global tile_clock_buffer
  set block [ord::get_db_block]
  set index 0
  foreach point $points {
    set net [odb::dbNet_create $block ${name}_$index]
    $net setSigType CLOCK
    add_clock_buffer ${name}_$index $tile_clock_buffer {*}$point $input $net
    set input $net
    incr index
  }
  return $input
}

# Read the tiles' internal clock latency from their slow view
proc tile_insertion_delay {} {
  global macro_libs slow_corner
  foreach view $macro_libs($slow_corner) {
    set channel [open $view]
    set text [read $channel]
    close $channel
    if {[regexp {timing_type\s*:\s*max_clock_tree_path\s*;\s*cell_rise\(scalar\)\s*\{\s*values\("([\d.]+)"\)} $text -> delay]} {
      return $delay
    }
  }
  error "no max_clock_tree_path in the tile's slow view"
}

# Mean rising clock arrival at a list of pins at the slow corner, in ns.
# The worst arrival of either edge would be the falling one, which clock
# gates and buffer chains delay differently.
proc mean_clock_arrival {pins} {
  set sum 0.0
  set count 0
  foreach pin $pins {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path eq "NULL"} {
      continue
    }
    set sum [expr {$sum + [$path arrival]}]
    incr count
  }
  if {$count == 0} {
    error "no clock arrival found"
  }
  return [expr {$sum / $count * 1e9}]
}

# Delay each group of sinks that the tree reaches early: the ungated
# register tree at its root, each clock gate at its clock pin and the tiles'
# branch at its middle buffer, until every group's mean arrival lies within
# a threshold of the latest. The tiles count with their internal latency.
# The tree builder's own balancing is off, because across this strip it
# padded every path by several nanoseconds.
proc balance_clock_tree {{parasitics placement}} {
  global clock_delay_buffer clock_delay_step clock_balance_threshold tile_master sram global_route_options
  set block [ord::get_db_block]
  set insertion [tile_insertion_delay]

  # Group the registers by their clock gate
  array set members {}
  foreach pin [get_pins -hierarchical */CLK] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[[$iterm getInst] findITerm D] eq "NULL"} {
      continue
    }
    set gate [clock_gate_of $iterm]
    set key [expr {$gate eq "" ? "ungated" : [$gate getName]}]
    lappend members($key) $pin
  }
  set members(tiles) [get_pins -of_objects [get_cells -filter "ref_name == $tile_master" *] \
    -filter "lib_pin_name == clk"]
  if {[llength $members(tiles)] == 0 || ![info exists members(ungated)]} {
    error "no tile clock pin or ungated register found"
  }

  # Find where each group's delay goes. The tree builder drives the ungated
  # registers from a net of the clock's name with _regs appended.
  set register_root [$block findNet clk_regs]
  if {$register_root eq "NULL"} {
    error "no root net of the register tree found"
  }
  foreach iterm [$register_root getITerms] {
    if {[$iterm isOutputSignal]} {
      set head(ungated) [get_pins [[$iterm getInst] getName]/A]
    }
  }
  set head(tiles) [get_pins tile_clock_trunk_0/A]
  foreach key [array names members] {
    if {![info exists head($key)]} {
      set head($key) [get_pins -of_objects [get_cells $key] -filter "lib_pin_name == CLK"]
    }
  }

  # On the global routes the SRAMs' clock pins are balanced too, each at
  # its own buffer, but only ever delayed: an SRAM that arrives late does
  # not hold back the registers
  set followers {}
  if {$parasitics eq "global_routing"} {
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] ne $sram} {
        continue
      }
      foreach name {clk0 clk1} {
        set pin [get_pins [$inst getName]/$name]
        set driver [lindex [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]
        set key [get_full_name $pin]
        set members($key) $pin
        set head($key) [get_pins -of_objects [get_cells -of_objects $driver] -filter "lib_pin_name == A"]
        lappend followers $key
      }
    }
  }

  set inserted 0
  for {set pass 1} {$pass <= 5} {incr pass} {
    estimate_parasitics -$parasitics
    sta::worst_slack -max
    foreach key [array names members] {
      set mean($key) [mean_clock_arrival $members($key)]
    }
    set mean(tiles) [expr {$mean(tiles) + $insertion}]
    set latest [tcl::mathfunc::max {*}[lmap key [array names mean] {
      expr {$key in $followers ? 0 : $mean($key)}
    }]]

    # Hold the first pass's latest group as the target. A chain of buffers
    # delays more than its estimate on routed wires, so a group can pass
    # the target, and chasing each new latest group ran the tree 1.4 ns
    # later in four passes (r16). Rounding down leaves the rest to the
    # next pass.
    if {$pass == 1} {
      set target $latest
    }
    set delayed 0

    # An SRAM's buffer hangs on a leaf of the register tree, so it moves
    # with the ungated registers. Delay the SRAMs only in a pass that
    # delays nothing else, or they get both delays (0.46 ns late in r16).
    set early {}
    foreach key [array names members] {
      set count [expr {int(($target - $mean($key)) / $clock_delay_step + 0.25)}]
      if {$target - $mean($key) >= $clock_balance_threshold && $count > 0} {
        lappend early $key
      }
    }
    set leaders [lmap key $early {expr {$key in $followers ? [continue] : $key}}]
    if {[llength $leaders] > 0} {
      set early $leaders
    }
    foreach key $early {
      set count [expr {int(($target - $mean($key)) / $clock_delay_step + 0.25)}]
      # Chain the buffers, each in front of the last. The tool may append a
      # number to the name that it is given, so the new buffer is found as
      # the driver of the group's head.
      for {set i 0} {$i < $count} {incr i} {
        incr inserted
        insert_buffer -buffer_cell $clock_delay_buffer -load_pins $head($key) \
          -buffer_name clock_balance$inserted -net_name clock_balance${inserted}_net
        set driver [lindex [get_pins -of_objects [get_nets -of_objects $head($key)] \
          -filter "direction == output"] 0]
        set head($key) [get_pins -of_objects [get_cells -of_objects $driver] -filter "lib_pin_name == A"]
      }
      incr delayed
    }

    # Route every net again, because incremental routes of the new buffers
    # ended congested and their detours skewed the next pass (r16)
    if {$parasitics eq "global_routing" && $delayed > 0} {
      detailed_placement
      global_route {*}$global_route_options
    }
    puts [format "balance: pass %d on %s, ungated %.3f ns, tiles %.3f ns, latest %.3f ns, target %.3f ns, %d groups delayed" \
      $pass [string map {_ " "} $parasitics] $mean(ungated) $mean(tiles) $latest $target $delayed]
    if {$delayed == 0} {
      break
    }
  }
  detailed_placement
  puts "balance: $inserted balancing buffers inserted"
}
