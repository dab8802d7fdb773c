include = "signoff/vortex_pat.limits.toml"
design = "designs/vortex_pat.json"

[vars]
build = "build/vortex_pat"
channel = "build/pat_channel"

[files]
synth = "$build/1_synth.v"
odb = "$build/vortex_pat.odb"
gds = "$build/vortex_pat.gds"

# Modes
[[mode]]
name = "func"
sdc = ["flow/constraints/vortex_pat.sdc"]
vars = { TIMING_MODE = "func" }

[[mode]]
name = "scan_shift"
sdc = ["flow/constraints/vortex_pat.sdc"]
vars = { TIMING_MODE = "scan_shift" }

[[mode]]
name = "scan_capture"
sdc = ["flow/constraints/vortex_pat.sdc"]
vars = { TIMING_MODE = "scan_capture" }

[[mode]]
name = "mbist"
sdc = ["flow/constraints/vortex_pat.sdc"]
vars = { TIMING_MODE = "mbist" }

# Port budgets beyond the specification's
# Scan pins keep 40% of their clock's period outside shift too, where only the falling-edge TAP flops read scan_in.
[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["func", "scan_capture", "mbist"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# In the test modes the tester drives the resets in step with their clocks, and core_rst_n must reach the channels
# within their 30% input budget
[[timing.port]]
name = ["core_rst_n", "presetn", "trst_n"]
modes = ["scan_shift", "scan_capture"]
input_pct = [0.0, 10.0]

# Hardened channel
[[macro]]
name = "pat_channel"
lef = "$channel/views/pat_channel.lef"
gds = "$channel/pat_channel.gds"
lib = { slow = "$channel/views/pat_channel_slow.lib", typical = "$channel/views/pat_channel_typ.lib", fast = "$channel/views/pat_channel_fast.lib" }

# Memories
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# Scan
[[inserted]]
hold = { scan_en = 0, "u_ch0/scan_in" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at the floorplan and the chains stitched by placement, so scan_out is driven only in the layout, and the first channel's scan_in takes the top segment's last bit through a lockup latch"

# Lockup latches
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches hold each chain's last bit for half a shift cycle where it leaves a clock tree"

# Crossings
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "presetn", "trst_n"]
modes = ["func", "mbist"]
reason = "each reset pin is released through the two-flop synchronizer of its own domain, and core_rst_n also through one beside each channel, which the channel synchronizes again"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "presetn", "trst_n"]
modes = ["scan_shift", "scan_capture"]
reason = "test_mode bypasses the reset synchronizers, and the tester drives each reset pin in step with its clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_slave/req_q*"]
gated_by = ["test_mode"]
reason = "APB request, a level held until the core's acknowledge is seen"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_slave/ack_q*"]
gated_by = ["test_mode"]
reason = "acknowledge, a level held until the request falls"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_slave/core_ready*"]
gated_by = ["test_mode"]
reason = "the core's reset state, high from the first core edge after reset, into pclk for the bridge and into tck for the TAP status"

[[crossing]]
scheme = "qualified"
from = ["u_apb_slave/hold_write_q*", "u_apb_slave/hold_addr_q*", "u_apb_slave/hold_wdata_q*"]
reason = "request fields held from the request until its acknowledge, loaded by the core after the synchronized request"

[[crossing]]
scheme = "other"
from = ["u_apb_slave/hold_rdata_q*"]
modes = ["scan_shift", "scan_capture"]
reason = "test_mode holds prdata's load enable low, so the held read data never loads into prdata in the test modes"

[[crossing]]
scheme = "qualified"
from = ["u_apb_slave/hold_rdata_q*"]
reason = "read data held from the acknowledge until the next request, loaded into prdata after the synchronized acknowledge"

[[crossing]]
scheme = "synchroniser"
from = ["u_tap/run*"]
gated_by = ["test_mode"]
reason = "MBIST run bit from the TAP, a level that software holds for the whole run"

[[crossing]]
scheme = "synchroniser"
from = ["u_mbist/done*", "u_mbist/fail*"]
gated_by = ["test_mode"]
reason = "MBIST status into tck, bit by bit. Software reads it once done is 1, when every bit has long been stable. The running bit crosses the same way but is held by case analysis in func and mbist"

# Registers that synthesis merges
[[retimed]]
registers = ["u_packer.buf_ren*", "u_packer.buf_wen*", "u_packer.read_buffer_q*", "u_sample_input.ch_smp_*"]
reason = "synthesis merges registers that load the same value: the packer's buffer selects, and the sample input's four per-channel copies of each sample"
