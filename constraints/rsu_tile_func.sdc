# Tile functional constraints

# The tile's port budgets are what the top leaves each tile pin, with about
# 0.3 ns to spare over the top's measured figures. A dc_* port gets the
# top's 5.0 ns plus 1.5 ns for the top's port buffer, the drop to the tile's
# north face and the offset between the two levels' mean clock arrivals.
# Ports that face the top's own logic get 6.25 ns, half the cycle, and
# stat_rdata 7.25 ns, because the top's read mux of the four tiles sits
# beside the register block. An input that a register of the top drives
# may change 0.25 ns before the tile's mean clock arrival, the spread that
# the top's tree keeps between its registers and the tiles' registers.
# The dc_* inputs pass only the top's port buffers and keep 0 ns. scan_in and scan_out carry no
# data in this mode, but the top passes its own 6.25 ns budget to them. The
# strap tile_id is tied at the top and is timed like the others, so it
# needs no exception.

# Core clock
create_clock -name clk -period 12.5 [get_ports clk]
set_clock_uncertainty -setup 0.375 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Hold scan_en low, because in this mode every flip-flop and clock gate
# takes functional data. The flow may leave it free to repair shift paths too.
if {![info exists ::scan_enable_free] || !$::scan_enable_free} {
  set_case_analysis 0 [get_ports scan_en]
}

# Variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Slew limit
set_max_transition 0.75 [current_design]

# Drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 [all_inputs -no_clocks]
set_load 0.020 [all_outputs]

# Drive the clock port too, except while block views are written, because
# write_timing_model would add the driver's delay to every arc.
if {![info exists ::writing_views] || !$::writing_views} {
  set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 [get_ports clk]
}

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Double columns
set_input_delay {*}$outside -max 6.5 [get_ports {dc_valid dc_addr}]
set_input_delay {*}$outside -min 0.0 [get_ports {dc_valid dc_addr}]
set_output_delay {*}$outside -max 6.5 [get_ports dc_ready]
set_output_delay {*}$outside -min 0.0 [get_ports dc_ready]

# Packet port
set_output_delay {*}$outside -max 6.25 [get_ports {pkt_data pkt_valid pkt_header}]
set_output_delay {*}$outside -min 0.0 [get_ports {pkt_data pkt_valid pkt_header}]
set_input_delay {*}$outside -max 6.25 [get_ports pkt_ready]
set_input_delay {*}$outside -min -0.25 [get_ports pkt_ready]

# Configuration and status
set_input_delay {*}$outside -max 6.25 [get_ports cfg_*]
set_input_delay {*}$outside -min -0.25 [get_ports cfg_*]
set_output_delay {*}$outside -max 7.25 [get_ports stat_rdata]
set_output_delay {*}$outside -min 0.0 [get_ports stat_rdata]

# Reset, bunch crossing and strap
set_input_delay {*}$outside -max 6.25 [get_ports {rst_n bc tile_id}]
set_input_delay {*}$outside -min -0.25 [get_ports {rst_n bc tile_id}]

# Scan ports
set_input_delay {*}$outside -max 7.9 [get_ports {scan_en scan_in}]
set_input_delay {*}$outside -min -0.25 [get_ports {scan_en scan_in}]
set_output_delay {*}$outside -max 9.6 [get_ports scan_out]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out]
