# Vortex-PAT build

LEVEL ?= pat_channel
THREADS ?= 8
BUILD := build/$(LEVEL)

export LEVEL BUILD THREADS
export TMPDIR := /tmp
export OMP_NUM_THREADS := $(THREADS)

include flow/$(LEVEL).mk
include flow/kit.mk

export RTL_FILES ?= $(shell python3 scripts/flow_files.py designs/$(LEVEL).json)
export FLOW_SDC ?= flow/constraints/$(LEVEL).sdc

STAGE := scripts/flow_stage.sh
OPENROAD := openroad -no_init -no_splash -threads $(THREADS) -exit

# Settings of a stage: its own variables and the common ones, leaving out those
# that a calling make left in the environment
own = $(filter file command% override,$(origin $(1)))
settings = $(strip $(foreach v,$(sort $(foreach p,$(1),$(filter $(p)_%,$(.VARIABLES)))),$(if $(call own,$(v)),$(v)=$($(v))))) LEVEL=$(LEVEL) MACROS=$(MACROS)

# Script of a stage: the level's own, else the common one
script = $(firstword $(wildcard flow/scripts/$(LEVEL)/$(1).tcl) flow/scripts/$(1).tcl)
# The common script as well, where the level's own one wraps it
wrapped = $(if $(wildcard flow/scripts/$(LEVEL)/$(1).tcl),flow/scripts/$(1).tcl)

KIT_VIEWS := $(KIT_TECH_LEF) $(KIT_CELL_LEF) $(KIT_SLOW_LIB) $(KIT_FAST_LIB) \
  $(MACRO_LEFS) $(MACRO_SLOW_LIBS) $(MACRO_FAST_LIBS) \
  $(BLOCK_LEFS) $(BLOCK_SLOW_LIBS) $(BLOCK_FAST_LIBS) $(BLOCK_TYP_LIBS)
COMMON_TCL := flow/scripts/load.tcl $(FLOW_SDC) $(KIT_VIEWS)

.PHONY: synth floorplan macros pdn global_place place abstract picture flow clean_level tcl block_views

flow: place

synth:
	@$(STAGE) $(LEVEL)/synth $(BUILD)/1_synth.v "$(call settings,SYNTH) RTL_FILES=$(RTL_FILES)" \
	  $(RTL_FILES) flow/scripts/synth.tcl $(SYNTH_ABC_SCRIPT) $(KIT_SLOW_LIB) $(SYNTH_MACRO_LIBS) -- \
	  yosys -q -l $(BUILD)/1_synth.log -c flow/scripts/synth.tcl

floorplan: synth $(BLOCK_VIEWS)
	@$(STAGE) $(LEVEL)/floorplan $(BUILD)/2_floorplan.odb "$(call settings,FLOORPLAN)" \
	  $(BUILD)/1_synth.v $(call script,floorplan) $(COMMON_TCL) -- \
	  $(OPENROAD) -log $(BUILD)/2_floorplan.log $(call script,floorplan)

macros: floorplan
	@$(STAGE) $(LEVEL)/macros $(BUILD)/3_macros.odb "$(call settings,MACROS PINS)" \
	  $(BUILD)/2_floorplan.odb $(call script,macros) $(COMMON_TCL) -- \
	  $(OPENROAD) -log $(BUILD)/3_macros.log $(call script,macros)

pdn: macros
	@$(STAGE) $(LEVEL)/pdn $(BUILD)/4_pdn.odb "$(call settings,PDN)" \
	  $(BUILD)/3_macros.odb $(call script,pdn) flow/scripts/sram_grid.tcl $(COMMON_TCL) -- \
	  $(OPENROAD) -log $(BUILD)/4_pdn.log $(call script,pdn)

global_place: pdn
	@$(STAGE) $(LEVEL)/global_place $(BUILD)/5_global_place.odb "$(call settings,GPL SCAN)" \
	  $(BUILD)/4_pdn.odb $(call script,global_place) $(SCAN_STITCH_SCRIPT) $(SCAN_HELPERS) flow/scripts/scan_common.tcl $(COMMON_TCL) -- \
	  $(OPENROAD) -log $(BUILD)/5_global_place.log $(call script,global_place)

place: global_place
	@$(STAGE) $(LEVEL)/place $(BUILD)/6_place.odb "$(call settings,PLACE ROUTE)" \
	  $(BUILD)/5_global_place.odb $(call script,place) $(call wrapped,place) flow/scripts/route_layers.tcl $(COMMON_TCL) \
	  $(if $(PLACE_SCAN_REORDER),$(PLACE_SCAN_REORDER) scripts/scan_order.py flow/scripts/scan_common.tcl) $(wildcard flow/scripts/$(LEVEL)/scan_flip.tcl) -- \
	  $(OPENROAD) -log $(BUILD)/6_place.log $(call script,place)

# Write each timing view in a session of its own, since several corners in one
# session give the fast view the slow clock-to-output
abstract: place
	@$(STAGE) $(LEVEL)/abstract $(BUILD)/$(LEVEL).lef "" \
	  $(BUILD)/6_place.odb flow/scripts/abstract.tcl $(COMMON_TCL) $(KIT_TYP_LIB) $(MACRO_TYP_LIBS) -- \
	  sh -c 'for corner in fast typ slow; do \
	    ABSTRACT_CORNER=$$corner $(OPENROAD) -log $(BUILD)/abstract_$$corner.log flow/scripts/abstract.tcl || exit 1; \
	  done'

picture: place
	@$(STAGE) $(LEVEL)/picture $(BUILD)/$(LEVEL)_place.png "" \
	  $(BUILD)/6_place.odb scripts/flow_picture.py flow/scripts/write_def.tcl -- \
	  sh -c '$(OPENROAD) -log $(BUILD)/picture.log flow/scripts/write_def.tcl && \
	    $(PYTHON_EXE) scripts/flow_picture.py $(BUILD)/6_place.def $(BUILD)/$(LEVEL)_place.png'

# Build the hardened channel's abstract views for the top, naming its sources
# so that none of the top's are inherited
block_views:
	@$(MAKE) --no-print-directory LEVEL=pat_channel \
	  RTL_FILES="$$(python3 scripts/flow_files.py designs/pat_channel.json)" \
	  FLOW_SDC=flow/constraints/pat_channel.sdc abstract

clean_level:
	rm -rf $(BUILD)

# Run a Tcl file of your own in the level's environment (make tcl TCL=file)
tcl:
	$(OPENROAD) $(TCL)

include flow/checks.mk

include flow/signoff.mk

include flow/backend.mk

include flow/handoff.mk

include flow/ci.mk

include flow/bench.mk
