# Stages after placement: clock tree, routing, finishing, stream-out, views and ECO

BACKEND_THREADS ?= 4
BACKEND_OPENROAD := THREADS=$(BACKEND_THREADS) openroad -no_init -no_splash -threads $(BACKEND_THREADS) -exit
BACKEND_TCL := flow/scripts/load.tcl flow/scripts/backend.tcl $(FLOW_SDC) $(KIT_VIEWS)

# cts
export CTS_CLOCK_PORT ?= core_clk
export CTS_BUFFERS ?= sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
export CTS_CLUSTER_SIZE ?= 8
export CTS_CLUSTER_DIAMETER ?= 60
export CTS_BUF_DISTANCE ?= 100
export CTS_SRAM_ROOT_BUFFER ?= sg13g2_buf_8
export CTS_SRAM_ROOT_OFFSET ?= 20.0
export CTS_SRAM_DELAY_CELL ?= sg13g2_buf_2
export CTS_SRAM_ADVANCE ?= 0.86 0.35
export CTS_SRAM_MARGIN ?= 0.03
export CTS_SRAM_TOLERANCE ?= 0.10
export CTS_SRAM_MAX_STEPS ?= 40
export CTS_SETUP_MARGIN ?= 0.05
export CTS_HOLD_MARGIN ?= 0.05
export CTS_REPAIR_TNS ?= 100
export CTS_MAX_UTILIZATION ?= 70

.PHONY: cts

cts: place
	@$(STAGE) $(LEVEL)/cts $(BUILD)/7_cts.odb "$(call settings,CTS)" \
	  $(BUILD)/6_place.odb flow/scripts/cts.tcl $(BACKEND_TCL) -- \
	  $(BACKEND_OPENROAD) -log $(BUILD)/7_cts.log flow/scripts/cts.tcl

# groute
export GRT_CONGESTION_ITERATIONS ?= 50
export GRT_MAX_UTILIZATION ?= 70
export GRT_SETUP_MARGIN ?= 0.05
export GRT_HOLD_MARGIN ?= 0.03
export GRT_REPAIR_TNS ?= 100
export GRT_DIODE_CELL ?= sg13g2_antennanp
export GRT_ANTENNA_ITERATIONS ?= 5
export GRT_ANTENNA_MARGIN ?= 20

.PHONY: groute

groute: cts
	@$(STAGE) $(LEVEL)/groute $(BUILD)/8_groute.odb "$(call settings,GRT ROUTE)" \
	  $(BUILD)/7_cts.odb flow/scripts/groute.tcl flow/scripts/route_layers.tcl $(BACKEND_TCL) -- \
	  $(BACKEND_OPENROAD) -log $(BUILD)/8_groute.log flow/scripts/groute.tcl
