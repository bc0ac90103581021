# Tile sign-off limits
kind = "block"
kit = "sky130hd"
cells = 28000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "met4"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 12.5
uncertainty_ns = [0.05, 0.375]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.375]

[[timing.clock]]
name = "*"
uncertainty_ns = [0.05, 0.375]

# Outline at RTL freeze: 50% utilization at the floorplan, 2% room
[[goal]]
figure = "die_area_um2"
max = 341000
