# Late change edits

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Read the listings of the frozen and the patched netlist
proc read_listing {path} {
  set insts {}
  set ports {}
  set channel [open $path]
  while {[gets $channel line] >= 0} {
    if {[lindex $line 0] eq "inst"} {
      dict set insts [lindex $line 1] [list [lindex $line 2] [lindex $line 3]]
    } else {
      dict set ports [lindex $line 1] [lindex $line 2]
    }
  }
  close $channel
  return [list $insts $ports]
}

proc in_modules {name} {
  global eco_modules
  foreach module $eco_modules {
    if {[string match "$module/*" $name]} {
      return 1
    }
  }
  return 0
}

# Map each net to its pins, each a list of instance and pin
proc net_map {insts ports} {
  set nets {}
  dict for {name entry} $insts {
    foreach {pin net} [lindex $entry 1] {
      dict lappend nets $net [list $name $pin]
    }
  }
  dict for {port net} $ports {
    dict lappend nets $net [list {} $port]
  }
  return $nets
}

proc is_output {master_name pin} {
  set mterm [[[ord::get_db] findMaster $master_name] findMTerm $pin]
  return [expr {[$mterm getIoType] eq "OUTPUT"}]
}

lassign [read_listing $::env(ECO_FROZEN)] frozen_insts frozen_ports
lassign [read_listing $::env(ECO_PATCHED)] patched_insts patched_ports
set frozen_nets [net_map $frozen_insts $frozen_ports]
set patched_nets [net_map $patched_insts $patched_ports]

# Give each plain flop its scan twin, as the database's own flops show it
set scan_twin {}
dict for {name entry} $frozen_insts {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [$inst findITerm SCD] ne "NULL"} {
    dict incr twin_count([lindex $entry 0]) [[$inst getMaster] getName]
  }
}
foreach plain [array names twin_count] {
  set counts [lsort -stride 2 -index 1 -integer -decreasing $twin_count($plain)]
  dict set scan_twin $plain [lindex $counts 0]
}

# Note the old cells of the changed modules: place, group and the nets
# that each pin joined in the database. Buffers that the flow added there
# stay for now, and go below if nothing needs them.
set old_cells {}
set old_pins {}
set old_flops {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![in_modules $name] || ![dict exists $frozen_insts $name]} {
    continue
  }
  dict set old_cells $name [list {*}[$inst getLocation] [$inst getOrient] [$inst getGroup]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set old_pins [list $name [[$iterm getMTerm] getName]] [$net getName]
    }
  }
  if {[$inst findITerm SCD] ne "NULL"} {
    lappend old_flops $inst
  }
}
if {[dict size $old_cells] == 0} {
  error "no cell of $eco_modules in the database"
}

# Read the room kept for the change
set channel [open $::env(ECO_ROOM)]
lassign [lmap value [read $channel] {expr {round($value * $dbu)}}] room_x0 room_y0 room_x1 room_y1
close $channel

# Place each new cell: a register where the frozen one of its name was, a
# register new to the design in the room, and logic at the mean of its
# placed neighbours within its own module's old area, so that it takes the
# sites that the old logic leaves and the room takes what the change adds.
# Wide nets (clock, reset, scan enable) say nothing of place.
proc module_of {name} {
  global eco_modules
  foreach module $eco_modules {
    if {[string match "$module/*" $name]} {
      return $module
    }
  }
  return {}
}

set new_cells [dict filter $patched_insts script {name entry} {in_modules $name}]
set room_center [list [expr {($room_x0 + $room_x1) / 2}] [expr {($room_y0 + $room_y1) / 2}]]

# Keep the logic of the modules named in eco_room_modules inside the room.
# Placed among their old cells, the token state's new logic landed in the
# merge column's densest routing, and the router stalled at 3,200 to 4,800
# violations whatever else was tried (r27 record). Take any other module's
# area from the 5th to the 95th percentile of its old cells, joined with
# the room. The three modules' areas joined reached the
# checker's output registers beside packet buffer 3, and the token state's
# logic drifted there into the prefetch FIFOs.
set areas {}
foreach module $eco_modules {
  set xs {}
  set ys {}
  dict for {name entry} $old_cells {
    if {[module_of $name] eq $module} {
      lappend xs [lindex $entry 0]
      lappend ys [lindex $entry 1]
    }
  }
  if {[llength $xs] == 0 || $module in $eco_room_modules} {
    dict set areas $module [list $room_x0 $room_y0 $room_x1 $room_y1]
    continue
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set low [expr {[llength $xs] / 20}]
  set high [expr {[llength $xs] - 1 - [llength $xs] / 20}]
  dict set areas $module [list [expr {min([lindex $xs $low], $room_x0)}] [expr {min([lindex $ys $low], $room_y0)}] \
    [expr {max([lindex $xs $high], $room_x1)}] [expr {max([lindex $ys $high], $room_y1)}]]
}
set where {}
set fixed {}
dict for {name entry} $new_cells {
  if {![dict exists $scan_twin [lindex $entry 0]]} {
    continue
  }
  if {[dict exists $old_cells $name]} {
    dict set where $name [lrange [dict get $old_cells $name] 0 1]
  } else {
    dict set where $name $room_center
  }
  dict set fixed $name 1
}
for {set pass 0} {$pass < 8} {incr pass} {
  set next $where
  dict for {name entry} $new_cells {
    if {[dict exists $fixed $name]} {
      continue
    }
    set sum_x 0
    set sum_y 0
    set count 0
    foreach {pin net} [lindex $entry 1] {
      set members [dict get $patched_nets $net]
      if {[llength $members] > 16} {
        continue
      }
      foreach pin_ref $members {
        set other [lindex $pin_ref 0]
        if {$other eq $name || $other eq {}} {
          continue
        }
        if {[dict exists $where $other]} {
          lassign [dict get $where $other] x y
        } elseif {![in_modules $other] && [set inst [$block findInst $other]] ne "NULL"} {
          lassign [$inst getLocation] x y
        } else {
          continue
        }
        incr sum_x $x
        incr sum_y $y
        incr count
      }
    }
    if {$count > 0} {
      lassign [dict get $areas [module_of $name]] area_x0 area_y0 area_x1 area_y1
      set x [expr {min(max($sum_x / $count, $area_x0), $area_x1)}]
      set y [expr {min(max($sum_y / $count, $area_y0), $area_y1)}]
      dict set next $name [list $x $y]
    }
  }
  set where $next
}
dict for {name entry} $new_cells {
  if {![dict exists $where $name]} {
    dict set where $name $room_center
  }
}

# Pick the database net for each pin of a new cell. A net that reaches the
# rest of the design keeps its database net: the one the old driver drove,
# or for a load the net that the same pin had, else the net of the nearest
# old load. Nets among new cells alone are made anew.
proc nearest_old_net {name candidates} {
  global where old_cells
  lassign [dict get $where $name] x y
  set best {}
  set best_distance {}
  foreach candidate $candidates {
    lassign $candidate old_name net
    lassign [dict get $old_cells $old_name] old_x old_y
    set distance [expr {abs($old_x - $x) + abs($old_y - $y)}]
    if {$best eq {} || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

set connections {}
set internal_nets {}
set boundary_count 0
dict for {net members} $patched_nets {
  set new_pins {}
  set outside 0
  set driver {}
  foreach pin_ref $members {
    lassign $pin_ref name pin
    if {$name eq {}} {
      set outside 1
      if {[[$block findBTerm $pin] getIoType] eq "INPUT"} {
        set driver $pin_ref
      }
    } elseif {[in_modules $name]} {
      lappend new_pins $pin_ref
      if {[is_output [lindex [dict get $patched_insts $name] 0] $pin]} {
        set driver $pin_ref
      }
    } else {
      set outside 1
      if {[is_output [lindex [dict get $patched_insts $name] 0] $pin]} {
        set driver $pin_ref
      }
    }
  }
  if {[llength $new_pins] == 0} {
    continue
  }
  if {!$outside} {
    dict set internal_nets $net 1
    foreach pin_ref $new_pins {
      dict set connections $pin_ref [list new $net]
    }
    continue
  }

  # Find the frozen net of the same name and its old pins in the database
  incr boundary_count
  if {![dict exists $frozen_nets $net]} {
    error "net $net reaches the rest of the design but the frozen netlist has none of its name"
  }
  set frozen_pins [dict get $frozen_nets $net]
  set old_loads {}
  set old_driver {}
  foreach pin_ref $frozen_pins {
    if {[dict exists $old_pins $pin_ref]} {
      set old_name [lindex $pin_ref 0]
      if {[is_output [lindex [dict get $frozen_insts $old_name] 0] [lindex $pin_ref 1]]} {
        set old_driver [dict get $old_pins $pin_ref]
      } else {
        lappend old_loads [list $old_name [dict get $old_pins $pin_ref]]
      }
    }
  }

  # A net that a new cell drives keeps the old driver's net
  if {$driver ne {} && [lsearch -exact $new_pins $driver] >= 0} {
    if {$old_driver eq {}} {
      error "net $net is driven by [join $driver /] now but was not driven inside the changed modules"
    }
    foreach pin_ref $new_pins {
      dict set connections $pin_ref [list old $old_driver]
    }
    continue
  }

  # A net from outside: each load takes its own pin's old net, else the
  # net of the nearest old load, else the driver's net
  if {$old_driver ne {}} {
    error "net $net was driven inside the changed modules and is driven from outside now"
  }
  foreach pin_ref $new_pins {
    if {[dict exists $old_pins $pin_ref] && [lsearch -exact $frozen_pins $pin_ref] >= 0} {
      dict set connections $pin_ref [list old [dict get $old_pins $pin_ref]]
    } elseif {[llength $old_loads] > 0} {
      dict set connections $pin_ref [list old [nearest_old_net [lindex $pin_ref 0] $old_loads]]
    } else {
      lassign $driver driver_name driver_pin
      if {$driver_name eq {}} {
        set target [[[$block findBTerm $driver_pin] getNet] getName]
      } else {
        set driver_inst [$block findInst $driver_name]
        if {$driver_inst eq "NULL"} {
          error "net $net: driver $driver_name is not in the database"
        }
        set target [[[$driver_inst findITerm $driver_pin] getNet] getName]
      }
      dict set connections $pin_ref [list old $target]
    }
  }
}
puts "eco: [dict size $new_cells] new cells replace [dict size $old_cells],\
  $boundary_count nets reach the rest of the design, [dict size $internal_nets] are new"

# Scan enable of each new flop, from the nearest old flop
set enable_loads {}
foreach inst $old_flops {
  lappend enable_loads [list [$inst getName] [[[$inst findITerm SCE] getNet] getName]]
}

# Trace the scan chains: each flop's and scan output buffer's predecessor,
# through any buffer or delay cell on the link
# Remove a net's wire before its pins change. A wire names its pins by their
# index in the database, and a destroyed cell's index is given to the next
# new cell, so a wire left on a removed pin later names a pin of another cell
# (the router then stops with DRT-0106).
proc unwire {net} {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

proc chain_driver {net} {
  while {1} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set source {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set source $iterm
      }
    }
    if {$source eq {}} {
      return {}
    }
    set inst [$source getInst]
    if {[$inst findITerm SCD] ne "NULL"} {
      return [$inst getName]
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] != 1} {
      return {}
    }
    set net [[lindex $inputs 0] getNet]
  }
}

proc scan_pin {inst} {
  set pin [$inst findITerm SCD]
  if {$pin eq "NULL"} {
    set pin [$inst findITerm A]
  }
  return $pin
}

set successor {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL" && ![string match scan_out_buffer* [$inst getName]]} {
    continue
  }
  set net [[scan_pin $inst] getNet]
  set driver [expr {$net eq "NULL" ? {} : [chain_driver $net]}]
  if {$driver eq {}} {
    error "scan input of [$inst getName] traces to no flop or port"
  }
  if {[dict exists $successor $driver]} {
    error "$driver starts two scan links"
  }
  dict set successor $driver [$inst getName]
}
set chains {}
foreach index $scan_chains {
  set chain {}
  set element [dict get $successor "scan_in\[$index\]"]
  while {![string match scan_out_buffer* $element]} {
    lappend chain $element
    set element [dict get $successor $element]
  }
  dict set chains $index [list "scan_in\[$index\]" {*}$chain $element]
}

set touched_nets {}
foreach name [dict keys $old_cells] {
  set inst [$block findInst $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched_nets [$net getName] $net
    }
  }
}
# Close the incremental global route that the repair stage opened. It took
# every wire in the database as a blockage when it opened, and it keeps
# counting a wire that is removed outside it, so with the old cells' wires
# gone it would still see their tracks taken.
global_route -end_incremental -allow_congestion

foreach name [dict keys $old_cells] {
  odb::dbInst_destroy [$block findInst $name]
}
set removed_nets 0
set unwired_nets 0
dict for {net_name net} $touched_nets {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    dict unset touched_nets $net_name
    incr removed_nets
  } elseif {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr unwired_nets
  }
}
puts "eco: [dict size $old_cells] old cells and $removed_nets nets removed, $unwired_nets nets that lose pins unwired"

# Clear the fillers in the room
set cleared 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $fill_cells} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMax] > $room_x0 && [$box xMin] < $room_x1 && [$box yMax] > $room_y0 && [$box yMin] < $room_y1} {
    odb::dbInst_destroy $inst
    incr cleared
  }
}
puts "eco: $cleared fillers cleared from the room"

# Create the new cells, flops as their scan twins, each in the group of
# its module's old cells
set groups {}
dict for {name entry} $old_cells {
  set group [lindex $entry 3]
  foreach module $eco_modules {
    if {[string match "$module/*" $name] && $group ne "NULL"} {
      dict set groups $module $group
    }
  }
}
set new_flops {}
dict for {name entry} $new_cells {
  set master_name [lindex $entry 0]
  if {[dict exists $scan_twin $master_name]} {
    set master_name [dict get $scan_twin $master_name]
  } elseif {[regexp {__(df|dl|edf|sdl)} $master_name]} {
    error "$master_name of $name has no scan twin in the database"
  }
  if {[$block findInst $name] ne "NULL"} {
    error "$name is already in the database"
  }
  set inst [odb::dbInst_create $block [$db findMaster $master_name] $name]
  lassign [dict get $where $name] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  foreach module $eco_modules {
    if {[string match "$module/*" $name] && [dict exists $groups $module]} {
      [dict get $groups $module] addInst $inst
    }
  }
  if {[$inst findITerm SCD] ne "NULL"} {
    lappend new_flops $inst
  }
}

# Legalize the new cells with free sites beside each, every other cell
# locked, and take the padding off again. Their targets gather them at the
# registers and the room, and without padding the legalizer packed up to 69
# signal pins into 100 um2 there, where the frozen column has about 40 at
# most.
set new_insts [lmap name [dict keys $new_cells] {$block findInst $name}]
foreach reach $eco_filler_reach {
  foreach inst $new_insts {
    dpl::set_padding_inst $inst $eco_padding $eco_padding
  }
  set cleared [clear_fillers $new_insts [expr {round($reach * $dbu)}]]

  # Lock the other cells only once the fillers are cleared, and unlock them
  # right after legalizing. A handle kept across the clearing writes into
  # the slot of a destroyed filler, which the database then gives to two
  # new cells: the second overwrote the first, and the router stopped on
  # the pins left behind (DRT-0106).
  set locked {}
  foreach inst [$block getInsts] {
    if {![dict exists $new_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  catch {detailed_placement}
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach inst $new_insts {
    dpl::set_padding_inst $inst 0 0
  }
  set failed [catch {check_placement} message]
  puts "eco: new cells legalized with $eco_padding sites each side, $cleared fillers cleared within $reach um"
  if {!$failed} {
    break
  }
}
if {$failed} {
  error $message
}

# Remove the wires of the signal nets that cross a gcell holding a new
# cell. They were laid where the new cells' pins now are, and the detailed
# router keeps old wires fixed in its first three passes.
set gcell [expr {round($gcell_size * $dbu)}]
set footprint {}
foreach inst $new_insts {
  set box [$inst getBBox]
  for {set i [expr {[$box xMin] / $gcell}]} {$i <= [$box xMax] / $gcell} {incr i} {
    for {set j [expr {[$box yMin] / $gcell}]} {$j <= [$box yMax] / $gcell} {incr j} {
      dict set footprint "$i $j" 1
    }
  }
}
proc crosses_footprint {net} {
  global footprint gcell
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    for {set i [expr {[$box xMin] / $gcell}]} {$i <= ([$box xMax] - 1) / $gcell} {incr i} {
      for {set j [expr {[$box yMin] / $gcell}]} {$j <= ([$box yMax] - 1) / $gcell} {incr j} {
        if {[dict exists $footprint "$i $j"]} {
          return 1
        }
      }
    }
  }
  return 0
}
set crossing 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL" && [crosses_footprint $net]} {
    odb::dbWire_destroy [$net getWire]
    incr crossing
  }
}
puts "eco: wires of $crossing nets through the [dict size $footprint] gcells of the new cells removed"

# Open the incremental global route again on the tracks that are free now.
# It routes again only a net whose pins moved, so one pin of each old net
# without wires is taken off before it opens and put back after.
set held {}
foreach net [$block getNets] {
  set iterms [$net getITerms]
  if {[$net isSpecial] || [$net getWire] ne "NULL" || [llength $iterms] == 0 || [llength $iterms] + [llength [$net getBTerms]] < 2} {
    continue
  }
  set iterm [lindex $iterms 0]
  $iterm disconnect
  lappend held $iterm $net
}
global_route -start_incremental
foreach {iterm net} $held {
  $iterm connect $net
}
puts "eco: [expr {[llength $held] / 2}] nets without wires handed to the global router"

# Connect them
foreach inst $new_flops {
  [$inst findITerm SCE] connect [$block findNet [nearest_old_net [$inst getName] $enable_loads]]
}
set made {}
dict for {pin_ref target} $connections {
  lassign $pin_ref name pin
  lassign $target kind net
  if {$kind eq "new"} {
    if {![dict exists $made $net]} {
      set net_name $net
      while {[$block findNet $net_name] ne "NULL"} {
        append net_name _eco
      }
      dict set made $net [odb::dbNet_create $block $net_name]
    }
    set net [dict get $made $net]
  } else {
    set net_name $net
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      error "net $net_name is gone before $name/$pin could join it"
    }
  }
  [[$block findInst $name] findITerm $pin] connect $net
}

# Stitch the new flops into the chain that passes nearest the room, in
# bands from south to north as the placement stage orders them, after the
# kept flop nearest the room's centre
lassign $room_center center_x center_y
set anchor {}
set anchor_distance {}
dict for {index chain} $chains {
  foreach name [lrange $chain 1 end-1] {
    if {[dict exists $old_cells $name]} {
      continue
    }
    lassign [[$block findInst $name] getLocation] x y
    set distance [expr {abs($x - $center_x) + abs($y - $center_y)}]
    if {$anchor eq {} || $distance < $anchor_distance} {
      set anchor [list $index $name]
      set anchor_distance $distance
    }
  }
}
set band [expr {round($scan_band * $dbu)}]
set keyed {}
foreach inst $new_flops {
  lassign [$inst getLocation] x y
  set row [expr {$y / $band}]
  lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] [$inst getName]]
}
set order [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]

# Relink every element whose predecessor changed straight to the new
# predecessor's output. Delay cells left on dropped links are swept below.
set relinked 0
set touched_nets_after {}
set chain_report [open $results/scan_chains.txt w]
dict for {index chain} $chains {
  set kept {}
  foreach name $chain {
    if {![dict exists $old_cells $name]} {
      lappend kept $name
    }
    if {$index == [lindex $anchor 0] && $name eq [lindex $anchor 1]} {
      lappend kept {*}$order
    }
  }
  foreach previous [lrange $kept 0 end-1] name [lrange $kept 1 end] {
    set inst [$block findInst $name]
    set pin [scan_pin $inst]
    set old_net [$pin getNet]
    if {$old_net ne "NULL" && [chain_driver $old_net] eq $previous} {
      continue
    }
    if {[string match scan_in* $previous]} {
      set net [[$block findBTerm $previous] getNet]
    } else {
      set net [[[$block findInst $previous] findITerm Q] getNet]
    }
    if {$old_net ne "NULL"} {
      $pin disconnect
      lappend touched_nets_after $old_net
      unwire $old_net
    }
    $pin connect $net
    unwire $net
    incr relinked
  }
  set flops [lrange $kept 1 end-1]
  if {[llength $flops] > $scan_max_length} {
    error "chain $index would hold [llength $flops] flops, over $scan_max_length"
  }
  puts $chain_report "chain $index length [llength $flops] first [lindex $flops 0] last [lindex $flops end]"
}
close $chain_report
puts "eco: [llength $new_flops] new flops stitched into chain [lindex $anchor 0] after [lindex $anchor 1],\
  $relinked scan links made again"

# Remove what drove only the old cells: buffers, delay cells and diodes
# whose outputs reach no load but diodes
proc dead {inst} {
  global antenna_diode new_cells
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst findITerm SCD] ne "NULL" || [dict exists $new_cells [$inst getName]]} {
    return 0
  }
  if {[$master getName] eq $antenna_diode} {
    set net [[$inst findITerm DIODE] getNet]
    return [expr {$net eq "NULL" || [llength [$net getITerms]] == 1}]
  }
  set outputs 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} {
      continue
    }
    incr outputs
    if {[llength [$net getBTerms]] > 0} {
      return 0
    }
    foreach load [$net getITerms] {
      if {$load ne $iterm && [[[$load getInst] getMaster] getName] ne $antenna_diode} {
        return 0
      }
    }
  }
  return [expr {$outputs > 0}]
}

set candidates [lsort -unique [concat [dict keys $touched_nets] [lmap net $touched_nets_after {$net getName}]]]
set swept 0
set swept_report [open $results/eco_swept.txt w]
while {[llength $candidates] > 0} {
  set doomed {}
  foreach net_name $candidates {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      continue
    }
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[dead $inst]} {
        dict set doomed [$inst getName] 1
      }
    }
  }
  set candidates {}
  foreach name [dict keys $doomed] {
    set inst [$block findInst $name]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend candidates [$net getName]
      }
    }
    puts $swept_report $name
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        unwire $net
      }
    }
    odb::dbInst_destroy $inst
    incr swept
  }
  set candidates [lsort -unique $candidates]
}
close $swept_report
puts "eco: $swept cells left without a load removed, listed in $results/eco_swept.txt"
# Rename each net that shares its name with a cell. The tile clock branch
# of the frozen tree has such pairs, and Yosys refuses the written netlist.
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    set new_name ${name}_net
    while {[$block findNet $new_name] ne "NULL"} {
      append new_name _eco
    }
    $net rename $new_name
    incr renamed
  }
}
puts "eco: $renamed nets named as cells renamed"
global_connect
