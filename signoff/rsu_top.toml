include = "signoff/rsu_top.limits.toml"
design = "design.json"

[files]
synth = "build/rsu_top/synth.v"
odb = "build/rsu_top/final.odb"
gds = "build/rsu_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rsu_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rsu_top_shift.sdc"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "rsu_tile"
lef = "build/rsu_tile/rsu_tile.lef"
gds = "build/rsu_tile/final.gds"
lib = { slow = "build/rsu_tile/rsu_tile_ss_100C_1v60.lib", typical = "build/rsu_tile/rsu_tile_tt_025C_1v80.lib", fast = "build/rsu_tile/rsu_tile_ff_n40C_1v95.lib" }

[[timing.macro_pin]]
name = ["*/u_macro/addr0", "*/u_macro/addr1", "*/u_macro/wmask0"]
reason = "the SRAM's typical-only view limits these inputs to 0.04 ns, its table's last index, which no driver meets; the SDC's limit holds them instead"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the slave answers only OKAY (2'b00) or SLVERR (2'b10), so bit 0 of each response is always 0 (Interface, register port)"

[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]"]
reason = "registers are 32-bit words and address bits [1:0] are ignored (Interface, register port)"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched into the placed design, and scan_en reaches only the clock gates' test enables before that"

# Supply entries of this unit along its south edge, as the floorplan stage
# places them (build/rsu_top/supply_feeds.txt). The stitched joins at the
# west and east edges carry no current between identical units, so they are
# not fed here.
[power]
sources.VDD = [
  ["met5", 60.94, 5.00],
  ["met5", 304.70, 5.00],
  ["met5", 548.46, 5.00],
  ["met5", 792.22, 5.00],
  ["met5", 1035.98, 5.00],
  ["met5", 1279.74, 5.00],
  ["met5", 1523.50, 5.00],
  ["met5", 1767.26, 5.00],
  ["met5", 2011.02, 5.00],
  ["met5", 2254.78, 5.00],
  ["met5", 2498.54, 5.00],
  ["met5", 2742.30, 5.00],
  ["met5", 2986.06, 5.00],
  ["met5", 3229.82, 5.00],
  ["met5", 3473.58, 5.00],
  ["met5", 3717.34, 5.00],
]
sources.VSS = [
  ["met5", 182.82, 5.00],
  ["met5", 426.58, 5.00],
  ["met5", 670.34, 5.00],
  ["met5", 914.10, 5.00],
  ["met5", 1157.86, 5.00],
  ["met5", 1401.62, 5.00],
  ["met5", 1645.38, 5.00],
  ["met5", 1889.14, 5.00],
  ["met5", 2132.90, 5.00],
  ["met5", 2376.66, 5.00],
  ["met5", 2620.42, 5.00],
  ["met5", 2864.18, 5.00],
  ["met5", 3107.94, 5.00],
  ["met5", 3351.70, 5.00],
  ["met5", 3595.46, 5.00],
  ["met5", 3839.22, 5.00],
]

# Stuck nets on the checker's enable path, each planted in a copy of the
# RTL. With checking on, or when the checker test turns it off, each gives
# noncodes or the wrong alternation, so the checker test must fail.
[[fault]]
name = "true_rail_select_stuck_0"
build = 'sed -i "s/check_t ? node/0 ? node/" rtl/rsu_trc_checker.sv'
fails = "bench:run/test=checker"

[[fault]]
name = "true_rail_select_stuck_1"
build = 'sed -i "s/check_t ? node/1 ? node/" rtl/rsu_trc_checker.sv'
fails = "bench:run/test=checker"

[[fault]]
name = "false_rail_select_stuck_0"
build = 'sed -i "s/check_f ? phase/0 ? phase/" rtl/rsu_trc_checker.sv'
fails = "bench:run/test=checker"

[[fault]]
name = "false_rail_select_stuck_1"
build = 'sed -i "s/check_f ? phase/1 ? phase/" rtl/rsu_trc_checker.sv'
fails = "bench:run/test=checker"

[[fault]]
name = "enable_leaf_0_stuck_0"
build = 'sed -i "s/enable_leaf\[0\] = .*;/enable_leaf[0] = 0;/" rtl/rsu_trc_checker.sv'
fails = "bench:run/test=checker"

[[fault]]
name = "enable_leaf_1_stuck_1"
build = 'sed -i "s/enable_leaf\[1\] = .*;/enable_leaf[1] = 1;/" rtl/rsu_trc_checker.sv'
fails = "bench:run/test=checker"
