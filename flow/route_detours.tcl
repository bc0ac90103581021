# Report the nets whose global route runs far beyond their pins' bounding
# box, and the overflowed gcells of the last global route's congestion
# report. Sourced by the route stage when it stops at global route for an
# experiment (ROUTE_STOP=global).

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set detours {}
set routed 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  set guides [$net getGuides]
  if {[llength $guides] == 0} {
    continue
  }
  incr routed
  set length 0
  foreach guide $guides {
    set box [$guide getBox]
    set length [expr {$length + max([$box dx], [$box dy])}]
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      lappend xs $x
      lappend ys $y
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [$box xMin]
    lappend ys [$box yMin]
  }
  if {[llength $xs] < 2} {
    continue
  }
  set hpwl [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set excess [expr {$length - 2 * $hpwl}]
  if {$excess > 500 * $dbu} {
    lappend detours [list [$net getName] [expr {$length / double($dbu)}] [expr {$hpwl / double($dbu)}]]
  }
}
set detours [lsort -real -decreasing -index 1 $detours]
puts [format "route: %d of %d routed nets run more than 500 um beyond twice their pins' span" \
  [llength $detours] $routed]
foreach detour [lrange $detours 0 19] {
  lassign $detour name length hpwl
  puts [format "route: detour %s, guides %.0f um, pins' span %.0f um" $name $length $hpwl]
}

set report $results/5_route_congestion_final.rpt
set overflowed 0
if {[file exists $report]} {
  set channel [open $report]
  set overflowed [regexp -all -line {^\s*bbox = } [read $channel]]
  close $channel
}
puts "route: $overflowed overflowed gcells in the last full global route"
