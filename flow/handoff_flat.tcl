# Hand-off flat netlist check

source flow/$::env(LEVEL).cfg.tcl
set netlist $::env(NETLIST)

# Link the top through the tiles' netlist, with no model for the tile.
# Fill, tap and decap cells have no timing view and link as black boxes.
read_liberty [lindex $libs($slow_corner) 0]
read_liberty $sram_lib
read_verilog $netlist
link_design $design

# Count what linked
set tiles [get_cells -filter "ref_name == $tile_master" *]
if {![llength $tiles]} {
  error "$netlist has no instance of $tile_master"
}
foreach tile $tiles {
  if {![get_property $tile is_hierarchical]} {
    error "[get_full_name $tile] is not linked to the tile's netlist"
  }
}
puts "handoff: $netlist links $design with [llength $tiles] tiles and [sta::network_leaf_instance_count] leaf instances"
