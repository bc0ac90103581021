# Register port arcs of the hand-off timing model

set stage_corners [list $::env(CORNER)]
source flow/common.tcl
set_thread_count $::env(THREADS)
set corner [lindex $stage_corners 0]
set view $::env(VIEW)
set lib $::env(OUT)/${view}_$corner.lib
set spef $::env(OUT)/${view}_$corner.spef
read_db build/$view/final.odb

# Leave the clock port undriven, as for the first model
rename ::sta::set_drive_cell_cmd ::sta::set_drive_cell_all_ports
proc ::sta::set_drive_cell_cmd {library cell port args} {
  if {[sta::get_name $port] ne "clk"} {
    ::sta::set_drive_cell_all_ports $library $cell $port {*}$args
  }
}

# Create each generated clock on the clk port instead of its own pin. A
# model has no arcs for ports timed against a clock generated inside the
# block, so the first model left the register port without any. The
# register clock's edges are clk edges, so its arcs against clk hold.
proc create_generated_clock {args} {
  set name [lindex $args [expr {[lsearch $args -name] + 1}]]
  set divider [lindex $args [expr {[lsearch $args -divide_by] + 1}]]
  set period [expr {$divider * [get_property [get_clocks clk] period]}]
  create_clock -name $name -period $period -add [get_ports clk]
}

# Read the constraints and write the second model
set ::writing_views 1
set ::clock_tree_built 1
read_spef $spef
read_sdc $sdc_func
read_spef $spef
write_timing_model -library_name ${view}_$corner -cell_name $design $lib.register_port

# Collect the second model's pins. Both clocks reach the registers that
# clk clocks, so each of their arcs comes twice and is kept once.
set channel [open $lib.register_port]
set lines [split [read $channel] \n]
close $channel
file delete $lib.register_port
set pin {}
foreach line $lines {
  if {[regexp {^    pin\("([^"]+)"\) \{$} $line -> pin]} {
    set block($pin) [list $line]
    set group {}
    set seen {}
    set depth 0
    continue
  }
  if {$pin eq ""} {
    continue
  }
  if {$line eq "    \}"} {
    lappend block($pin) $line
    set pin {}
    continue
  }
  if {![llength $group] && ![regexp {^\s+timing\(\) \{$} $line]} {
    lappend block($pin) $line
    continue
  }
  lappend group $line
  incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
  if {$depth == 0} {
    if {[join $group \n] ni $seen} {
      lappend seen [join $group \n]
      lappend block($pin) {*}$group
    }
    set group {}
  }
}

# Give the second model's arcs to the pins that have none in the first.
# The other pins keep the first model's arcs, and clk keeps its clock tree
# paths, which a port with two clocks loses.
set channel [open $lib]
set lines [split [read $channel] \n]
close $channel
set merged {}
set pin {}
set taken {}
foreach line $lines {
  if {[regexp {^    pin\("([^"]+)"\) \{$} $line -> pin]} {
    set current [list $line]
    continue
  }
  if {$pin eq ""} {
    lappend merged $line
    continue
  }
  lappend current $line
  if {$line eq "    \}"} {
    if {![regexp {timing\(\)} [join $current]] && [info exists block($pin)] &&
        [regexp {timing\(\)} [join $block($pin)]]} {
      set current $block($pin)
      lappend taken $pin
    }
    lappend merged {*}$current
    set pin {}
  }
}
set channel [open $lib w]
puts -nonewline $channel [join $merged \n]
close $channel
puts "handoff: $view $corner register port arcs added to [llength $taken] pins"
