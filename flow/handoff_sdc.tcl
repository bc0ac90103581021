# Hand-off constraints and tile port budgets

source flow/common.tcl
set_thread_count $::env(THREADS)
set view $::env(VIEW)
set mode $::env(MODE)
set out $::env(OUT)
set spef $out/${view}_$slow_corner.spef
read_db build/$view/final.odb

# Read the mode's constraints on the built tree, between two reads of the
# slow corner's parasitics, as the timing model is made
set ::clock_tree_built 1
read_spef $spef
read_sdc [set sdc_$mode]
read_spef $spef
set sdc $out/${view}_$mode.sdc
write_sdc -no_timestamp -digits 4 $sdc
puts "handoff: $view $mode constraints written to $sdc"

# Take the clock's uncertainties as the constraints give them
set channel [open $sdc]
set text [read $channel]
close $channel
regexp {set_clock_uncertainty -setup ([\d.]+)} $text -> setup_uncertainty
regexp {set_clock_uncertainty -hold ([\d.]+)} $text -> hold_uncertainty
set period [get_property [get_clocks clk] period]

# Time the design and find the required times at every pin
sta::worst_slack_cmd max
sta::find_requireds

# Collect the arrivals, or the required times, of the data paths at a pin
proc data_times {pin side field} {
  set times {}
  foreach vertex [$pin vertices] {
    foreach edge {rise fall} {
      set paths [$vertex path_iterator $edge $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![string match "*(clock *" [$path tag]]} {
          lappend times [sta::time_sta_ui [$path $field]]
        }
      }
      $paths finish
    }
  }
  return $times
}

# Find the clock's earliest or latest arrival at a pin
proc clock_arrival {pin side} {
  set times {}
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator rise $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[string match "*(clock *" [$path tag]]} {
      lappend times [sta::time_sta_ui [$path arrival]]
    }
  }
  $paths finish
  return [tcl::mathfunc::$side {*}$times]
}

# Turn the timing at each tile pin into the delay outside the tile, counted
# from the clock edge at the tile's clk pin. The latest data is taken
# against the earliest clock, and the reverse, with no credit for the clock
# path that launch and capture share.
proc measure_ports {pins clock_pin names} {
  global budget pattern period setup_uncertainty hold_uncertainty
  set early [clock_arrival $clock_pin min]
  set late [clock_arrival $clock_pin max]
  foreach pin $pins name $names {
    set group [regsub {\[\d+\]$} $name {}]
    if {$pin eq $clock_pin || $group in {VDD VSS}} {
      continue
    }
    set pattern($group) [expr {$group eq $name ? $name : "$group\[*\]"}]
    if {[get_property $pin direction] eq "input"} {
      set latest [data_times $pin max arrival]
      set earliest [data_times $pin min arrival]
      if {[llength $latest]} {
        lappend budget($group,input,max) [expr {[tcl::mathfunc::max {*}$latest] - $early}]
        lappend budget($group,input,min) [expr {[tcl::mathfunc::min {*}$earliest] - $late}]
      }
    } else {
      set setup_required [data_times $pin max required]
      set hold_required [data_times $pin min required]
      if {[llength $setup_required]} {
        lappend budget($group,output,max) \
          [expr {$period - $setup_uncertainty - [tcl::mathfunc::min {*}$setup_required] + $late}]
        lappend budget($group,output,min) \
          [expr {$early + $hold_uncertainty - [tcl::mathfunc::max {*}$hold_required]}]
      }
    }
  }
}

# Measure the tile's own ports as its constraints set them, or the tiles'
# pins as the top's paths reach them
set tiles [get_cells -quiet -filter "ref_name == rsu_tile" *]
if {$design eq "rsu_tile"} {
  set source "own constraints"
  set ports [get_ports -filter "direction != inout" *]
  measure_ports [lmap port $ports {sta::get_port_pin $port}] [sta::get_port_pin [get_ports clk]] \
    [lmap port $ports {get_name $port}]
} else {
  set source $view
  foreach tile $tiles {
    set pins [get_pins -filter "direction != inout" [get_full_name $tile]/*]
    measure_ports $pins [get_pins [get_full_name $tile]/clk] [lmap pin $pins {get_property $pin lib_pin_name}]
  }
}
foreach key [lsort [array names budget *,max]] {
  lassign [split $key ,] group direction
  set worst($group,$direction,max) [tcl::mathfunc::max {*}$budget($group,$direction,max)]
  set worst($group,$direction,min) [tcl::mathfunc::min {*}$budget($group,$direction,min)]
  puts [format "handoff: %s %s ports, %s %s max %.3f min %.3f ns" $source $mode $group $direction \
    $worst($group,$direction,max) $worst($group,$direction,min)]
}

# Write the top's figures as the tile's port budgets
if {$design eq "rsu_tile"} {
  exit
}
set file $out/rsu_tile_${mode}_budget.sdc
set channel [open $file w]
puts $channel "# Port budgets of rsu_tile in $view, $mode mode, $slow_corner"
puts $channel "# Delays count from the clock edge at the tile's clk pin, worst of [llength $tiles] instances"
set untimed {}
foreach group [lsort [array names pattern]] {
  if {![llength [array names worst $group,*]]} {
    lappend untimed $group
  }
}
puts $channel "# No timed path in this mode: [join $untimed {, }]"
foreach key [lsort [array names worst *,max]] {
  lassign [split $key ,] group direction
  foreach side {max min} {
    puts $channel [format "set_%s_delay -clock clk -%s %.3f \[get_ports {%s}\]" \
      $direction $side $worst($group,$direction,$side) $pattern($group)]
  }
}
close $channel
puts "handoff: $view $mode tile budgets written to $file"
