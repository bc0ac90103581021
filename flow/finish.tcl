# Final database and views

source flow/common.tcl
set ::clock_tree_built 1
read_checkpoint $results/$::env(STAGE_INPUT).odb

# Write the layout, netlists and DEF
write_db $results/final.odb
write_def $results/final.def
write_verilog $results/final.v
write_verilog -include_pwr_gnd $results/final_pg.v
write_sdc $results/final.sdc
puts "finish: final.odb, final.def and netlists written for $design"
