# Project checks on netlists and layouts

CHECKS := build/checks
CHECK_THREADS ?= 3
CHECK_OPENROAD := openroad -no_init -no_splash -threads $(CHECK_THREADS) -exit
CHECK_PYTHON ?= python3
CHECK_RUN := bash scripts/check_run.sh

# Each level's final database, with the SPEF, stream and chain map that belong to it. A given
# database (CHANNEL_ODB, TOP_ODB) replaces it, and without a final one the checks take the level's
# latest stage database and say that it is not final. CHECK_REQUIRE_FINAL=1 allows only final ones.
CHANNEL_BUILD ?= build/pat_channel
TOP_BUILD ?= build/vortex_pat
CHANNEL_ODB ?=
TOP_ODB ?=
CHECK_REQUIRE_FINAL ?=

# Work folders of each level, moved by the self-test
CHANNEL_WORK ?= $(CHECKS)/pat_channel
TOP_WORK ?= $(CHECKS)/vortex_pat

# Read one entry of a level's input list inside a recipe
check_input = $$(sed -n 's/^$(2) //p' $(1)/inputs.txt)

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

# Liberty of each corner
CHECK_SLOW_LIBS := $(KIT_SLOW_LIB) $(foreach m,$(KIT_MACROS),$(call macro_lib,$(m),_slow_1p08V_125C.lib))
CHECK_FAST_LIBS := $(KIT_FAST_LIB) $(foreach m,$(KIT_MACROS),$(call macro_lib,$(m),_fast_1p32V_m55C.lib))
CHECK_TYP_LIBS := $(KIT_TYP_LIB) $(foreach m,$(KIT_MACROS),$(call macro_lib,$(m),_typ_1p20V_25C.lib))

# The channel's timing views for the top's own sessions: those of its final database once written
channel_lib = $(firstword $(wildcard $(CHANNEL_BUILD)/views/pat_channel_$(1).lib) $(CHANNEL_BUILD)/pat_channel_$(1).lib)

.PHONY: checks check-cells check-inputs-channel check-inputs-top check-netlist-channel check-netlist-top
.PHONY: check-scan check-scan-channel check-scan-top check-xprop check-xprop-channel check-xprop-top
.PHONY: check-layout check-layout-channel check-layout-top check-flat-timing check-mbist check-power
.PHONY: check-tm2 check-tm2-channel check-tm2-top check-tm2-grid check-clock-slew check-clock-slew-channel
.PHONY: check-clock-slew-top check-selftest check-antenna check-antenna-channel check-antenna-top

checks: check-scan check-xprop check-layout check-flat-timing check-mbist check-power check-tm2 check-clock-slew \
  check-antenna

check-cells:
	@mkdir -p $(CHECKS)/cells
	yosys -q -p "read_liberty -ignore_miss_func $(KIT_TYP_LIB); write_verilog -noattr $(CHECK_CELLS).tmp"
	@mv $(CHECK_CELLS).tmp $(CHECK_CELLS)
	sed -e 's/^\(\s*\)buf (\(Q\|Q_N\), /\1buf #(0.1) (\2, /' $(KIT_CELL_MODELS)/sg13g2_stdcell.v > $(CHECK_KIT_CELLS).tmp
	@test $$(grep -c 'buf #(0.1) (Q' $(CHECK_KIT_CELLS).tmp) -gt 10 || { echo "checks: FAIL: no flop output found in the kit models"; exit 1; }
	@mv $(CHECK_KIT_CELLS).tmp $(CHECK_KIT_CELLS)

# Choose each level's database and the files that belong to it
check-inputs-channel:
	$(CHECK_PYTHON) scripts/check_inputs.py --level pat_channel --build $(CHANNEL_BUILD) --odb "$(CHANNEL_ODB)" \
	  $(if $(CHECK_REQUIRE_FINAL),--require-final) --out $(CHANNEL_WORK)/inputs.txt

check-inputs-top:
	$(CHECK_PYTHON) scripts/check_inputs.py --level vortex_pat --build $(TOP_BUILD) --odb "$(TOP_ODB)" \
	  $(if $(CHECK_REQUIRE_FINAL),--require-final) --out $(TOP_WORK)/inputs.txt

# Write each level's netlists and chain trace from its database
check-netlist-channel: check-inputs-channel
	ODB=$(call check_input,$(CHANNEL_WORK),odb) NETLIST=$(CHANNEL_WORK)/netlist.v \
	  TIMING_NETLIST=$(CHANNEL_WORK)/netlist_timing.v $(CHECK_OPENROAD) scripts/check_write_netlist.tcl
	ODB=$(call check_input,$(CHANNEL_WORK),odb) TRACE=$(CHANNEL_WORK)/trace.txt $(CHECK_OPENROAD) scripts/check_scan_trace.tcl

check-netlist-top: check-inputs-top
	ODB=$(call check_input,$(TOP_WORK),odb) NETLIST=$(TOP_WORK)/netlist.v \
	  TIMING_NETLIST=$(TOP_WORK)/netlist_timing.v $(CHECK_OPENROAD) scripts/check_write_netlist.tcl
	ODB=$(call check_input,$(TOP_WORK),odb) TRACE=$(TOP_WORK)/trace.txt $(CHECK_OPENROAD) scripts/check_scan_trace.tcl

# Scan shift through every chain and chain balance, the channel alone and the whole die
check-scan: check-scan-channel check-scan-top

check-scan-channel: check-cells check-netlist-channel
	$(CHECK_RUN) scan $(CHANNEL_WORK) $(CHANNEL_WORK)/inputs.txt -- \
	  $(CHECK_PYTHON) scripts/check_scan.py --design designs/pat_channel.json \
	  --trace $(CHANNEL_WORK)/trace.txt --flow-map "$(call check_input,$(CHANNEL_WORK),map)" \
	  --netlist $(CHANNEL_WORK)/netlist.v --models $(CHECK_MODELS) \
	  --out $(CHANNEL_WORK)/scan --threads $(CHECK_THREADS)

check-scan-top: check-cells check-netlist-channel check-netlist-top
	$(CHECK_RUN) scan $(TOP_WORK) $(TOP_WORK)/inputs.txt $(CHANNEL_WORK)/inputs.txt -- \
	  $(CHECK_PYTHON) scripts/check_scan.py --design designs/vortex_pat.json \
	  --trace $(TOP_WORK)/trace.txt --block-trace $(CHANNEL_WORK)/trace.txt \
	  --flow-map "$(call check_input,$(TOP_WORK),map)" --block-flow-map "$(call check_input,$(CHANNEL_WORK),map)" \
	  --netlist $(TOP_WORK)/netlist.v $(CHANNEL_WORK)/netlist.v --models $(CHECK_MODELS) \
	  --out $(TOP_WORK)/scan --threads $(CHECK_THREADS)

# Four-state reset, capture and unload
check-xprop: check-xprop-channel check-xprop-top

check-xprop-channel: check-cells check-netlist-channel
	$(CHECK_RUN) xprop $(CHANNEL_WORK) $(CHANNEL_WORK)/inputs.txt -- \
	  $(CHECK_PYTHON) scripts/check_xprop.py --design designs/pat_channel.json \
	  --trace $(CHANNEL_WORK)/trace.txt \
	  --netlist $(CHANNEL_WORK)/netlist.v --models $(CHECK_FOUR_STATE_MODELS) \
	  --data-outputs $(CHANNEL_DATA_OUTPUTS) --out $(CHANNEL_WORK)/xprop

check-xprop-top: check-cells check-netlist-channel check-netlist-top
	$(CHECK_RUN) xprop $(TOP_WORK) $(TOP_WORK)/inputs.txt $(CHANNEL_WORK)/inputs.txt -- \
	  $(CHECK_PYTHON) scripts/check_xprop.py --design designs/vortex_pat.json \
	  --trace $(TOP_WORK)/trace.txt --block-trace $(CHANNEL_WORK)/trace.txt \
	  --netlist $(TOP_WORK)/netlist.v $(CHANNEL_WORK)/netlist.v --models $(CHECK_FOUR_STATE_MODELS) \
	  --data-outputs $(TOP_DATA_OUTPUTS) --out $(TOP_WORK)/xprop

# Utilization, channels between partitions, scan wiring and hold buffers of each level's layout
check-layout: check-layout-channel check-layout-top

check-layout-channel: check-inputs-channel
	$(CHECK_RUN) layout $(CHANNEL_WORK) $(CHANNEL_WORK)/inputs.txt -- \
	  openroad -python -no_init -no_splash -exit scripts/check_layout.py \
	  --odb $(call check_input,$(CHANNEL_WORK),odb) --level partition

check-layout-top: check-inputs-top
	$(CHECK_RUN) layout $(TOP_WORK) $(TOP_WORK)/inputs.txt -- \
	  openroad -python -no_init -no_splash -exit scripts/check_layout.py \
	  --odb $(call check_input,$(TOP_WORK),odb) --level top

# Flat timing of both levels in every mode at both corners
# Each level's netlist is written from the database that its SPEF was extracted from, and the
# clocks are propagated once both levels have a clock tree.
check-flat-timing: check-netlist-channel check-netlist-top
	$(CHECK_RUN) flat_timing $(TOP_WORK) $(TOP_WORK)/inputs.txt $(CHANNEL_WORK)/inputs.txt -- \
	  $(CHECK_PYTHON) scripts/check_flat_timing.py \
	  --netlist $(TOP_WORK)/netlist_timing.v $(CHANNEL_WORK)/netlist_timing.v \
	  --sdc flow/constraints/vortex_pat.sdc --slow-libs $(CHECK_SLOW_LIBS) --fast-libs $(CHECK_FAST_LIBS) \
	  --top-inputs $(TOP_WORK)/inputs.txt --block-inputs $(CHANNEL_WORK)/inputs.txt \
	  --out $(TOP_WORK)/flat_timing --threads $(CHECK_THREADS)

# Run the bench's March C- on all 14 macros with both netlists
check-mbist: check-cells check-netlist-channel check-netlist-top
	$(CHECK_RUN) mbist $(TOP_WORK) $(TOP_WORK)/inputs.txt $(CHANNEL_WORK)/inputs.txt -- \
	  $(CHECK_PYTHON) scripts/check_mbist.py --design designs/vortex_pat.json \
	  --netlist $(TOP_WORK)/netlist.v $(CHANNEL_WORK)/netlist.v --models $(CHECK_MODELS) \
	  --guard scripts/check_macro_guard.sv --tie-low scan_out --out $(TOP_WORK)/mbist --threads $(CHECK_THREADS)

# Power of the MBIST run against the workload run, with each run's activity on both netlists,
# at the typical corner
check-power: check-cells check-netlist-channel check-netlist-top
	$(CHECK_RUN) power $(TOP_WORK) $(TOP_WORK)/inputs.txt $(CHANNEL_WORK)/inputs.txt -- \
	  $(CHECK_PYTHON) scripts/check_power.py --design designs/vortex_pat.json \
	  --netlist $(TOP_WORK)/netlist.v $(CHANNEL_WORK)/netlist.v \
	  --timing-netlist $(TOP_WORK)/netlist_timing.v $(CHANNEL_WORK)/netlist_timing.v \
	  --inputs $(TOP_WORK)/inputs.txt $(CHANNEL_WORK)/inputs.txt \
	  --models $(CHECK_MODELS) --libs $(CHECK_TYP_LIBS) --sdc flow/constraints/vortex_pat.sdc \
	  --top-spef "$(call check_input,$(TOP_WORK),spef_typ)" --block-spef "$(call check_input,$(CHANNEL_WORK),spef_typ)" \
	  $$(test "$(call check_input,$(TOP_WORK),tree)$(call check_input,$(CHANNEL_WORK),tree)" = 11 && echo --clock-tree-built) \
	  --out $(TOP_WORK)/power --threads $(CHECK_THREADS)

# TopMetal2 spacing on each level's stream
check-tm2: check-tm2-channel check-tm2-top

check-tm2-channel: check-inputs-channel
	$(CHECK_RUN) tm2 $(CHANNEL_WORK) $(CHANNEL_WORK)/inputs.txt -- \
	  $(PYTHON_EXE) scripts/check_tm2.py --layout "$(call check_input,$(CHANNEL_WORK),gds)" --top pat_channel \
	  --report $(CHANNEL_WORK)/tm2.lyrdb

check-tm2-top: check-inputs-top
	$(CHECK_RUN) tm2 $(TOP_WORK) $(TOP_WORK)/inputs.txt -- \
	  $(PYTHON_EXE) scripts/check_tm2.py --layout "$(call check_input,$(TOP_WORK),gds)" --top vortex_pat \
	  --report $(TOP_WORK)/tm2.lyrdb

# Antenna ratios on each level's stream, with the macros' own wires and gates, by a run-time copy of
# the kit's deck that counts a diode or driver only from the layer that joins it
ANTENNA_THREADS ?= $(CHECK_THREADS)

check-antenna: check-antenna-channel check-antenna-top

check-antenna-channel: check-inputs-channel
	$(CHECK_RUN) antenna $(CHANNEL_WORK) $(CHANNEL_WORK)/inputs.txt -- \
	  $(PYTHON_EXE) scripts/check_antenna.py --layout "$(call check_input,$(CHANNEL_WORK),gds)" --top pat_channel \
	  --work $(CHANNEL_WORK)/antenna --threads $(ANTENNA_THREADS)

check-antenna-top: check-inputs-top
	$(CHECK_RUN) antenna $(TOP_WORK) $(TOP_WORK)/inputs.txt -- \
	  $(PYTHON_EXE) scripts/check_antenna.py --layout "$(call check_input,$(TOP_WORK),gds)" --top vortex_pat \
	  --work $(TOP_WORK)/antenna --threads $(ANTENNA_THREADS)

# Measure the top's grid on a DEF of its database, before any stream exists
check-tm2-grid: check-inputs-top
	ODB=$(call check_input,$(TOP_WORK),odb) DEF=$(TOP_WORK)/grid.def $(CHECK_OPENROAD) scripts/check_write_def.tcl
	$(CHECK_RUN) tm2_grid $(TOP_WORK) $(TOP_WORK)/inputs.txt -- \
	  $(PYTHON_EXE) scripts/check_tm2.py --layout $(TOP_WORK)/grid.def --top vortex_pat --tech $(KIT_LYT) \
	  --map $(KIT_PLATFORM)/sg13g2.map --lef $(KIT_TECH_LEF) $(KIT_CELL_LEF) --report $(TOP_WORK)/tm2_grid.lyrdb

# Clock-tree slew of each level in every mode and corner, where the constraints limit it
check-clock-slew: check-clock-slew-channel check-clock-slew-top

check-clock-slew-channel: check-inputs-channel
	$(CHECK_RUN) clock_slew $(CHANNEL_WORK) $(CHANNEL_WORK)/inputs.txt -- \
	  $(CHECK_PYTHON) scripts/check_clock_slew.py --odb $(call check_input,$(CHANNEL_WORK),odb) \
	  --sdc flow/constraints/pat_channel.sdc \
	  --slow-libs $(CHECK_SLOW_LIBS) --fast-libs $(CHECK_FAST_LIBS) --typ-libs $(CHECK_TYP_LIBS) \
	  --spef-slow "$(call check_input,$(CHANNEL_WORK),spef_slow)" \
	  --spef-fast "$(call check_input,$(CHANNEL_WORK),spef_fast)" \
	  --spef-typ "$(call check_input,$(CHANNEL_WORK),spef_typ)" \
	  --state $(call check_input,$(CHANNEL_WORK),state) --rc-tcl $(KIT_RC_TCL) \
	  --out $(CHANNEL_WORK)/clock_slew --threads $(CHECK_THREADS)

check-clock-slew-top: check-inputs-top
	$(CHECK_RUN) clock_slew $(TOP_WORK) $(TOP_WORK)/inputs.txt -- \
	  $(CHECK_PYTHON) scripts/check_clock_slew.py --odb $(call check_input,$(TOP_WORK),odb) \
	  --sdc flow/constraints/vortex_pat.sdc \
	  --slow-libs $(CHECK_SLOW_LIBS) $(call channel_lib,slow) --fast-libs $(CHECK_FAST_LIBS) $(call channel_lib,fast) \
	  --typ-libs $(CHECK_TYP_LIBS) $(call channel_lib,typ) \
	  --spef-slow "$(call check_input,$(TOP_WORK),spef_slow)" \
	  --spef-fast "$(call check_input,$(TOP_WORK),spef_fast)" \
	  --spef-typ "$(call check_input,$(TOP_WORK),spef_typ)" \
	  --state $(call check_input,$(TOP_WORK),state) --rc-tcl $(KIT_RC_TCL) \
	  --out $(TOP_WORK)/clock_slew --threads $(CHECK_THREADS)

# Every check once on a bad input, which must fail it
KIT_MACRO_GUARD_MODELS := $(KIT_SRAM)/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
  $(KIT_SRAM)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

check-selftest: check-cells check-netlist-channel check-netlist-top
	CHANNEL_ODB=$(call check_input,$(CHANNEL_WORK),odb) TOP_ODB=$(call check_input,$(TOP_WORK),odb) \
	  CHANNEL_INPUTS=$(CHANNEL_WORK)/inputs.txt TOP_WORK=$(TOP_WORK) CHECK_THREADS=$(CHECK_THREADS) \
	  CHECK_SLOW_LIBS="$(CHECK_SLOW_LIBS)" CHECK_FAST_LIBS="$(CHECK_FAST_LIBS)" CHECK_TYP_LIBS="$(CHECK_TYP_LIBS)" \
	  CHECK_MODELS="$(CHECK_MODELS)" KIT_MACRO_GUARD_MODELS="$(KIT_MACRO_GUARD_MODELS)" KIT_RC_TCL=$(KIT_RC_TCL) \
	  PYTHON_EXE=$(PYTHON_EXE) bash scripts/check_selftest.sh
