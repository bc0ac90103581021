# Hand-off abstract

source flow/$::env(LEVEL).cfg.tcl
set_thread_count $::env(THREADS)
set view $::env(VIEW)
set lef $::env(OUT)/$view.lef
read_db build/$view/final.odb
write_abstract_lef -bloat_occupied_layers $lef

# Read each cell pin's gate and diffusion area from the cell LEF
set channel [open $cell_lef]
foreach line [split [read $channel] \n] {
  if {[regexp {^MACRO (\S+)} $line -> macro]} {
    continue
  }
  if {[regexp {^\s+PIN (\S+)} $line -> pin]} {
    continue
  }
  if {[regexp {ANTENNA(GATE|DIFF)AREA\s+([\d.]+)} $line -> kind area]} {
    dict set antenna $macro/$pin $kind $area
  }
}
close $channel

# Sum the areas behind each signal port. write_abstract_lef leaves them out,
# and the chip's antenna repair would then miss these nets.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set kind [expr {[$bterm getIoType] eq "INPUT" ? "GATE" : "DIFF"}]
  set total 0.0
  foreach iterm [$net getITerms] {
    set key [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
    if {[dict exists $antenna $key $kind]} {
      set total [expr {$total + [dict get $antenna $key $kind]}]
    }
  }
  if {$total > 0} {
    set pin_area([$bterm getName]) [list $kind $total]
  }
}

# Add them under each pin's direction
set channel [open $lef]
set lines [split [read $channel] \n]
close $channel
set channel [open $lef w]
set annotated 0
foreach line $lines {
  puts $channel $line
  if {[regexp {^\s+PIN (\S+)} $line -> pin]} {
    continue
  }
  if {[regexp {^\s+DIRECTION } $line] && [info exists pin_area($pin)]} {
    lassign $pin_area($pin) kind area
    puts $channel [format "    ANTENNA%sAREA %.4f ;" $kind $area]
    incr annotated
  }
}
close $channel
puts "handoff: $view abstract written, $annotated of [llength [$block getBTerms]] pins with antenna areas"
