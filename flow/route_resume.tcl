# Restart of the route stage from its detailed routing: read the database
# that flow/route.tcl keeps after the first detailed route
# (5_route_detailed.odb) and run the rest of that script, the antenna rounds,
# the filler and the checks, from the same source text. For a route stage
# stopped after its detailed routing; run by hand, outside the build and CI:
#
#   LEVEL=rsu_top_eco STAGE_ROLES=slow openroad -no_init -no_splash -exit flow/route_resume.tcl
#
# The detailed router and the antenna repair give the same result at the
# same thread count (pnr_threads of the level), so the database equals the
# one that the whole stage writes.
#
# Each antenna round's detailed routing is kept too (5_route_antenna_N.odb),
# and ROUTE_RESUME_ROUND=N starts from round N's database with round N + 1:
# on the late change's top one round's detailed routing took hours.

set stage_roles [expr {[info exists ::env(STAGE_ROLES)] ? $::env(STAGE_ROLES) : {slow fast}}]
source flow/common.tcl
set ::scan_enable_free 1
set ::clock_tree_built 1
set resume_round [expr {[info exists ::env(ROUTE_RESUME_ROUND)] ? $::env(ROUTE_RESUME_ROUND) : 0}]
read_checkpoint $results/[expr {$resume_round > 0 ? "5_route_antenna_$resume_round" : "5_route_detailed"}].odb
set start [clock seconds]

# Keep the database after each detailed routing of the antenna rounds
rename detailed_route detailed_route_of_round
proc detailed_route {args} {
  global results resume_round
  detailed_route_of_round {*}$args
  incr resume_round
  write_db $results/5_route_antenna_$resume_round.odb
  puts "route_resume: antenna round $resume_round routed, kept as 5_route_antenna_$resume_round.odb"
}

# The settings that flow/route.tcl makes before it routes
set_placement_padding -masters [lindex $tie_cell 0] -left 1 -right 1
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
if {[info exists route_steps]} {
  source $route_steps
}

# The rest of flow/route.tcl, after the line that keeps the detailed database
set channel [open flow/route.tcl]
set text [read $channel]
close $channel
set marker "write_db \$results/5_route_detailed.odb\n"
set at [string first $marker $text]
if {$at < 0} {
  error "route_resume: flow/route.tcl no longer keeps 5_route_detailed.odb"
}
set rest [string range $text [expr {$at + [string length $marker]}] end]
set first "for {set round 1} "
if {[string first $first $rest] < 0} {
  error "route_resume: flow/route.tcl's antenna rounds no longer start with '$first'"
}
eval [string map [list $first "for {set round [expr {$resume_round + 1}]} "] $rest]
