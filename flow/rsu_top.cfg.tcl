# Top settings

set design rsu_top
set design_json design.json
set results build/rsu_top
set threads [expr {[info exists ::env(NUM_THREADS)] ? $::env(NUM_THREADS) : 4}]

# Kit
set kit build/kit
set tech_lef $kit/sky130_fd_sc_hd.tlef
set cell_lef $kit/sky130_fd_sc_hd_merged.lef
set tracks_tcl $kit/make_tracks.tcl
set layer_rc_tcl $kit/setRC.tcl
set site unithd
set tap_cell sky130_fd_sc_hd__tapvpwrvgnd_1
set tie_cell {sky130_fd_sc_hd__conb_1 HI LO}
set fill_cells {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8}
set dont_use {
  sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_*
  sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__edf*
}

# Corners
set corners {ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95}
set slow_corner ss_100C_1v60
set typical_corner tt_025C_1v80
set fast_corner ff_n40C_1v95
set rcx_folder $::env(PDK_ROOT)/sky130A/libs.tech/openlane
array set rcx_rules [list \
  ss_100C_1v60 $rcx_folder/rules.openrcx.sky130A.max.calibre \
  tt_025C_1v80 $rcx_folder/rules.openrcx.sky130A.nom.calibre \
  ff_n40C_1v95 $rcx_folder/rules.openrcx.sky130A.min.calibre]
foreach corner $corners {
  set libs($corner) [list $kit/sky130_fd_sc_hd__$corner.lib]
}

# Cut resistances in ohms, as sign-off extracts with them. The technology LEF
# gives none, and the layer settings for estimates leave them near zero.
set via_resistances {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38}

# Macros
# The SRAM has a typical view only, so that view serves every corner under
# the SDC's 10% derate. The tile's views are written per corner by its own flow.
set sram sky130_sram_2kbyte_1rw1r_32x512_8
set sram_lib $kit/$sram.lib
set tile_views build/rsu_tile
set macro_lefs [list $kit/$sram.lef $tile_views/rsu_tile.lef]
foreach corner $corners {
  set macro_libs($corner) [list $sram_lib $tile_views/rsu_tile_$corner.lib]
}
set synth_blackboxes [list rsu_tile $sram]
set tile_netlist build/rsu_tile/synth.v

# Constraints
set sdc_func constraints/rsu_top_func.sdc
set sdc_shift constraints/rsu_top_shift.sdc
set flow_sdc $sdc_func

# Synthesis
set abc_delay_ps 12500
set clock_gate_cell {sky130_fd_sc_hd__sdlclkp_1 GATE CLK GCLK SCE}
set clock_gate_min_registers 8
set duplicated_state rsu_token_state
set duplicated_state_bits 18

# Floorplan
set floorplan_layout flow/floorplan_top.tcl
set pnr_threads 6
set die_width 3900
set core_margin_rows 2
set port_buffer_cell sky130_fd_sc_hd__buf_2
set tile_master rsu_tile
set tile_grid 0.92
set elastic_buffer_pattern *elastic*
set packet_buffer_index {pkt_buffer\D*(\d)}
set north_strip_rows 8
set channel 85
set south_strip 150
set west_rows 30
set sram_gap 55.2
set gcell_size 6.9
set sram_top_offset {0.8 1.5}
set merge_column_cells {u_ring_merge/* u_checker/*}
set pin_layers {met2 met4}
set south_pin_pitch 2.76
set side_pin_layers {met3}
set side_pin_pitch 2.04
set tap_distance 14
set macro_halo 2

# Scan
set scan_chains {16 17 18 19}
set scan_max_length 1000
set scan_end_at_output 1
set scan_band 10
set scan_enable_buffer sky130_fd_sc_hd__buf_6
set scan_enable_fanout 12

# Power grid
set rail_width 0.48
set strap_width 1.6
set strap_pitch 13.6
set top_strap_width 4.8
set top_strap_pitch 27.2

# The feed pitch is a multiple of 20 nm, so that every feed edge lies on
# the 5 nm manufacturing grid; 3,900 um / 16 left them off it.
set feed_pitch 243.76
set feed_width 10

# Placement
set slew_margin 30
set cap_margin 20
set place_density 0.55
set place_fences flow/place_top.tcl
set register_block_cells {u_regs/* u_clock_ctrl/*}
set register_block_density 0.5

# One tie cell beside each constant input. A single tie drove the tiles'
# tile_id pins across the whole channel (2.4 ns of slew at ss).
set tie_separation 2

# Keep a room free beside the token state in the merge column for the late
# change's logic. The room is filled only with filler cells. The change
# adds 234 cells (about 2,300 um2); a room of 60 x 60 um had no routing
# left for them, and its ECO runs stalled at 3,200 to 4,800 router
# violations (r27 record), so the room is 100 x 100 um.
set eco_room_cells {u_ring_merge/u_state_a/* u_ring_merge/u_state_b/*}
set eco_room_size {100 100}
set eco_room_offset {0 100}

# Clock tree
set cts_root_buffer sky130_fd_sc_hd__clkbuf_16
set cts_buffers {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
# Registers sit sparsely along the strip, and the H-tree's leaf nets ran up
# to 1.4 mm at global route. Clusters of at most 80 um keep them short.
# Trunk nets of the tree ran up to 2.5 mm around the SRAMs, and at global
# route two of them read 0.44 and 0.56 ns at ff where the tree had been
# balanced on much less (r12). Buffers every 250 um bound that error.
set cts_options {-delay_buffer_derate 0 -sink_clustering_enable -sink_clustering_size 10
  -sink_clustering_max_diameter 80 -distance_between_buffers 250}
set clock_tree_steps flow/cts_top.tcl
set clock_input_buffer sky130_fd_sc_hd__clkbuf_16
set clock_gate_drive_cell sky130_fd_sc_hd__sdlclkp_4
set tile_clock_buffer sky130_fd_sc_hd__clkbuf_16
set sram_clock_buffer sky130_fd_sc_hd__clkbuf_8
set clock_cluster_buffer sky130_fd_sc_hd__clkbuf_8
set clock_split_span 300
set clock_cluster_span 150
# The router lays most clock wire on met1 and met2, whatever the clock
# layer range asks. On the routed top (r11) clock nets averaged 0.77 ohm
# and 0.15 fF per um at ss against 0.16 ohm for met3, so the tree's
# estimate uses the measured figures.
set clock_wire_rc {7.5e-4 1.6e-4}
set tile_branch_step 500

set clock_delay_buffer sky130_fd_sc_hd__clkbuf_4
set clock_delay_step 0.2
set clock_balance_threshold 0.1
set gate_balance_buffer sky130_fd_sc_hd__clkbuf_1
set gate_balance_threshold 0.08
set gate_balance_passes 0
set setup_margin 0.1
# Hold is repaired again on the extracted routed database, so the tree
# stage keeps a small margin. A margin of 0.3 ns put two delay cells
# (2.5 ns at ss_100C_1v60) on backbone inputs and missed their setup.
set hold_margin 0.1

# Global routing
# With 0.2 on every layer, met1 carries about half of the routed top's
# wire. Cutting met1 and met2 to 45% and 60% of their capacity left 5,107
# gcells of global-route overflow, so the top keeps 0.2.
set route_adjustments {met1 0.2 met2 0.2 met3 0.2 met4 0.2 met5 0.2}
set route_steps flow/route_top.tcl

# Repair slew on the global routes before the antennas, too. When
# repair_timing then finds nothing to repair, the estimator still tracks
# edits, and after the antenna repair the next repair_design stopped with
# EST-0104 (inconsistent parasitics state).
set route_slew_repair 1
set antenna_diode {sky130_fd_sc_hd__diode_2}
set antenna_rounds 5

# Routing
# Hold is repaired on the global routes at the fast corner alone, in a
# session of its own. On the routed top (r11) extraction read hold up to
# 0.07 ns worse than the global-route estimate.
set route_hold_repair 0
set route_hold_session 1

# Balance the tree again on the global routes at ss. On r13 the tiles'
# pins arrived 0.9 ns before and the registers 0.6 ns after the times that
# the tree had been balanced to on placement estimates.
set route_clock_balance 1
set route_hold_margin 0.1
set legalize_diodes 1
set min_routing_layer met1
set max_routing_layer met5
set min_clock_layer met3
set supply_pin_layer met5

# Repair on the routed database
# Its timing agrees with sign-off's to the picosecond, so the margins only
# cover the wires of rerouted nets.
set routed_slew_margin 10
set routed_cap_margin 10
set routed_setup_margin 0.03
set routed_hold_margin 0.03
set hold_delay_cell sky130_fd_sc_hd__dlygate4sd1_1
set eco_filler_reach {10 25 60}
