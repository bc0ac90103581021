# Top floorplan

# Find the tiles and SRAMs
set tiles {}
set srams {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq $tile_master} {
    lappend tiles $inst
  } elseif {$master eq $sram} {
    lappend srams $inst
  }
}
set tiles [lsort -command {apply {{a b} {
  return [expr {[regsub -all {\D} [$a getName] {}] - [regsub -all {\D} [$b getName] {}]}]
}}} $tiles]
set elastic_buffer {}
set packet_buffers {}
foreach inst $srams {
  if {[string match $elastic_buffer_pattern [$inst getName]]} {
    lappend elastic_buffer $inst
  } else {
    regexp $packet_buffer_index [$inst getName] -> index
    lappend packet_buffers [list $index $inst]
  }
}
set packet_buffers [lmap item [lsort -integer -index 0 $packet_buffers] {lindex $item 1}]
if {[llength $tiles] != 4 || [llength $elastic_buffer] != 1 || [llength $packet_buffers] != 4} {
  error "expected 4 tiles, 1 elastic buffer and 4 packet buffers"
}
set tile_master_db [[lindex $tiles 0] getMaster]
set tile_width [expr {[$tile_master_db getWidth] / double($dbu)}]
set tile_height [expr {[$tile_master_db getHeight] / double($dbu)}]
set sram_master [[lindex $srams 0] getMaster]
set sram_width [expr {[$sram_master getWidth] / double($dbu)}]
set sram_height [expr {[$sram_master getHeight] / double($dbu)}]

# Centre each tile under its 64 columns, on the tile's own track grid
set tile_pitch [expr {$die_width / [llength $tiles]}]
set tile_x {}
foreach inst $tiles {
  set center [expr {([llength $tile_x] + 0.5) * $tile_pitch}]
  lappend tile_x [snap [expr {$center - $tile_width / 2}] $tile_grid]
}
set core_x0 [lindex $tile_x 0]
set core_x1 [expr {[lindex $tile_x end] + $tile_width}]

# Stack the south strip, SRAM row, channel, tiles and north strip
set core_y0 [expr {$core_margin_rows * $row_height}]
set sram_y [snap_up [expr {$core_y0 + $south_strip}] $row_height]
# A macro whose top edge lies just above a routing cell edge leaves the
# channel above it routable; the global router's cells are 6.9 um.
while {1} {
  set top_offset [expr {fmod($sram_y + $sram_height, $gcell_size)}]
  if {$top_offset >= [lindex $sram_top_offset 0] && $top_offset <= [lindex $sram_top_offset 1]} {
    break
  }
  set sram_y [expr {$sram_y + $row_height}]
}
set tile_y [snap_up [expr {$sram_y + $sram_height + $channel - $core_y0}] $row_height]
set tile_y [expr {$tile_y + $core_y0}]
set core_y1 [expr {$tile_y + $tile_height + $north_strip_rows * $row_height}]
set die_height [expr {$core_y1 + $core_margin_rows * $row_height}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $tracks_tcl

foreach inst $tiles x $tile_x {
  place_macro -macro_name [$inst getName] -location [list $x $tile_y] -orientation R0 -exact
}

# Line up the SRAM row from the west edge, merge column left at the east end.
# Each west edge, where the write pins are, stops just short of a routing
# cell edge, for the same reason as the top edges.
proc sram_west_edge {x} {
  global site_width gcell_size sram_top_offset
  set x [snap_up $x $site_width]
  while {$gcell_size - fmod($x, $gcell_size) < [lindex $sram_top_offset 0] ||
         $gcell_size - fmod($x, $gcell_size) > [lindex $sram_top_offset 1]} {
    set x [expr {$x + $site_width}]
  }
  return $x
}
set x [sram_west_edge [expr {$core_x0 + $west_rows}]]
place_macro -macro_name [$elastic_buffer getName] -location [list $x $sram_y] -orientation R0 -exact
foreach inst $packet_buffers {
  set x [sram_west_edge [expr {$x + $sram_width + $sram_gap}]]
  place_macro -macro_name [$inst getName] -location [list $x $sram_y] -orientation MX -exact
}
set merge_width [expr {$core_x1 - $x - $sram_width}]
set sram_x {}
foreach inst [concat $elastic_buffer $packet_buffers] {
  lappend sram_x [expr {[[$inst getBBox] xMin] / double($dbu)}]
}
puts [format "floorplan: die %.2f x %.2f um, core %.2f %.2f %.2f %.2f" \
  $die_width $die_height $core_x0 $core_y0 $core_x1 $core_y1]
puts [format "floorplan: tiles at y %.2f, x %s, gaps %.2f um" $tile_y [lmap x $tile_x {format %.2f $x}] \
  [expr {[lindex $tile_x 1] - [lindex $tile_x 0] - $tile_width}]]
puts [format "floorplan: SRAMs at y %.2f (top edge %.2f above a routing cell), merge column %.2f um" \
  $sram_y $top_offset $merge_width]
puts [format "floorplan: standard cell utilization %.1f%%" [expr {100.0 * $placed_area / \
  (($core_x1 - $core_x0) * ($core_y1 - $core_y0) - $macro_area)}]]

# Put column pins straight above the tile pins that they feed
foreach inst $tiles {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![string match dc_* [[$iterm getMTerm] getName]]} {
      continue
    }
    foreach bterm [$net getBTerms] {
      set box [$iterm getBBox]
      set layer [[[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer] getName]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      place_pin -pin_name [$bterm getName] -layer $layer -location [list $x $die_height] \
        -force_to_die_boundary
    }
  }
}

# Place backbone pins at one height on both edges, so neighbours abut
set bottom [expr {$core_y0 + ($south_strip - [llength [port_names bb_w_*]] * $side_pin_pitch) / 2}]
foreach side {w e} face {west east} {
  set names [concat [port_names bb_${side}_data*] [port_names bb_${side}_valid] \
    [port_names bb_${side}_credit]]
  place_pin_row $names $face $bottom $side_pin_pitch $side_pin_layers
}

# Put the register port and controls beside the clock at the south middle
set middle [snap [expr {$die_width / 2}] $south_pin_pitch]
place_pin -pin_name clk -layer [lindex $pin_layers 0] -location [list $middle 0] -force_to_die_boundary
set west_names [concat [port_names s_axi_a*] [port_names s_axi_w*] [port_names s_axi_b*]]
set east_names [concat [port_names s_axi_r*] [port_names rst_n] [port_names reg_phase] \
  [port_names check_rail*] [port_names scan_en]]
foreach index [lrange $scan_chains end-3 end] {
  lappend east_names "scan_in\[$index\]" "scan_out\[$index\]"
}
place_pin_row [lreverse $west_names] south [expr {$middle - $south_pin_pitch}] [expr {-$south_pin_pitch}] [lreverse $pin_layers]
place_pin_row $east_names south [expr {$middle + $south_pin_pitch}] $south_pin_pitch [lreverse $pin_layers]

# Put each tile's scan pins on the south edge under the SRAM gap below
# the tile, so that its chain nets climb straight through that gap
set gap_x {}
foreach left [lrange $sram_x 0 end-1] right [lrange $sram_x 1 end] {
  lappend gap_x [expr {($left + $sram_width + $right) / 2}]
}
foreach inst $tiles x $tile_x {
  set names {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [regexp {^scan_(in|out)\[} [[$iterm getMTerm] getName]]} {
      foreach bterm [$net getBTerms] {
        lappend names [$bterm getName]
      }
    }
  }
  set names [lsort -dictionary $names]
  set center [expr {$x + $tile_width / 2}]
  foreach candidate $gap_x {
    if {$candidate > $x && $candidate < $x + $tile_width} {
      set center $candidate
    }
  }
  set start [snap [expr {$center - ([llength $names] - 1) * $south_pin_pitch / 2}] $south_pin_pitch]
  place_pin_row $names south $start $south_pin_pitch $pin_layers
}

# Fence the ring merge and checker into the east column beside packet
# buffer 3
set last_box [[lindex $packet_buffers end] getBBox]
set fences [list \
  merge_column $merge_column_cells \
    [list [expr {[$last_box xMax] / double($dbu) + $macro_halo}] $core_y0 \
      $core_x1 [expr {$sram_y + $sram_height}]]]
foreach {name patterns box} $fences {
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}[lmap value $box {expr {round($value * $dbu)}}]

  # Optionally extend the merge column into the south strip under packet
  # buffer 3, for the prefetch FIFOs
  if {$name eq "merge_column" && [info exists merge_column_extension] && $merge_column_extension} {
    set extension [list [expr {[$last_box xMin] / double($dbu)}] $core_y0 \
      [lindex $box 0] [expr {$sram_y - $macro_halo}]]
    odb::dbBox_create $region {*}[lmap value $extension {expr {round($value * $dbu)}}]
    puts [format "floorplan: merge column extended under packet buffer 3 by %.0f x %.0f um" \
      [expr {[lindex $extension 2] - [lindex $extension 0]}] [expr {[lindex $extension 3] - [lindex $extension 1]}]]
  }
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach inst [$block getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        $group addInst $inst
        incr count
        break
      }
    }
  }
  puts [format "floorplan: %d cells fenced in %s, %.0f x %.0f um" $count $name \
    [expr {[lindex $box 2] - [lindex $box 0]}] [expr {[lindex $box 3] - [lindex $box 1]}]]
}

# Insert taps, cutting rows under macros and their halos
tapcell -distance $tap_distance -tapcell_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo
global_connect

# Keep the gaps between SRAMs and between tiles for routing alone. They
# carry every net that crosses the SRAM row or runs between tiles, and
# logic placed there overflows their tracks.
set gaps {}
foreach left [lrange $sram_x 0 end-1] right [lrange $sram_x 1 end] {
  lappend gaps [lmap value [list [expr {$left + $sram_width}] $sram_y $right [expr {$sram_y + $sram_height}]] \
    {expr {round($value * $dbu)}}]
}
foreach left [lrange $tile_x 0 end-1] right [lrange $tile_x 1 end] {
  lappend gaps [lmap value [list [expr {$left + $tile_width}] $tile_y $right [expr {$tile_y + $tile_height}]] \
    {expr {round($value * $dbu)}}]
}
proc in_gap {box} {
  global gaps
  foreach gap $gaps {
    lassign $gap x0 y0 x1 y1
    if {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] >= $y0 && [$box yMax] <= $y1} {
      return 1
    }
  }
  return 0
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tap_cell && [in_gap [$inst getBBox]]} {
    odb::dbInst_destroy $inst
  }
}
set removed 0
foreach row [$block getRows] {
  if {[in_gap [$row getBBox]]} {
    odb::dbRow_destroy $row
    incr removed
  }
}
puts "floorplan: $removed row segments removed from [llength $gaps] gaps between macros"
