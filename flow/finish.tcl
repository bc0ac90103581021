# Final database and views

source flow/common.tcl
set ::clock_tree_built 1
read_checkpoint $results/$::env(STAGE_INPUT).odb

# Rename each net that shares its name with an instance. A Verilog module
# keeps nets and instances in one name space, so the netlist would not
# read back: the top's tile clock branch names each buffer's output after
# the buffer (r17).
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] eq "NULL"} {
    continue
  }
  set new ${name}_net
  while {[$block findNet $new] ne "NULL" || [$block findInst $new] ne "NULL"} {
    append new _
  }
  $net rename $new
  incr renamed
}
puts "finish: $renamed nets renamed apart from instances"

# Write the layout, netlists and DEF
write_db $results/final.odb
write_def $results/final.def
write_verilog $results/final.v
write_verilog -include_pwr_gnd $results/final_pg.v
write_sdc $results/final.sdc
puts "finish: final.odb, final.def and netlists written for $design"
