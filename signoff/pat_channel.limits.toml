# Vortex-PAT channel partition: the specification's limits
kind = "block"
kit = "ihp-sg13g2"
cells = 34000

[limits]
ir_drop_pct = 0.8

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = "*"
modes = ["scan_shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.clock]]
name = "core_clk"
modes = ["func", "scan_capture", "mbist"]
period_ns = 7.1428
uncertainty_ns = [0.05, 0.2143]

# Outline frozen at RTL freeze: 954.24 x 1,428.84 um, 56% utilization
[[goal]]
figure = "die_area_um2"
max = 1363457
