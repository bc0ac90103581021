# Tile port budgets against the top

# Read the worst delay outside each port group from a hand-off session's log
proc read_budgets {file source mode} {
  set budgets [dict create]
  set channel [open $file]
  set lines 0
  while {[gets $channel line] >= 0} {
    if {![string match "handoff: $source $mode ports, *" $line]} {
      continue
    }
    if {![regexp {ports, (\S+) (input|output) max (-?[\d.]+) min (-?[\d.]+) ns$} $line -> group direction max min]} {
      close $channel
      error "unparsed line in $file: $line"
    }
    dict set budgets $group [list $direction $max $min]
    incr lines
  }
  close $channel
  if {$lines == 0} {
    error "no port figures of '$source' in $mode mode in $file"
  }
  return $budgets
}

set mode $::env(MODE)
set tile [read_budgets $::env(TILE_LOG) "own constraints" $mode]
set top [read_budgets $::env(TOP_LOG) $::env(TOP_VIEW) $mode]
puts "tile_budgets: $::env(TOP_VIEW) against the tile's constraints, $mode mode (ns from the tile's clk pin)"

# Compare each group that the top times with the tile's own figures. The
# top may use no later maximum and no earlier minimum than the tile assumed.
set failures 0
foreach group [lsort [dict keys $top]] {
  lassign [dict get $top $group] direction top_max top_min
  if {![dict exists $tile $group]} {
    puts "tile_budgets: $group $direction: the top times it, the tile has no budget: FAIL"
    incr failures
    continue
  }
  lassign [dict get $tile $group] tile_direction tile_max tile_min
  set margin_max [expr {$tile_max - $top_max}]
  set margin_min [expr {$top_min - $tile_min}]
  set verdict [expr {$margin_max < 0 || $margin_min < 0 ? "FAIL" : "pass"}]
  if {$verdict eq "FAIL"} {
    incr failures
  }
  puts [format "tile_budgets: %-12s %-6s top %7.3f / %7.3f  tile %7.3f / %7.3f  margin %+.3f / %+.3f: %s" \
    $group $direction $top_max $top_min $tile_max $tile_min $margin_max $margin_min $verdict]
}
foreach group [lsort [dict keys $tile]] {
  if {![dict exists $top $group]} {
    puts "tile_budgets: $group: no timed path at the top in $mode mode"
  }
}

if {$failures} {
  puts "tile_budgets: $mode: FAIL, $failures port groups outside the tile's budgets"
  exit 1
}
puts "tile_budgets: $mode: pass"
