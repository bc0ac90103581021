# Netlist listing

source flow/$::env(LEVEL).cfg.tcl

# Link the netlist as the floorplan stage does, so that names match the
# database's
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_verilog $::env(NETLIST)
link_design $design
set block [ord::get_db_block]

# Write each instance with its master and signal pins, then each port
set channel [open $::env(LISTING) w]
set count 0
foreach inst [$block getInsts] {
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend pins [[$iterm getMTerm] getName] [$net getName]
    }
  }
  puts $channel [list inst [$inst getName] [[$inst getMaster] getName] $pins]
  incr count
}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL"} {
    puts $channel [list port [$bterm getName] [$net getName]]
  }
}
close $channel
puts "eco: $count instances of $::env(NETLIST) listed in $::env(LISTING)"
