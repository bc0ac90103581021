# Register block fences

# Find the SRAM row, the tiles' south edge and the SRAM gap nearest the
# clock pin, where the register port enters
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set sram_boxes {}
set tile_bottom {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq $sram} {
    lappend sram_boxes [$inst getBBox]
  } elseif {$master eq $tile_master} {
    lappend tile_bottom [[$inst getBBox] yMin]
  }
}
set sram_boxes [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} $sram_boxes]
set sram_bottom [[lindex $sram_boxes 0] yMin]
set sram_top [[lindex $sram_boxes 0] yMax]
set tile_bottom [tcl::mathfunc::min {*}$tile_bottom]
set core [$block getCoreArea]
set clock_x [lindex [[$block findBTerm clk] getFirstPinLocation] 1]
set gap_x {}
foreach left [lrange $sram_boxes 0 end-1] right [lrange $sram_boxes 1 end] {
  lappend gap_x [expr {([$left xMax] + [$right xMin]) / 2}]
}
set gap_x [lindex [lsort -command [list apply {{clock a b} {
  expr {abs($a - $clock) - abs($b - $clock)}
}} $clock_x] $gap_x] 0]

# Split the register block by the side of the SRAM row on which the first
# placement put each cell. Unfenced, its halves met across the middle of a
# packet buffer, where no vertical track is free (run record of the top's
# routing); fenced, they meet through the gap.
set halo [expr {round($macro_halo * $dbu)}]
set halves [list \
  south [list [$core yMin] [expr {$sram_bottom - $halo}]] \
  channel [list [expr {$sram_top + $halo}] [expr {$tile_bottom - $halo}]]]
foreach {side span} $halves {
  set members($side) {}
  set area($side) 0.0
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set matched 0
  foreach pattern $register_block_cells {
    if {[string match $pattern $name]} {
      set matched 1
      break
    }
  }
  if {!$matched || [$inst getGroup] ne "NULL"} {
    continue
  }
  set side [expr {[lindex [$inst getLocation] 1] >= $sram_top ? "channel" : "south"}]
  lappend members($side) $inst
  set master [$inst getMaster]
  set area($side) [expr {$area($side) + [$master getWidth] * double([$master getHeight])}]
}

# Fence each half across the gap at the register block's density, on the
# rows' grid
set row [lindex [$block getRows] 0]
set site_pitch [[$row getSite] getWidth]
set row_pitch [[$row getSite] getHeight]
foreach {side span} $halves {
  lassign $span y0 y1
  set width [expr {$area($side) / $register_block_density / ($y1 - $y0)}]
  set x0 [expr {max([$core xMin], $gap_x - $width / 2)}]
  set x1 [expr {min([$core xMax], $gap_x + $width / 2)}]
  set x0 [expr {[$core xMin] + int(($x0 - [$core xMin]) / $site_pitch) * $site_pitch}]
  set x1 [expr {[$core xMin] + int(($x1 - [$core xMin]) / $site_pitch) * $site_pitch}]
  set y0 [expr {[$core yMin] + int(ceil(($y0 - [$core yMin]) / double($row_pitch))) * $row_pitch}]
  set y1 [expr {[$core yMin] + int(($y1 - [$core yMin]) / $row_pitch) * $row_pitch}]
  set region [odb::dbRegion_create $block register_block_$side]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set group [odb::dbGroup_create $region register_block_$side]
  foreach inst $members($side) {
    $group addInst $inst
  }
  puts [format "place: %d register block cells fenced in the %s, %.0f x %.0f um at x %.0f" \
    [llength $members($side)] $side [expr {($x1 - $x0) / double($dbu)}] \
    [expr {($y1 - $y0) / double($dbu)}] [expr {$x0 / double($dbu)}]]
}

# Keep the late change's room free, centred on the token state as the
# first placement put it and kept inside the merge column
if {[info exists eco_room_cells]} {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach inst [$block getInsts] {
    foreach pattern $eco_room_cells {
      if {[string match $pattern [$inst getName]]} {
        lassign [$inst getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
        break
      }
    }
  }
  if {$count == 0} {
    error "no cell of the token state found for the late change's room"
  }
  set column [lindex [[$block findRegion merge_column] getBoundaries] 0]
  lassign [lmap value $eco_room_size {expr {round($value * $dbu)}}] width height
  # The room's centre may be offset from the token state's centroid
  lassign [expr {[info exists eco_room_offset] ? $eco_room_offset : {0 0}}] offset_x offset_y
  set x0 [expr {round($sum_x / $count + $offset_x * $dbu) - $width / 2}]
  set y0 [expr {round($sum_y / $count + $offset_y * $dbu) - $height / 2}]
  set x0 [expr {min(max($x0, [$column xMin]), [$column xMax] - $width)}]
  set y0 [expr {min(max($y0, [$column yMin]), [$column yMax] - $height)}]
  set x0 [expr {[$core xMin] + (($x0 - [$core xMin]) / $site_pitch) * $site_pitch}]
  set y0 [expr {[$core yMin] + (($y0 - [$core yMin]) / $row_pitch) * $row_pitch}]
  set x1 [expr {$x0 + ($width / $site_pitch) * $site_pitch}]
  set y1 [expr {$y0 + ($height / $row_pitch) * $row_pitch}]

  # Hold the room with fixed filler cells around the taps already in it,
  # which a placement blockage would leave off the rows
  set keepers 0
  set fillers [lmap name [lreverse $fill_cells] {[ord::get_db] findMaster $name}]
  set fixed {}
  foreach inst [$block getInsts] {
    if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
      set inst_box [$inst getBBox]
      if {[$inst_box xMax] > $x0 && [$inst_box xMin] < $x1 && [$inst_box yMax] > $y0 && [$inst_box yMin] < $y1} {
        lappend fixed [list [$inst_box xMin] [$inst_box yMin] [$inst_box xMax]]
      }
    }
  }
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] < $y0 || [$box yMax] > $y1 || [$box xMax] <= $x0 || [$box xMin] >= $x1} {
      continue
    }
    set taken {}
    foreach inst_box $fixed {
      lassign $inst_box left bottom right
      if {$bottom == [$box yMin]} {
        lappend taken [list $left $right]
      }
    }
    set site [[$row getSite] getWidth]
    set x [expr {[$box xMin] + max(0, int(ceil(($x0 - [$box xMin]) / double($site)))) * $site}]
    set end [expr {min($x1, [$box xMax])}]
    while {$x < $end} {
      set blocked ""
      foreach span $taken {
        if {$x >= [lindex $span 0] && $x < [lindex $span 1]} {
          set blocked [lindex $span 1]
        }
      }
      if {$blocked ne ""} {
        set x $blocked
        continue
      }
      set placed 0
      foreach master $fillers {
        set right [expr {$x + [$master getWidth]}]
        set fits [expr {$right <= $end}]
        foreach span $taken {
          if {$right > [lindex $span 0] && $x < [lindex $span 1]} {
            set fits 0
          }
        }
        if {$fits} {
          set inst [odb::dbInst_create $block $master eco_room_keeper$keepers]
          $inst setOrient [$row getOrient]
          $inst setLocation $x [$box yMin]
          $inst setPlacementStatus FIRM
          incr keepers
          set x $right
          set placed 1
          break
        }
      }
      if {!$placed} {
        set x [expr {$x + $site}]
      }
    }
  }
  set channel [open $results/eco_room.txt w]
  puts $channel [lmap value [list $x0 $y0 $x1 $y1] {format %.3f [expr {$value / double($dbu)}]}]
  close $channel
  puts [format "place: room of %.0f x %.0f um held by %d fixed fillers at %.2f %.2f beside %d token state cells" \
    [expr {($x1 - $x0) / double($dbu)}] [expr {($y1 - $y0) / double($dbu)}] $keepers \
    [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] $count]
}

# Place again with the fences and the room
global_placement -timing_driven -routability_driven -density $place_density

# Put a tie cell beside each constant input
if {[info exists tie_separation]} {
  lassign $tie_cell tie_master high low
  repair_tie_fanout -separation $tie_separation $tie_master/$low
  repair_tie_fanout -separation $tie_separation $tie_master/$high
}
