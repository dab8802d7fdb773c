# Vortex-PAT top level: the specification's limits
kind = "block"
kit = "ihp-sg13g2"
cells = 22000

[limits]
ir_drop_pct = 0.8

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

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

[[timing.clock]]
name = "pclk"
modes = ["func", "scan_capture", "mbist"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = "tck"
modes = ["func", "scan_capture", "mbist"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

# Scan pins are strobed only while shifting
[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["scan_shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["tms", "tdi", "tdo"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["smp_*"]
input_ns = [0.0, 2.9]
output_ns = [0.0, 2.9]

[[timing.port]]
name = ["m_axis_*"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 3.2]

[[timing.port]]
name = ["psel", "penable", "pwrite", "paddr", "pwdata", "prdata", "pready", "pslverr"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0

[[goal]]
figure = "bench_samples_per_cycle"
min = 1.0
