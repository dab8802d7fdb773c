# Stages after placement: clock tree, routing, finishing, stream-out, views and ECO

BACKEND_THREADS ?= 4
BACKEND_OPENROAD := env THREADS=$(BACKEND_THREADS) openroad -no_init -no_splash -threads $(BACKEND_THREADS) -exit
# A level's own repair procedures, where it has them, are an input of every stage after placement
BACKEND_TCL := flow/scripts/load.tcl flow/scripts/backend.tcl $(wildcard flow/scripts/$(LEVEL)/repair.tcl) \
  $(FLOW_SDC) $(KIT_VIEWS)

# cts
export CTS_CLOCK_PORT ?= core_clk
export CTS_PORT_BUFFER ?= sg13g2_buf_16
export CTS_BUFFERS ?= sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
export CTS_CLUSTER_SIZE ?= 8
export CTS_CLUSTER_DIAMETER ?= 60
export CTS_BUF_DISTANCE ?= 100
export CTS_MAX_FANOUT ?= 8
# Keep the tree on default rules, since the global router gave up wider clock rules one net at
# a time, each after a full round of congestion iterations
export CTS_NDR ?= none
export CTS_SRAM_ROOT_BUFFER ?= sg13g2_buf_8
export CTS_SRAM_ROOT_OFFSET ?= 20.0
export CTS_SRAM_DELAY_CELL ?= sg13g2_buf_2
export CTS_SRAM_ADVANCE ?= 0.86 0.35
# Margins over the minimum, slow and fast, for the routed clock wires, which came out 0.23 and
# 0.11 ns slower on the farthest macro than the placement estimate
export CTS_SRAM_MARGIN ?= 0.25 0.12
export CTS_SRAM_TOLERANCE ?= 0.15
export CTS_SRAM_MAX_STEPS ?= 40
export CTS_SETUP_MARGIN ?= 0.05
export CTS_HOLD_MARGIN ?= 0.05
export CTS_REPAIR_TNS ?= 100
export CTS_MAX_UTILIZATION ?= 70

.PHONY: cts

# Build the SRAM branch in a second session, because a second tree build in one session fails (CTS-0065)
cts: place
	@$(STAGE) $(LEVEL)/cts $(BUILD)/7_cts.odb "$(call settings,CTS)" \
	  $(BUILD)/6_place.odb $(call script,cts) $(call script,cts_sram) $(BACKEND_TCL) -- \
	  sh -c '$(BACKEND_OPENROAD) -log $(BUILD)/7_cts_tree.log $(call script,cts) && \
	    $(BACKEND_OPENROAD) -log $(BUILD)/7_cts.log $(call script,cts_sram)'

# groute
export GRT_CONGESTION_ITERATIONS ?= 50
export GRT_MAX_UTILIZATION ?= 70
export GRT_SETUP_MARGIN ?= 0.05
export GRT_HOLD_MARGIN ?= 0.03
export GRT_REPAIR_TNS ?= 100
export GRT_DIODE_CELL ?= sg13g2_antennanp
export GRT_ANTENNA_ITERATIONS ?= 5
export GRT_ANTENNA_MARGIN ?= 20
# Diodes beside macro pins: their distance outside the macro's edge, the reach within which pins of one
# macro on one net share a diode, and the partitions whose driven gates also get one
export GRT_PIN_DIODE_CLEARANCE ?= 8.0
export GRT_PIN_DIODE_REACH ?= 30.0
# The Liberty's default fanout limit, within which the diodes must leave a net, and the tie cells, whose
# nets need no diode
export GRT_PIN_DIODE_MAX_LOADS ?= 8
export GRT_PIN_DIODE_TIE_CELLS ?= sg13g2_tiehi sg13g2_tielo
export GRT_DIODE_DRIVEN_MASTERS ?=
# Slew margin of the routed repair, in percent of each pin's limit
export GRT_SLEW_MARGIN ?= 0

.PHONY: groute

groute: cts
	@$(STAGE) $(LEVEL)/groute $(BUILD)/8_groute.odb "$(call settings,GRT ROUTE)" \
	  $(BUILD)/7_cts.odb $(call script,groute) $(call wrapped,groute) flow/scripts/pin_diodes.tcl $(wildcard flow/scripts/$(LEVEL)/scan_flip.tcl) flow/scripts/route_layers.tcl $(BACKEND_TCL) -- \
	  $(BACKEND_OPENROAD) -log $(BUILD)/8_groute.log $(call script,groute)

# droute, started only on a global route within these limits
export DRT_OVERFLOW_LIMIT ?= 0
export DRT_SETUP_LIMIT ?= -0.20
export DRT_END_ITERATION ?= 64
export DRT_ANTENNA_ROUNDS ?= 3

.PHONY: droute

droute: groute
	@$(STAGE) $(LEVEL)/droute $(BUILD)/9_route.odb "$(call settings,DRT GRT ROUTE)" \
	  $(BUILD)/8_groute.odb $(BUILD)/8_groute.rpt flow/scripts/droute.tcl $(BACKEND_TCL) -- \
	  $(BACKEND_OPENROAD) -log $(BUILD)/9_route.log flow/scripts/droute.tcl

# Extraction rules of the flow, scaled to maximum RC at the slow corner and minimum RC at the
# fast one by the 11% that the sign-off tool's corners lie from nominal. The kit's own minimum
# and maximum rules (libs.tech/librelane/openrcx) gave nets several times heavier on the same
# layout, so they are not used.
export RCX_RULES ?= $(KIT_PLATFORM)/IHP_rcx_patterns.rules
export RCX_SCALE ?= slow 1.11 typ 1.00 fast 0.89

# finish
export FINISH_FILL_CELLS ?= sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8

.PHONY: finish

finish: droute
	@$(STAGE) $(LEVEL)/finish $(BUILD)/10_final.odb "$(call settings,FINISH RCX)" \
	  $(BUILD)/9_route.odb $(call script,finish) $(BACKEND_TCL) -- \
	  $(BACKEND_OPENROAD) -log $(BUILD)/10_final.log $(call script,finish)

# eco, run on the finished block when ECO_STAGE is eco
ECO_STAGE ?= finish
# The ECO times with the finished block's own parasitics, unless a folder of SPEF files of the same
# database is given
export ECO_SPEF_DIR ?=
export ECO_MAX_UTILIZATION ?= 70
# The sign-off extraction came out up to 0.03 ns slower than the flow's on the channel's worst paths
export ECO_SETUP_MARGIN ?= 0.08
export ECO_HOLD_MARGIN ?= 0.02
export ECO_BUFFER_CELL ?= sg13g2_buf_4
export ECO_MAX_SLEW ?= 1.0
# One repair round in each mode, in this order, each timed with the previous round's parasitics
export ECO_MODES ?= flow
export ECO_SLEW_MARGIN ?= 0

.PHONY: eco

eco: finish
	@$(STAGE) $(LEVEL)/eco $(BUILD)/11_eco.odb "$(call settings,ECO DRT GRT FINISH ROUTE RCX)" \
	  $(BUILD)/10_final.odb $(BUILD)/10_final_slow.spef $(BUILD)/10_final_fast.spef $(call script,eco) flow/scripts/pin_diodes.tcl $(BACKEND_TCL) -- \
	  sh -c 'from=10_final; for mode in $(ECO_MODES); do \
	      ECO_ROUND_MODE=$$mode ECO_ROUND_FROM=$$from \
	      $(BACKEND_OPENROAD) -log $(BUILD)/11_eco_$$mode.log $(call script,eco) || exit 1; \
	      from=11_eco; \
	    done'

# The database that the views and the stream are taken from, under one name whether or not
# the ECO ran
FINAL_DB := $(if $(filter eco,$(ECO_STAGE)),11_eco,10_final)

.PHONY: final

final: $(ECO_STAGE)
	@$(STAGE) $(LEVEL)/final $(BUILD)/$(LEVEL).odb "FINAL_DB=$(FINAL_DB)" $(BUILD)/$(FINAL_DB).odb -- \
	  cp $(BUILD)/$(FINAL_DB).odb $(BUILD)/$(LEVEL).odb

# gds, with each hardened block's stream beside its abstract
BLOCK_GDS ?= $(BLOCK_LEFS:.lef=.gds)
GDS_LEFS := $(KIT_TECH_LEF) $(KIT_CELL_LEF) $(MACRO_LEFS) $(BLOCK_LEFS)
GDS_FILES := $(KIT_CELL_GDS) $(MACRO_GDS) $(BLOCK_GDS)

.PHONY: gds

gds: final
	@$(STAGE) $(LEVEL)/gds $(BUILD)/$(LEVEL).gds "FINAL_DB=$(FINAL_DB)" \
	  $(BUILD)/$(FINAL_DB).def flow/scripts/gds.py $(GDS_LEFS) $(GDS_FILES) $(KIT_LYT) $(KIT_PLATFORM)/sg13g2.map -- \
	  $(PYTHON_EXE) flow/scripts/gds.py --def $(BUILD)/$(FINAL_DB).def --top $(SYNTH_TOP) \
	    --lyt $(KIT_LYT) --map $(KIT_PLATFORM)/sg13g2.map --lef $(GDS_LEFS) --gds $(GDS_FILES) \
	    --out $(BUILD)/$(LEVEL).gds

# views, each Liberty and SPEF in a session of its own corner, each SDC in one of its own mode
VIEWS_MODES ?= func scan_shift scan_capture mbist
# Write the timing models without case analysis, so that the top also sees the scan and MBIST arcs
VIEWS_MODEL_MODE ?= flow

.PHONY: views

views: final
	@$(STAGE) $(LEVEL)/views $(BUILD)/views/$(LEVEL).lef "FINAL_DB=$(FINAL_DB) VIEWS_MODES=$(VIEWS_MODES) VIEWS_MODEL_MODE=$(VIEWS_MODEL_MODE) $(call settings,RCX)" \
	  $(BUILD)/$(LEVEL).odb flow/scripts/views.tcl $(BACKEND_TCL) $(KIT_TYP_LIB) $(MACRO_TYP_LIBS) -- \
	  sh -c 'for corner in fast typ slow; do \
	      VIEWS_DB=$(LEVEL).odb VIEWS_WHAT=model VIEWS_CORNER=$$corner VIEWS_MODE=$(VIEWS_MODEL_MODE) \
	      $(BACKEND_OPENROAD) -log $(BUILD)/views_$$corner.log flow/scripts/views.tcl || exit 1; \
	    done; \
	    for mode in $(VIEWS_MODES); do \
	      VIEWS_DB=$(LEVEL).odb VIEWS_WHAT=sdc VIEWS_CORNER=slow VIEWS_MODE=$$mode \
	      $(BACKEND_OPENROAD) -log $(BUILD)/views_$$mode.log flow/scripts/views.tcl || exit 1; \
	    done'

# models: each raw timing model corrected, port by port, from the level's own sign-off timing
# (scripts/model_correct.py), since write_timing_model leaves out the on-chip variation of the
# level's own paths. The level must be signed off first; its timing folder is an input.
MODELS_SIGNOFF ?= build/signoff/$(LEVEL)/timing
MODELS_GUARD ?= 0.002
MODELS_TIMING = $(sort $(wildcard $(MODELS_SIGNOFF)/*/*/sta.tsv))

.PHONY: models

models: views
	@if [ -z "$(MODELS_TIMING)" ]; then \
	  echo "models: no sign-off timing in $(MODELS_SIGNOFF); sign the level off first (make signoff does)" >&2; exit 1; \
	fi
	@$(STAGE) $(LEVEL)/models $(BUILD)/views/$(LEVEL)_slow.lib "MODELS_GUARD=$(MODELS_GUARD)" \
	  $(foreach c,slow typ fast,$(BUILD)/views/raw/$(LEVEL)_$(c).lib) $(MODELS_TIMING) \
	  scripts/model_correct.py scripts/liberty_model.py $(KIT_SLOW_LIB) $(KIT_TYP_LIB) $(KIT_FAST_LIB) -- \
	  sh -c 'for corner in fast typ slow; do \
	      case $$corner in slow) kit=$(KIT_SLOW_LIB);; typ) kit=$(KIT_TYP_LIB);; fast) kit=$(KIT_FAST_LIB);; esac; \
	      python3 scripts/model_correct.py --raw $(BUILD)/views/raw/$(LEVEL)_$$corner.lib --cell $(SYNTH_TOP) \
	        --corner $$corner --signoff $(MODELS_SIGNOFF) --kit-lib $$kit --guard $(MODELS_GUARD) \
	        --out $(BUILD)/views/$(LEVEL)_$$corner.lib --report $(BUILD)/views/model_correction_$$corner.txt || exit 1; \
	    done'

.PHONY: picture_final

# Picture of the final layout, for the README and the run records
picture_final: final
	@$(STAGE) $(LEVEL)/picture_final $(BUILD)/$(LEVEL)_routed.png "FINAL_DB=$(FINAL_DB)" \
	  $(BUILD)/$(FINAL_DB).def scripts/flow_picture.py -- \
	  $(PYTHON_EXE) scripts/flow_picture.py $(BUILD)/$(FINAL_DB).def $(BUILD)/$(LEVEL)_routed.png

.PHONY: backend

backend: gds views

.PHONY: picture_stream

# Picture of the stream with every merged block, for the README
picture_stream: gds
	@$(STAGE) $(LEVEL)/picture_stream $(BUILD)/$(LEVEL)_stream.png "" \
	  $(BUILD)/$(LEVEL).gds scripts/gds_picture.py -- \
	  $(PYTHON_EXE) scripts/gds_picture.py $(BUILD)/$(LEVEL).gds $(BUILD)/$(LEVEL)_stream.png
