include = "signoff/rsu_tile.limits.toml"
design = "designs/rsu_tile.json"

[files]
synth = "build/rsu_tile/synth.v"
odb = "build/rsu_tile/final.odb"
gds = "build/rsu_tile/final.gds"

# The tile's bench runs in the top, which holds the packet and elastic buffers
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[mode]]
name = "func"
sdc = ["constraints/rsu_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rsu_tile_shift.sdc"]

# Port budgets, the tile's functional and shift SDC's
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 6.25]
output_ns = [0.0, 6.25]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

[[timing.port]]
name = "dc_*"
modes = ["func"]
input_ns = [0.0, 6.5]
output_ns = [0.0, 6.5]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

[[timing.port]]
name = ["pkt_ready", "cfg_*", "bc*", "rst_n", "tile_id*"]
modes = ["func"]
input_ns = [-0.25, 6.25]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

[[timing.port]]
name = "stat_rdata*"
modes = ["func"]
output_ns = [0.0, 7.25]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [-0.25, 7.9]
output_ns = [0.0, 9.6]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 27.5]
output_ns = [0.0, 28.5]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [-0.25, 27.5]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched into the placed tile, and scan_en reaches only the clock gates' test enables before that"
