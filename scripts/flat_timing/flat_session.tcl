# Flat session of both levels

fconfigure stdout -buffering line

# Take the run's settings
set corner $::env(CORNER)
set mode $::env(MODE)
set parasitics $::env(PARASITICS)
set sdc [expr {[info exists ::env(SDC)] && $::env(SDC) ne "" ? $::env(SDC) : "constraints/rsu_top_$mode.sdc"}]
set label "$mode $corner"
set tiles {u_tile0 u_tile1 u_tile2 u_tile3}

proc stop {message} {
  global check label
  puts "$check: $label: $message"
  exit 1
}

# Check the inputs
foreach name {TOP_NETLIST TILE_NETLIST TOP_SPEF TILE_SPEF} {
  if {![file exists $::env($name)]} {
    stop "$::env($name) is missing"
  }
}
if {![file exists $sdc]} {
  stop "$sdc is missing"
}

# Read one corner's views and both netlists
read_liberty build/kit/sky130_fd_sc_hd__$corner.lib
read_liberty build/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lib
read_verilog $::env(TOP_NETLIST)
read_verilog $::env(TILE_NETLIST)
if {![link_design rsu_top]} {
  stop "rsu_top does not link"
}
foreach tile $tiles {
  set cell [get_cells -quiet $tile]
  if {$cell eq "" || [get_property $cell ref_name] ne "rsu_tile" || ![get_property $cell is_hierarchical]} {
    stop "$tile is not linked to the tile's netlist"
  }
}

# Annotate each level's parasitics, the tiles' under their instance. The top
# is read first, because each tile's port nets are joined to the top net that
# they continue, and reading the top afterwards would replace those networks.
sta::redirect_string_begin
read_spef $::env(TOP_SPEF)
foreach tile $tiles {
  read_spef -path $tile $::env(TILE_SPEF)
}
set messages [sta::redirect_string_end]
if {[regexp {Error|Warning} $messages]} {
  puts -nonewline $messages
  stop "the parasitics do not read cleanly"
}

# List the unannotated and the partially annotated drivers
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found \d+ unannotated drivers} $annotation] || ![regexp {Found \d+ partially unannotated drivers} $annotation]} {
  stop "no parasitic annotation report"
}
set unannotated {}
set partial {}
set section ""
foreach line [split $annotation \n] {
  if {[string match "Found * partially unannotated drivers*" $line]} {
    set section partial
  } elseif {[string match "Found * unannotated drivers*" $line]} {
    set section unannotated
  } elseif {$section ne "" && [regexp {^ (\S.*)$} $line -> name]} {
    lappend $section $name
  }
}

proc load_count {pin} {
  set count 0
  foreach vertex [$pin vertices] {
    if {$vertex eq "NULL"} {
      continue
    }
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      if {[[$edges next] role] eq "wire"} {
        incr count
      }
    }
    $edges finish
  }
  return $count
}

# Leave out the drivers that reach no load, since they have no wire to
# extract and time nothing. They are the clock tree's dummy loads, whose
# outputs the tree builder leaves open, the unused output of each tie cell,
# the SRAMs' port 0 read data (port 0 only writes), other cells whose output
# reaches nothing, and input ports that nothing reads. Every other unannotated
# or partially annotated driver fails the session.
set ports {}
set iterator [[sta::top_instance] pin_iterator]
while {[$iterator has_next]} {
  set pin [$iterator next]
  dict set ports [get_full_name $pin] $pin
}
$iterator finish
set left_out {}
set missing {}
foreach name $unannotated {
  if {[dict exists $ports $name]} {
    set pin [dict get $ports $name]
    set kind "unused input ports"
  } else {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      lappend missing $name
      continue
    }
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {[string match clkload* [get_name $cell]]} {
      set kind "clock tree dummy loads"
    } elseif {[string match sky130_fd_sc_hd__conb_* $master]} {
      set kind "open tie outputs"
    } elseif {[string match sky130_sram_* $master]} {
      set kind "open SRAM outputs"
    } else {
      set kind "cells without a load"
    }
  }
  if {[load_count $pin]} {
    lappend missing $name
  } else {
    dict incr left_out $kind
  }
}
set kinds [join [lmap {kind count} $left_out {format "%d %s" $count $kind}] ", "]
set quiet [expr {[llength $unannotated] - [llength $missing]}]
set origin [expr {$parasitics eq "extracted" ? "extracted parasitics" : "no parasitics, placement estimate with the kit's layer RC at every corner"}]
puts "$check: $label: $origin, [llength $missing] drivers with loads unannotated, [llength $partial] partially annotated, $quiet without a load left out ($kinds)"
if {[llength $missing] || [llength $partial]} {
  foreach name [lrange [concat $missing $partial] 0 9] {
    puts "$check: $label: unannotated: $name"
  }
  stop "FAIL, unannotated nets"
}

# Read the top's constraints, propagating clocks once both levels have a tree
set ::clock_tree_built $::env(CLOCK_TREE)
sta::redirect_string_begin
set failed [catch {read_sdc $sdc} error]
set messages [sta::redirect_string_end]
puts -nonewline $messages
if {$failed} {
  stop "$sdc: $error"
}
if {[regexp {Warning|Error} $messages]} {
  stop "$sdc does not read cleanly"
}
puts "$check: $label: $sdc read, clocks [expr {$::clock_tree_built ? {propagated} : {ideal, before the clock tree}}]"

# Time the design once, so that generated clocks and arrivals exist
set worst_setup [sta::worst_slack -max]
set worst_hold [sta::worst_slack -min]
if {[llength [all_registers -clock_pins]] == 0 || abs($worst_setup) > 1e20 || abs($worst_hold) > 1e20} {
  stop "no timed path in the flat design"
}
