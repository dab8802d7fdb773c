# pat_channel flow settings

export MACROS := RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
export BLOCK_LEFS :=
export BLOCK_SLOW_LIBS :=
export BLOCK_FAST_LIBS :=
export BLOCK_TYP_LIBS :=

# synth
export SYNTH_TOP := pat_channel
export SYNTH_BLACKBOXES :=
export SYNTH_BLACKBOX_PARAMETERS :=
export SYNTH_ABC_SCRIPT := flow/scripts/abc.script
export SYNTH_ABC_PERIOD_PS := 7142
export SYNTH_ABC_DRIVER := sg13g2_buf_4
export SYNTH_ABC_LOAD_FF := 6.0

# The back end repeats exactly at a fixed thread count
BACKEND_THREADS ?= 8

# floorplan
# The core is sized from the scan netlist's cell area. Placement repair, the clock
# tree and hold buffers added 21.7 to 22.6% in the routed runs, so 22% is allowed for
# them, and 300 um2 for the eight lockup latches and their ties. The outline is frozen
# at the core that this derivation gave on the frozen RTL (441,614 um2 of scan cells).
export FLOORPLAN_UTILIZATION := 0.56
export FLOORPLAN_ASPECT := 1.5
export FLOORPLAN_GROWTH := 0.22
export FLOORPLAN_EXTRA_UM2 := 300
export FLOORPLAN_CORE_SIZE := 946.56 1421.28
export FLOORPLAN_MARGIN := 3.84 3.78

# macros
# The outer column's pins face the gap, where its read registers sit, and its
# signals cross the phase model on Metal5.
export MACROS_COLUMN_GAP := 60.0
# The global router's tiles are 7.2 um (15 Metal2 tracks) from the origin. A pin
# edge 6 um into a tile leaves that tile mostly outside the macro.
export MACROS_ROUTE_TILE := 7.2
export MACROS_PIN_TILE_OFFSET := 6.0
# The phase model stands 25 rows above the south edge, so that 87% of the
# waveform buffer's pin edge, with the most wrapper cells, faces open logic and
# the delay model keeps 21% of its own. The gap takes only the wrapper cells of
# the pin edges that face it.
export MACROS_INNER_SOUTH_ROWS := 25
export MACROS_HALO := 6.0
export MACROS_POCKET_DENSITY := 0.30

# pins, groups listed from the south end
export PINS_LAYER := Metal3
export PINS_SIZE := 0.6 0.3
export PINS_PITCH := 1.68
export PINS_GROUP_GAP := 10.08
export PINS_SOUTH_OFFSET := 20.16
export PINS_GROUPS := smp_*,code_* core_clk,core_rst_n obs_* reg_* mbist_* scan_*,test_mode

# pdn
# Metal5 covers every fourth pair of the SRAMs' 2.81 um supply bars (11.24 um
# apart), to leave most of Metal5 over the phase model to signals.
export PDN_TM1_WIDTH := 2.2
export PDN_TM1_PITCH := 75.6
export PDN_TM1_OFFSET := 13.6
export PDN_M5_WIDTH := 2.81
export PDN_M5_PITCH := 44.96

# global placement
export GPL_DENSITY := 0.60
export GPL_PORT_BUFFER := sg13g2_buf_4
export GPL_ARGS := -routability_driven
export GPL_WRAPPER_STRIP := 40.0
export GPL_WRAPPER_FANOUT := 8
# Tie cells shared by up to eight nearby loads: one tie for every pin took 311 cells (2,258 um2)
# and the routed utilization to 56.55% in run 47
export GPL_TIE_FANOUT := 8

# scan stitching after global placement
export SCAN_STITCH_SCRIPT := flow/scripts/scan_stitch.tcl
export SCAN_CHAINS := 8
export SCAN_LOCKUP_CELL := sg13g2_dllrq_1
export SCAN_ENABLE_PORT := scan_en
export SCAN_IN_PORT := scan_in[%d]
export SCAN_OUT_PORT := scan_out[%d]
# The enable tree's buffers by level from the sinks up, each driving at most the Liberty's default fanout
export SCAN_ENABLE_FANOUT := 8
export SCAN_ENABLE_BUFFERS := sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8
# The stitcher's order helper and enable tree, inputs of the global placement stage
SCAN_HELPERS := scripts/scan_order.py scripts/scan_enable_clusters.py flow/scripts/pat_channel/scan_enable.tcl

# place
export PLACE_MAX_UTILIZATION := 70
export PLACE_REPAIR_TNS := 100
# Repair aims 0.4 ns above zero slack, about what the deepest logic paths (the
# Kalman engine's carry chain) lose to routed wires
export PLACE_SETUP_MARGIN := 0.4
export PLACE_MAX_WIRE_LENGTH := 400
export PLACE_BUDGET_UNITS := u_unwrap 5.7
# Chains ordered again on the legal placement: legalisation and repair moved the flops, and the
# order stitched at global placement cost 73.0 mm against 62.2 mm ordered again (run 47)
export PLACE_SCAN_REORDER := flow/scripts/pat_channel/scan_reorder.tcl
export PLACE_ROUTE_SKIP_FANOUT := 1000
export PLACE_ROUTE_ITERATIONS := 50

# routing layers, also read by the placement reports
export ROUTE_SIGNAL_LAYERS := Metal2-Metal5
export ROUTE_CLOCK_LAYERS := Metal2-Metal5
export ROUTE_ADJUSTMENTS := Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.05

# eco: the routed channel gets a scripted repair round in each sign-off mode on its extracted
# parasitics. A round in the flow mode also repaired the test_mode paths that every sign-off mode
# holds constant, and took the routed utilization to 56.51% (run 35).
ECO_STAGE := eco
export ECO_MODES := func scan_shift scan_capture mbist

# droute
# The global route leaves 38 units of overflow over the inner SRAM column, on gcells that the
# macro's detailed obstructions leave without capacity, and the detailed router finishes them
# with no violation (run 30). The setup limit lets through the test-control paths, which only the
# flow mode times, with test_mode and scan_en free: run 35's worst path at global route was
# test_mode into an SRAM's memory enable (-1.105 ns), which every sign-off mode holds constant.
export DRT_OVERFLOW_LIMIT := 40
export DRT_SETUP_LIMIT := -1.20
