# Clock arrival at the port registers of both levels

set check clock_skew
source scripts/flat_timing/flat_session.tcl
set report $::env(OUT)/${mode}_$corner.txt
file mkdir $::env(OUT)

# Give a clock pin's arrival of each clock as the midpoint of its early and
# late rising arrivals, counted from the clock's own rising edge. An ideal
# clock arrives at 0, because its arrivals still hold the port driver's
# delay into the unbuffered clock net.
proc arrivals {pin} {
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ \S+ \S+ (\S+) \^ \(clock (prop|ideal)\)} [$path tag] -> clock kind]} {
        set time [expr {$kind eq "ideal" ? 0.0 : [$path arrival] - [[sta::find_clock $clock] time rise]}]
        dict lappend times $clock $time
      }
    }
    $paths finish
  }
  dict map {clock values} $times {
    sta::time_sta_ui [expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2}]
  }
}

# Collect the arrival at every flip-flop, leaving out SRAMs and clock gates
set arrival {}
set top_arrivals {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set instance [get_cells -of_objects $pin]
  set cell [get_property $instance ref_name]
  if {![string match sky130_fd_sc_hd__* $cell] || [string match *dlclkp* $cell]} {
    continue
  }
  set name [get_full_name $instance]
  dict for {clock time} [arrivals $pin] {
    dict set arrival $name $clock $time
    if {![string match u_tile* $name]} {
      dict lappend top_arrivals $clock $time
    }
  }
}
if {![dict size $top_arrivals]} {
  stop "no clock reaches the top's registers"
}

# Measure the mean of the top's own registers, the reference of the port budgets
set channel [open $report w]
set bars {}
dict for {clock times} $top_arrivals {
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  dict set means $clock $mean
  # Hold each clock to 3% of its period or 500 ps, whichever is larger,
  # the tolerance for a design that holds macros
  set period [sta::time_sta_ui [[sta::find_clock $clock] period]]
  dict set bars $clock [expr {max(0.03 * $period, 0.5)}]
  set line [format "%s: top mean %.3f ns over %d registers, spread %.3f to %.3f ns, tolerance %.3f ns" $clock $mean \
    [llength $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [dict get $bars $clock]]
  puts "$check: $label: $line"
  puts $channel $line
}
if {!$::clock_tree_built} {
  puts "$check: $label: ideal clocks, before the clock tree, so every register's arrival is 0 ns"
}

# List the port groups, each tile's columns apart
set groups {}
foreach tile {0 1 2 3} {
  set ports {}
  for {set column [expr {64 * $tile}]} {$column < 64 * ($tile + 1)} {incr column} {
    lappend ports dc_valid\[$column\] dc_ready\[$column\]
    for {set bit [expr {10 * $column}]} {$bit < 10 * $column + 10} {incr bit} {
      lappend ports dc_addr\[$bit\]
    }
  }
  dict set groups dc_tile$tile $ports
}
foreach group {bb_w bb_e s_axi scan} {
  dict set groups $group [lmap port [get_ports ${group}_*] {get_full_name $port}]
}

# The status outputs and the reset. The clock and the scan enable are left
# out: the enable is a constant in each mode, and sign-off counts the
# registers on timed port paths alone. Without the scan group, the check
# passed r43's frozen top, whose last register of one scan chain
# (u_regs/east_packets_q[7], to scan_out[16]) sign-off put 0.513 ns before
# the mean at ss.
dict set groups status {reg_phase check_rail[0] check_rail[1] rst_n}

# Find the registers that each group reaches and judge their arrivals
set failures 0
dict for {group names} $groups {
  set ports [get_ports $names]
  set inputs [get_ports -quiet -filter "direction == input" $ports]
  set outputs [get_ports -quiet -filter "direction == output" $ports]
  set cells {}
  if {$inputs ne ""} {
    lappend cells {*}[get_fanout -from $inputs -endpoints_only -only_cells -flat]
  }
  if {$outputs ne ""} {
    lappend cells {*}[get_fanin -to $outputs -startpoints_only -only_cells -flat]
  }
  set offsets {}
  foreach name [lsort -unique [lmap cell $cells {get_full_name $cell}]] {
    if {[dict exists $arrival $name]} {
      dict for {clock time} [dict get $arrival $name] {
        dict lappend offsets $clock [list $time $name]
      }
    }
  }
  if {![dict size $offsets]} {
    puts "$check: $label: $group reaches no register"
    incr failures
    continue
  }
  dict for {clock list} $offsets {
    if {![dict exists $means $clock]} {
      puts "$check: $label: $group is on $clock, which clocks none of the top's registers"
      incr failures
      continue
    }
    set mean [dict get $means $clock]
    set bar [dict get $bars $clock]
    set sorted [lsort -real -index 0 $list]
    set low [expr {[lindex $sorted 0 0] - $mean}]
    set high [expr {[lindex $sorted end 0] - $mean}]
    set worst [lindex $sorted [expr {abs($low) > abs($high) ? 0 : "end"}] 1]
    set over 0
    foreach entry $list {
      if {abs([lindex $entry 0] - $mean) > $bar} {
        incr over
      }
    }
    set verdict [expr {$over ? "FAIL" : "pass"}]
    set line [format "%s %s: %d registers from %+.3f to %+.3f ns of the mean, %d over %.3f ns: %s" \
      $group $clock [llength $list] $low $high $over $bar $verdict]
    if {$::clock_tree_built} {
      append line ", farthest $worst"
    }
    puts "$check: $label: $line"
    puts $channel $line
    if {$over} {
      incr failures
    }
  }
}
close $channel

if {$failures} {
  puts "$check: $label: FAIL, $failures groups"
  exit 1
}
puts "$check: $label: pass, report in $report"
