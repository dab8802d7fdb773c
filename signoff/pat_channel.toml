include = "signoff/pat_channel.limits.toml"
design = "designs/pat_channel.json"

[vars]
build = "build/pat_channel"

[files]
synth = "$build/1_synth.v"
odb = "$build/pat_channel.odb"
gds = "$build/pat_channel.gds"

# Directed bench of the channel alone
[[extra_bench]]
top = "pat_channel_tb"
files = ["tb/model/pat_signal_pkg.sv", "tb/model/pat_channel_model_pkg.sv", "tb/channel/pat_channel_bench_pkg.sv",
         "tb/channel/pat_record_port.sv", "tb/channel/pat_channel_tb.sv"]
inc = ["tb/channel"]
plusargs = ["+test=record_replace", "+test=spacing_underrun", "+test=ring_dry", "+test=filter_reset", "+test=dry_write",
            "+test=epoch0_rate"]

# Modes
[[mode]]
name = "func"
sdc = ["flow/constraints/pat_channel.sdc"]
vars = { TIMING_MODE = "func" }

[[mode]]
name = "scan_shift"
sdc = ["flow/constraints/pat_channel.sdc"]
vars = { TIMING_MODE = "scan_shift" }

[[mode]]
name = "scan_capture"
sdc = ["flow/constraints/pat_channel.sdc"]
vars = { TIMING_MODE = "scan_capture" }

[[mode]]
name = "mbist"
sdc = ["flow/constraints/pat_channel.sdc"]
vars = { TIMING_MODE = "mbist" }

# Port budgets at the channel boundary
# Every port is registered on both sides, and the top is given 30% of the period for its flop, wire and skew.
[[timing.port]]
name = "*"
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]
driver = "sg13g2_buf_4"
load_ff = 20.0

# The previous segment's lockup latch launches scan_in on the falling edge
[[timing.port]]
name = ["scan_in"]
modes = ["scan_shift"]
input_pct = [0.0, 75.0]

# scan_en and test_mode come from the die's pins, which take 40% of the shift period
[[timing.port]]
name = ["scan_en", "test_mode"]
modes = ["scan_shift"]
input_pct = [0.0, 50.0]

# Memories
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at the floorplan and the chains stitched by placement, so scan_out is driven only in the layout"

# Crossings
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func", "mbist"]
reason = "the channel's own reset synchronizer releases core_rst_n in the core clock domain"

[[crossing]]
scheme = "other"
from = ["core_rst_n"]
modes = ["scan_shift", "scan_capture"]
reason = "test_mode bypasses the reset synchronizer, and the tester drives core_rst_n in step with the clock"

# Lockup latches
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "each chain segment ends in a lockup latch that holds its last bit for half a shift cycle"
