# Tile scan shift constraints

# Every port gets the top's 25 ns plus 2.5 ns for the longest route between
# the top's south edge and the tile's faces, and scan_out 1.0 ns more for
# the top's chain ends. scan_in may change 0.25 ns before the tile's mean
# clock arrival, as in the functional mode.

# Shift clock
create_clock -name clk -period 50 [get_ports clk]
set_clock_uncertainty -setup 0.375 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Hold scan_en high, so that every flip-flop shifts and every clock gate
# passes the clock through its test enable.
set_case_analysis 1 [get_ports scan_en]

# Variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Slew limit
set_max_transition 0.75 [current_design]

# Drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Every port
set_input_delay {*}$outside -max 27.5 [all_inputs -no_clocks]
set_input_delay {*}$outside -min 0.0 [all_inputs -no_clocks]
set_input_delay {*}$outside -min -0.25 [get_ports scan_in]
set_output_delay {*}$outside -max 28.5 [all_outputs]
set_output_delay {*}$outside -min 0.0 [all_outputs]
