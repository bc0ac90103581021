# Extraction of one corner

source flow/$::env(LEVEL).cfg.tcl
set_thread_count $threads
set corner $::env(CORNER)
read_db $::env(ODB)

# Set the cut resistances
set tech [ord::get_db_tech]
foreach {layer ohms} $via_resistances {
  [$tech findLayer $layer] setResistance $ohms
}

# Extract with the corner's rules. Extraction rewrites the database's wires
# and drops the router's patches, so this session never writes the database.
set start [clock seconds]
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $rcx_rules($corner)
write_spef $::env(SPEF)
puts "extract: $corner written to $::env(SPEF) after [expr {[clock seconds] - $start}] s"
