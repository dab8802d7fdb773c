# vortex_pat flow settings

export MACROS := RM_IHPSG13_1P_256x64_c2_bm_bist

# The routed channel's views and stream, built first
CHANNEL := build/pat_channel
export BLOCK_LEFS := $(CHANNEL)/views/pat_channel.lef
export BLOCK_SLOW_LIBS := $(CHANNEL)/views/pat_channel_slow.lib
export BLOCK_FAST_LIBS := $(CHANNEL)/views/pat_channel_fast.lib
export BLOCK_TYP_LIBS := $(CHANNEL)/views/pat_channel_typ.lib
BLOCK_GDS := $(CHANNEL)/pat_channel.gds
BLOCK_VIEWS := $(BLOCK_LEFS) $(BLOCK_GDS)

# Build the channel through its views, its corrected models and its stream in a clean environment.
# The models are corrected from the channel's sign-off timing, so the channel is signed off first
# (make signoff does so). Every setting that this
# make exports, and every variable of its command line, would otherwise reach the channel's make
# from the environment, where it changes the channel's values or drops out of its stage stamps and
# rebuilds the channel.
.PHONY: .channel
.channel:
$(CHANNEL)/views/%.lef $(CHANNEL)/%.gds: .channel
	@env -i PATH="$$PATH" HOME="$$HOME" PDK_ROOT="$(PDK_ROOT)" FLOW_HOME="$(FLOW_HOME)" \
	  PYTHON_EXE="$(PYTHON_EXE)" TMPDIR=/tmp \
	  $(MAKE) --no-print-directory $(if $(findstring n,$(firstword -$(MAKEFLAGS))),-n) LEVEL=pat_channel views models gds

# The back end repeats exactly at a fixed thread count
BACKEND_THREADS ?= 8

# synth
export SYNTH_TOP := vortex_pat
export SYNTH_BLACKBOXES := pat_channel
export SYNTH_BLACKBOX_PARAMETERS := LAGS
export SYNTH_ABC_SCRIPT := flow/scripts/abc.script
export SYNTH_ABC_PERIOD_PS := 7142
export SYNTH_ABC_DRIVER := sg13g2_buf_4
export SYNTH_ABC_LOAD_FF := 6.0

# floorplan
export FLOORPLAN_BLOCK := pat_channel
export FLOORPLAN_GROWTH := 0.18
export FLOORPLAN_SPINE_DENSITY := 0.50
export FLOORPLAN_SPINE_WIDTH :=
export FLOORPLAN_CHANNEL_GAP := 29.40
export FLOORPLAN_MARGIN := 30.24 30.24

# macros
export MACROS_HALO := 4.0
export MACROS_SRAM_GAP := 60.0
# The SRAMs stand this far beyond the reach of the east channels' ports, which would otherwise face
# the strips' backs across the halo
export MACROS_SRAM_CLEARANCE := 40.0
# No cell stands within this distance of the spine in either routing channel
export MACROS_MOUTH_LENGTH := 100.0

# pins
# East and west ports alternate between Metal3 and Metal5, so that the 67 stream ports fit the
# 29.4 um routing channel at two tracks a layer
export PINS_LAYER := Metal3 Metal5
export PINS_SOUTH_LAYER := Metal2
export PINS_SIZE := 0.3 0.6
export PINS_PITCH := 1.92
export PINS_AXIS_PITCH := 0.42
export PINS_GROUP_GAP := 9.6
export PINS_SOUTH_OFFSET := 20.16
export PINS_SOUTH_GROUPS := psel,penable,pwrite,paddr*,pwdata*,prdata*,pready,pslverr pclk,presetn tck,trst_n,tms,tdi,tdo core_clk,core_rst_n scan_*,test_mode

# pdn
export PDN_RING_WIDTH := 10.0
export PDN_RING_SPACING := 5.0
export PDN_RING_OFFSET := 4.0
export PDN_TM1_WIDTH := 10.0
export PDN_TM1_SPACING := 10.0
export PDN_TM1_PITCH := 40.0
export PDN_TM1_OFFSET := 10.0
export PDN_TM2_WIDTH := 4.8
export PDN_TM2_PITCH := 40.0
export PDN_TM2_OFFSET := 20.0
export PDN_M5_WIDTH := 2.81
export PDN_M5_PITCH := 22.48
export PDN_TAP_LENGTH := 20.0
# Each rail joins a spine strap through a stack of four via columns, about 1.6 um wide. A rail
# carries a few tens of uA, so the stack adds well under 0.1 mV.
export PDN_RAIL_VIA_COLUMNS := 4

# global placement
export GPL_DENSITY := 0.45
export GPL_PORT_BUFFER := sg13g2_buf_4
export GPL_ARGS := -routability_driven
export GPL_WRAPPER_STRIP := 40.0
export GPL_WRAPPER_FANOUT := 8

# scan stitching after global placement
export SCAN_STITCH_SCRIPT := flow/scripts/vortex_pat/scan_stitch.tcl
export SCAN_CHAINS := 8
export SCAN_PASS_HEIGHT := 30.0
export SCAN_LOCKUP_CELL := sg13g2_dllrq_1
export SCAN_ENABLE_PORT := scan_en
export SCAN_IN_PORT := scan_in[%d]
export SCAN_OUT_PORT := scan_out[%d]
export SCAN_DOMAIN_ORDER := tck:fall tck:rise pclk:rise core_clk:rise
export SCAN_FINAL_CLOCK := core_clk
export SCAN_FIRST_BLOCK := u_ch0
export SCAN_LAST_BLOCK := u_ch3
export SCAN_BLOCKS := u_ch0 u_ch1 u_ch2 u_ch3

# place
export PLACE_MAX_UTILIZATION := 99
export PLACE_REPAIR_TNS := 100
export PLACE_SETUP_MARGIN := 0.0
# Buffer long spine wires every 400 um, as the channel's budget of 0.35 ns for 300 um of wire assumes
export PLACE_MAX_WIRE_LENGTH := 400
export PLACE_BUDGET_UNITS :=
export PLACE_ROUTE_SKIP_FANOUT := 1000
export PLACE_ROUTE_ITERATIONS := 10

# cts
# The channels' registers are clocked with the top's within this much, their own tree's latency
# taken from their Liberty views
export CTS_CHANNEL_TOLERANCE := 0.15
export CTS_CHANNEL_DELAY_CELL := sg13g2_dlygate4sd3_1
# The repair's utilization counts the four channels and the SRAMs, about 91% of the core, while the
# spine's own rows are under half full
export CTS_MAX_UTILIZATION := 99

# groute
export GRT_MAX_UTILIZATION := 99
# The channels' abstracts carry no antenna figures, so the gates that a channel drives get diodes as
# well as its inputs. The diodes stand just past the 4 um halo.
export GRT_PIN_DIODE_CLEARANCE := 6.0
export GRT_DIODE_DRIVEN_MASTERS := pat_channel

# droute
# The code generators' phase accumulator, a 32-bit carry chain spread over 300 um of the spine,
# misses by up to 0.45 ns at global route (run 34); the ECO rounds repair it on the routed wires.
export DRT_SETUP_LIMIT := -0.50

# eco: the routed top gets one scripted repair round on its extracted parasitics
ECO_STAGE := eco
export ECO_MAX_UTILIZATION := 99
# The routed wires along the SRAMs' pin edges came out longer than the repair's estimate, and seven
# BIST data pins of the spine's buffer SRAM ended 2.5% over their 0.595 ns slew limit (run 33). A
# margin at global route put repeaters into the gap between the channels and overflowed it (run 34).
export ECO_SLEW_MARGIN := 20
# One round in each sign-off mode, since each holds other test controls and the crossings outside
# shift are bounded rather than timed
export ECO_MODES := func scan_shift scan_capture mbist
# The code generators' pending-sum adder, a 33-bit ripple chain from static registers, missed by
# 0.041 ns after every round's repair, which found no larger cell for its nand3 stages (run 40).
# Its register then takes its clock up to three buffers later, where the paths that it launches
# keep the room.
export ECO_SKEW_STEPS := 3
export ECO_SKEW_STEP_NS := 0.10
export ECO_SKEW_CELL := sg13g2_buf_2
# The core reset's spine from its south pin to the channels' reset pins: the first round moves the
# port's hold delay onto the branch of the registers beside the pin, and upsizes the spine's buffers
# below four times the unit drive. Flat timing of run 40 missed the recovery of u_ch2's registers in
# scan_capture by 0.185 ns behind a 0.61 ns delay cell at the pin and a unit buffer at the far end.
export ECO_SPINE_PORTS := core_rst_n
export ECO_SPINE_CELL := sg13g2_buf_8
export ECO_SPINE_MIN_STRENGTH := 4

# routing layers, also read by the placement reports
export ROUTE_SIGNAL_LAYERS := Metal2-TopMetal1
export ROUTE_CLOCK_LAYERS := Metal2-TopMetal1
# The spine's traffic runs north and south, so Metal2 keeps more of its tracks than in the channel,
# and Metal3 more for the 67 stream nets and their repeaters in the east routing channel. The
# TopMetal1 power straps already block their own tracks.
export ROUTE_ADJUSTMENTS := Metal2 0.40 Metal3 0.30 Metal4 0.15 Metal5 0.15 TopMetal1 0.15
