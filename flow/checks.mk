# Project checks on netlists and layouts

CHECKS := build/checks
CHECK_THREADS ?= 3
CHECK_OPENROAD := openroad -no_init -no_splash -threads $(CHECK_THREADS) -exit
CHECK_PYTHON ?= python3

# Take the level's most recently written database from global placement on, unless one
# is given, so that a later stage left over from an earlier run is not taken
stage_odbs = $(wildcard build/$(1)/[5-9]_*.odb build/$(1)/1[0-9]_*.odb)
latest_odb = $(if $(call stage_odbs,$(1)),$(shell ls -t $(call stage_odbs,$(1)) | head -n 1))
CHANNEL_ODB ?= $(call latest_odb,pat_channel)
TOP_ODB ?= $(call latest_odb,vortex_pat)
CHANNEL_MAP ?= build/pat_channel/scan_chains.txt
TOP_MAP ?= build/vortex_pat/scan_chains.txt

# Work folders of each level, moved by the self-test
CHANNEL_WORK ?= $(CHECKS)/pat_channel
TOP_WORK ?= $(CHECKS)/vortex_pat

# Cell and macro models
# Verilator takes the cells from Liberty. Icarus takes the kit's own models, in a copy
# under build/ whose flop and latch outputs have 0.1 ns of delay, because with none a
# flop behind a clock buffer or gate takes its data a delta too late.
CHECK_CELLS := $(CHECKS)/cells/sg13g2_cells.v
CHECK_KIT_CELLS := $(CHECKS)/cells/sg13g2_stdcell_delayed.v
KIT_CELL_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
CHECK_MACRO_MODELS := $(foreach m,$(KIT_MACROS),$(KIT_SRAM)/verilog/$(m).v) \
  $(KIT_SRAM)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
CHECK_MODELS := $(CHECK_CELLS) scripts/check_cell_models.v $(CHECK_MACRO_MODELS)
CHECK_FOUR_STATE_MODELS := $(KIT_CELL_MODELS)/sg13g2_udp.v $(CHECK_KIT_CELLS) $(CHECK_MACRO_MODELS)

# Outputs that carry data and may be unknown after reset
CHANNEL_DATA_OUTPUTS := obs_data reg_rdata
TOP_DATA_OUTPUTS := m_axis_tdata prdata

.PHONY: checks check-cells check-netlist-channel check-netlist-top
.PHONY: check-scan check-scan-channel check-scan-top check-xprop check-xprop-channel check-xprop-top
.PHONY: check-layout check-layout-channel check-layout-top check-flat-timing check-mbist
.PHONY: check-tm2 check-tm2-grid check-clock-slew
.PHONY: check-selftest

checks: check-scan check-xprop check-layout check-flat-timing check-mbist check-tm2 check-clock-slew

check-cells:
	@mkdir -p $(CHECKS)/cells
	yosys -q -p "read_liberty -ignore_miss_func $(KIT_TYP_LIB); write_verilog -noattr $(CHECK_CELLS).tmp"
	@mv $(CHECK_CELLS).tmp $(CHECK_CELLS)
	sed -e 's/^\(\s*\)buf (\(Q\|Q_N\), /\1buf #(0.1) (\2, /' $(KIT_CELL_MODELS)/sg13g2_stdcell.v > $(CHECK_KIT_CELLS).tmp
	@test $$(grep -c 'buf #(0.1) (Q' $(CHECK_KIT_CELLS).tmp) -gt 10 || { echo "checks: FAIL: no flop output found in the kit models"; exit 1; }
	@mv $(CHECK_KIT_CELLS).tmp $(CHECK_KIT_CELLS)

# Write each level's netlist and chain trace from its database
check-netlist-channel:
	@test -n "$(CHANNEL_ODB)" || { echo "checks: FAIL: no database of pat_channel under build/pat_channel"; exit 1; }
	ODB=$(CHANNEL_ODB) NETLIST=$(CHANNEL_WORK)/netlist.v $(CHECK_OPENROAD) scripts/check_write_netlist.tcl
	ODB=$(CHANNEL_ODB) TRACE=$(CHANNEL_WORK)/trace.txt $(CHECK_OPENROAD) scripts/check_scan_trace.tcl

check-netlist-top:
	@test -n "$(TOP_ODB)" || { echo "checks: FAIL: no database of vortex_pat under build/vortex_pat"; exit 1; }
	ODB=$(TOP_ODB) NETLIST=$(TOP_WORK)/netlist.v $(CHECK_OPENROAD) scripts/check_write_netlist.tcl
	ODB=$(TOP_ODB) TRACE=$(TOP_WORK)/trace.txt $(CHECK_OPENROAD) scripts/check_scan_trace.tcl

# Scan shift through every chain, the channel alone and the whole die
check-scan: check-scan-channel check-scan-top

check-scan-channel: check-cells check-netlist-channel
	$(CHECK_PYTHON) scripts/check_scan.py --design designs/pat_channel.json \
	  --trace $(CHANNEL_WORK)/trace.txt --flow-map $(CHANNEL_MAP) \
	  --netlist $(CHANNEL_WORK)/netlist.v --models $(CHECK_MODELS) \
	  --out $(CHANNEL_WORK)/scan --threads $(CHECK_THREADS)

check-scan-top: check-cells check-netlist-channel check-netlist-top
	$(CHECK_PYTHON) scripts/check_scan.py --design designs/vortex_pat.json \
	  --trace $(TOP_WORK)/trace.txt --block-trace $(CHANNEL_WORK)/trace.txt \
	  --flow-map $(TOP_MAP) $(CHANNEL_MAP) \
	  --netlist $(TOP_WORK)/netlist.v $(CHANNEL_WORK)/netlist.v --models $(CHECK_MODELS) \
	  --out $(TOP_WORK)/scan --threads $(CHECK_THREADS)

# Four-state reset, capture and unload
check-xprop: check-xprop-channel check-xprop-top

check-xprop-channel: check-cells check-netlist-channel
	$(CHECK_PYTHON) scripts/check_xprop.py --design designs/pat_channel.json \
	  --trace $(CHANNEL_WORK)/trace.txt \
	  --netlist $(CHANNEL_WORK)/netlist.v --models $(CHECK_FOUR_STATE_MODELS) \
	  --data-outputs $(CHANNEL_DATA_OUTPUTS) --out $(CHANNEL_WORK)/xprop

check-xprop-top: check-cells check-netlist-channel check-netlist-top
	$(CHECK_PYTHON) scripts/check_xprop.py --design designs/vortex_pat.json \
	  --trace $(TOP_WORK)/trace.txt --block-trace $(CHANNEL_WORK)/trace.txt \
	  --netlist $(TOP_WORK)/netlist.v $(CHANNEL_WORK)/netlist.v --models $(CHECK_FOUR_STATE_MODELS) \
	  --data-outputs $(TOP_DATA_OUTPUTS) --out $(TOP_WORK)/xprop

# Layout figures of each level's database
check-layout: check-layout-channel check-layout-top

check-layout-channel:
	@test -n "$(CHANNEL_ODB)" || { echo "checks: FAIL: no database of pat_channel under build/pat_channel"; exit 1; }
	openroad -python -no_init -no_splash -exit scripts/check_layout.py --odb $(CHANNEL_ODB) --level partition

check-layout-top:
	@test -n "$(TOP_ODB)" || { echo "checks: FAIL: no database of vortex_pat under build/vortex_pat"; exit 1; }
	openroad -python -no_init -no_splash -exit scripts/check_layout.py --odb $(TOP_ODB) --level top

# Flat timing of both levels in every mode at both corners
# Parasitics are each level's SPEF beside its database, and the clocks are propagated
# once both databases are past the clock tree.
stage_number = $(firstword $(subst _, ,$(notdir $(1))))
CHANNEL_SPEF_SLOW ?= $(firstword $(wildcard $(dir $(CHANNEL_ODB))*slow*.spef))
CHANNEL_SPEF_FAST ?= $(firstword $(wildcard $(dir $(CHANNEL_ODB))*fast*.spef))
TOP_SPEF_SLOW ?= $(firstword $(wildcard $(dir $(TOP_ODB))*slow*.spef))
TOP_SPEF_FAST ?= $(firstword $(wildcard $(dir $(TOP_ODB))*fast*.spef))
CHECK_SLOW_LIBS := $(KIT_SLOW_LIB) $(foreach m,$(KIT_MACROS),$(call macro_lib,$(m),_slow_1p08V_125C.lib))
CHECK_FAST_LIBS := $(KIT_FAST_LIB) $(foreach m,$(KIT_MACROS),$(call macro_lib,$(m),_fast_1p32V_m55C.lib))
CHECK_TREE_BUILT = $(if $(filter 5 6,$(call stage_number,$(CHANNEL_ODB)) $(call stage_number,$(TOP_ODB))),,--clock-tree-built)

check-flat-timing: check-netlist-channel check-netlist-top
	$(CHECK_PYTHON) scripts/check_flat_timing.py --netlist $(TOP_WORK)/netlist.v $(CHANNEL_WORK)/netlist.v \
	  --sdc flow/constraints/vortex_pat.sdc --slow-libs $(CHECK_SLOW_LIBS) --fast-libs $(CHECK_FAST_LIBS) \
	  --top-spef-slow "$(TOP_SPEF_SLOW)" --top-spef-fast "$(TOP_SPEF_FAST)" \
	  --block-spef-slow "$(CHANNEL_SPEF_SLOW)" --block-spef-fast "$(CHANNEL_SPEF_FAST)" \
	  $(CHECK_TREE_BUILT) --out $(TOP_WORK)/flat_timing --threads $(CHECK_THREADS)

# Run the bench's March C- on all 14 macros with both netlists
check-mbist: check-cells check-netlist-channel check-netlist-top
	$(CHECK_PYTHON) scripts/check_mbist.py --design designs/vortex_pat.json \
	  --netlist $(TOP_WORK)/netlist.v $(CHANNEL_WORK)/netlist.v --models $(CHECK_MODELS) \
	  --guard scripts/check_macro_guard.sv --tie-low scan_out --out $(TOP_WORK)/mbist --threads $(CHECK_THREADS)

# TopMetal2 spacing on each level's GDS, and clock-tree slew where the constraints limit it
latest_file = $(if $(wildcard $(1)),$(shell ls -t $(wildcard $(1)) | head -n 1))
CHANNEL_GDS ?= $(call latest_file,build/pat_channel/*.gds)
TOP_GDS ?= $(call latest_file,build/vortex_pat/*.gds)

check-tm2:
	@test -n "$(CHANNEL_GDS)" || { echo "checks: FAIL: no GDS of pat_channel under build/pat_channel"; exit 1; }
	$(PYTHON_EXE) scripts/check_tm2.py --layout $(CHANNEL_GDS) --top pat_channel --report $(CHANNEL_WORK)/tm2.lyrdb
	@test -n "$(TOP_GDS)" || { echo "checks: FAIL: no GDS of vortex_pat under build/vortex_pat"; exit 1; }
	$(PYTHON_EXE) scripts/check_tm2.py --layout $(TOP_GDS) --top vortex_pat --report $(TOP_WORK)/tm2.lyrdb

# Measure the top's grid on a DEF of its latest database, before any GDS exists
check-tm2-grid:
	@test -n "$(TOP_ODB)" || { echo "checks: FAIL: no database of vortex_pat under build/vortex_pat"; exit 1; }
	ODB=$(TOP_ODB) DEF=$(TOP_WORK)/grid.def $(CHECK_OPENROAD) scripts/check_write_def.tcl
	$(PYTHON_EXE) scripts/check_tm2.py --layout $(TOP_WORK)/grid.def --top vortex_pat --tech $(KIT_LYT) \
	  --map $(KIT_PLATFORM)/sg13g2.map --lef $(KIT_TECH_LEF) $(KIT_CELL_LEF) --report $(TOP_WORK)/tm2_grid.lyrdb

CHECK_TYP_LIBS := $(KIT_TYP_LIB) $(foreach m,$(KIT_MACROS),$(call macro_lib,$(m),_typ_1p20V_25C.lib))
CHANNEL_VIEWS := build/pat_channel/pat_channel

check-clock-slew:
	@test -n "$(CHANNEL_ODB)" || { echo "checks: FAIL: no database of pat_channel under build/pat_channel"; exit 1; }
	$(CHECK_PYTHON) scripts/check_clock_slew.py --odb $(CHANNEL_ODB) --sdc flow/constraints/pat_channel.sdc \
	  --slow-libs $(CHECK_SLOW_LIBS) --fast-libs $(CHECK_FAST_LIBS) --typ-libs $(CHECK_TYP_LIBS) \
	  --spef-slow "$(CHANNEL_SPEF_SLOW)" --spef-fast "$(CHANNEL_SPEF_FAST)" --rc-tcl $(KIT_RC_TCL) \
	  --out $(CHANNEL_WORK)/clock_slew --threads $(CHECK_THREADS)
	@test -n "$(TOP_ODB)" || { echo "checks: FAIL: no database of vortex_pat under build/vortex_pat"; exit 1; }
	$(CHECK_PYTHON) scripts/check_clock_slew.py --odb $(TOP_ODB) --sdc flow/constraints/vortex_pat.sdc \
	  --slow-libs $(CHECK_SLOW_LIBS) $(CHANNEL_VIEWS)_slow.lib --fast-libs $(CHECK_FAST_LIBS) $(CHANNEL_VIEWS)_fast.lib \
	  --typ-libs $(CHECK_TYP_LIBS) $(CHANNEL_VIEWS)_typ.lib \
	  --spef-slow "$(TOP_SPEF_SLOW)" --spef-fast "$(TOP_SPEF_FAST)" --rc-tcl $(KIT_RC_TCL) \
	  --out $(TOP_WORK)/clock_slew --threads $(CHECK_THREADS)

# Every check once on a bad input, which must fail it
KIT_MACRO_GUARD_MODELS := $(KIT_SRAM)/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
  $(KIT_SRAM)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

check-selftest: check-cells
	@test -n "$(CHANNEL_ODB)" -a -n "$(TOP_ODB)" || { echo "checks: FAIL: the self-test needs a database of each level"; exit 1; }
	CHANNEL_ODB=$(CHANNEL_ODB) TOP_ODB=$(TOP_ODB) CHECK_THREADS=$(CHECK_THREADS) \
	  CHECK_SLOW_LIBS="$(CHECK_SLOW_LIBS)" CHECK_FAST_LIBS="$(CHECK_FAST_LIBS)" CHECK_TYP_LIBS="$(CHECK_TYP_LIBS)" \
	  KIT_MACRO_GUARD_MODELS="$(KIT_MACRO_GUARD_MODELS)" KIT_RC_TCL=$(KIT_RC_TCL) PYTHON_EXE=$(PYTHON_EXE) \
	  bash scripts/check_selftest.sh
