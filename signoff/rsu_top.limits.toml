# Top sign-off limits
kind = "block"
kit = "sky130hd"
cells = 22000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "met5"

[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 6.0

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 12.5
uncertainty_ns = [0.05, 0.375]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 25.0
uncertainty_ns = [0.05, 0.375]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.375]

[[timing.clock]]
name = "*"
uncertainty_ns = [0.05, 0.375]

[[timing.port]]
name = "bb_*"
modes = ["func"]
input_ns = [0.0, 8.1]
output_ns = [0.0, 8.1]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 50

[[timing.port]]
name = "dc_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 12.5]
output_ns = [0.0, 12.5]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 25.0]
output_ns = [0.0, 25.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

[[goal]]
figure = "bench_east_util_permille"
min = 1000

[[goal]]
figure = "bench_hits_lost"
max = 0

# Outline at RTL freeze: tiles at 50% utilization, 3,900 um wide, 2% room
[[goal]]
figure = "die_area_um2"
max = 4200000
