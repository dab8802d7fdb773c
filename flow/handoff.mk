# Hand-off views of both levels

HANDOFF := build/handoff
HANDOFF_LEVELS := pat_channel vortex_pat
HANDOFF_THREADS ?= 3
HANDOFF_OPENROAD := openroad -no_init -no_splash -threads $(HANDOFF_THREADS) -exit
HANDOFF_PYTHON ?= python3

# Build both levels through their streams and views before packing them. With 0, the views and
# streams that the builds hold are packed as they are.
HANDOFF_FLOW ?= 1

# Runs that judged the databases handed off, named in the manifest
HANDOFF_RUNS ?= pat_channel=43 vortex_pat=43

# Kit views for reading the packed views back, the same at every level
HANDOFF_MACRO_LEFS := $(foreach m,$(KIT_MACROS),$(call macro_view,$(m),lef,.lef))
HANDOFF_SLOW_LIBS := $(KIT_SLOW_LIB) $(foreach m,$(KIT_MACROS),$(call macro_lib,$(m),_slow_1p08V_125C.lib))
HANDOFF_TYP_LIBS := $(KIT_TYP_LIB) $(foreach m,$(KIT_MACROS),$(call macro_lib,$(m),_typ_1p20V_25C.lib))
HANDOFF_FAST_LIBS := $(KIT_FAST_LIB) $(foreach m,$(KIT_MACROS),$(call macro_lib,$(m),_fast_1p32V_m55C.lib))

# Supply pins that each abstract must have: layer and ports per rail (0 for any number)
HANDOFF_SUPPLY_pat_channel := TopMetal1 0
HANDOFF_SUPPLY_vortex_pat := TopMetal2 6

HANDOFF_CHECKS := $(HANDOFF)/checks
HANDOFF_SIGNOFF_CHANNEL ?= build/signoff/pat_channel

.PHONY: handoff handoff-flow handoff-pack handoff-docs handoff-check handoff-check-link
.PHONY: handoff-check-pins handoff-check-liberty handoff-check-selftest
.PHONY: $(foreach l,$(HANDOFF_LEVELS),handoff-pack-$(l))

handoff: $(if $(filter 1,$(HANDOFF_FLOW)),handoff-flow)
	@$(MAKE) --no-print-directory handoff-pack

# Build the top's stream and views, which builds the channel's first, in a clean environment so
# that no setting of this make reaches either level's make
handoff-flow:
	@env -i PATH="$$PATH" HOME="$$HOME" PDK_ROOT="$(PDK_ROOT)" FLOW_HOME="$(FLOW_HOME)" \
	  PYTHON_EXE="$(PYTHON_EXE)" TMPDIR=/tmp \
	  $(MAKE) --no-print-directory LEVEL=vortex_pat gds views models

handoff-pack: $(foreach l,$(HANDOFF_LEVELS),handoff-pack-$(l))

# Pack one level: the netlist with every physical cell and the chain trace from its final
# database, then the views, stream and abstract with their manifest
$(foreach l,$(HANDOFF_LEVELS),handoff-pack-$(l)): handoff-pack-%:
	@$(STAGE) handoff/$*/netlist $(HANDOFF)/$*/$*_physical.v "" \
	  build/$*/$*.odb scripts/handoff_netlist.tcl -- \
	  env HANDOFF_ODB=build/$*/$*.odb HANDOFF_NETLIST=$(HANDOFF)/$*/$*_physical.v \
	  $(HANDOFF_OPENROAD) -log $(HANDOFF)/$*/netlist.log scripts/handoff_netlist.tcl
	@$(STAGE) handoff/$*/trace $(HANDOFF)/$*/scan_trace.txt "" \
	  build/$*/$*.odb scripts/check_scan_trace.tcl -- \
	  env ODB=build/$*/$*.odb TRACE=$(HANDOFF)/$*/scan_trace.txt \
	  $(HANDOFF_OPENROAD) -log $(HANDOFF)/$*/trace.log scripts/check_scan_trace.tcl
	$(HANDOFF_PYTHON) scripts/handoff_pack.py --level $* --build build/$* --out $(HANDOFF)/$* \
	  --supply $(HANDOFF_SUPPLY_$*) --runs $(HANDOFF_RUNS)

# Generated documents: the chain map and the manifest
handoff-docs:
	$(HANDOFF_PYTHON) scripts/handoff_chains.py --top-map build/vortex_pat/scan_chains.txt \
	  --top-trace $(HANDOFF)/vortex_pat/scan_trace.txt --block-map build/pat_channel/scan_chains.txt \
	  --block-trace $(HANDOFF)/pat_channel/scan_trace.txt --out doc/test_chains.rst
	$(HANDOFF_PYTHON) scripts/handoff_manifest.py --handoff $(HANDOFF) --levels $(HANDOFF_LEVELS) \
	  --out doc/handoff.rst
	$(HANDOFF_PYTHON) scripts/handoff_model_table.py $(foreach l,$(HANDOFF_LEVELS),--summary $(l)=$(HANDOFF_CHECKS)/liberty_$(l).txt) \
	  $(foreach r,$(HANDOFF_RUNS),--run $(r)) --out doc/model_bounds.rst

# Read-back checks of the packed views
handoff-check: handoff-check-link handoff-check-pins handoff-check-liberty

# Link the top's netlist against the channel's abstract and models, one corner per session
handoff-check-link:
	@mkdir -p $(HANDOFF_CHECKS)
	@for corner in slow typ fast; do \
	  case $$corner in slow) libs="$(HANDOFF_SLOW_LIBS)";; typ) libs="$(HANDOFF_TYP_LIBS)";; fast) libs="$(HANDOFF_FAST_LIBS)";; esac; \
	  env HANDOFF_TECH_LEFS="$(KIT_TECH_LEF) $(KIT_CELL_LEF) $(HANDOFF_MACRO_LEFS)" HANDOFF_LIBS="$$libs" \
	    HANDOFF_BLOCK_LEF=$(HANDOFF)/pat_channel/pat_channel.lef \
	    HANDOFF_BLOCK_LIB=$(HANDOFF)/pat_channel/pat_channel_$$corner.lib \
	    HANDOFF_NETLIST=$(HANDOFF)/vortex_pat/vortex_pat.v HANDOFF_SDC=$(HANDOFF)/vortex_pat/vortex_pat_func.sdc \
	    HANDOFF_BLOCK=pat_channel HANDOFF_TOP=vortex_pat HANDOFF_CORNER=$$corner \
	    $(HANDOFF_OPENROAD) -log $(HANDOFF_CHECKS)/link_$$corner.log scripts/handoff_link.tcl || exit 1; \
	done

# Compare each abstract's pins with the pin shapes and labels of its stream
handoff-check-pins:
	@for level in $(HANDOFF_LEVELS); do \
	  $(PYTHON_EXE) scripts/handoff_pins.py --lef $(HANDOFF)/$$level/$$level.lef \
	    --gds $(HANDOFF)/$$level/$$level.gds --top $$level --map $(KIT_PLATFORM)/sg13g2.map || exit 1; \
	done

# Hold each level's models to its own sign-off timing, port by port, at every corner and mode: never
# optimistic by more than 10 ps, and at each check's worst port not pessimistic by more than 0.10 ns
HANDOFF_SIGNOFF_TOP ?= build/signoff/vortex_pat
HANDOFF_MODEL_OPTIMISM ?= 0.010
HANDOFF_MODEL_PESSIMISM ?= 0.100
HANDOFF_KIT_LIBS := --kit-lib slow=$(KIT_SLOW_LIB) --kit-lib typ=$(KIT_TYP_LIB) --kit-lib fast=$(KIT_FAST_LIB)

handoff-check-liberty:
	@mkdir -p $(HANDOFF_CHECKS)
	$(HANDOFF_PYTHON) scripts/handoff_liberty.py --lib-dir $(HANDOFF)/pat_channel --cell pat_channel \
	  --signoff $(HANDOFF_SIGNOFF_CHANNEL)/timing $(HANDOFF_KIT_LIBS) --optimism $(HANDOFF_MODEL_OPTIMISM) \
	  --pessimism $(HANDOFF_MODEL_PESSIMISM) --out $(HANDOFF_CHECKS)/liberty_pat_channel.txt
	$(HANDOFF_PYTHON) scripts/handoff_liberty.py --lib-dir $(HANDOFF)/vortex_pat --cell vortex_pat \
	  --signoff $(HANDOFF_SIGNOFF_TOP)/timing $(HANDOFF_KIT_LIBS) --optimism $(HANDOFF_MODEL_OPTIMISM) \
	  --pessimism $(HANDOFF_MODEL_PESSIMISM) --out $(HANDOFF_CHECKS)/liberty_vortex_pat.txt

# Each read-back check must fail on a bad copy of its input and on a missing one
handoff-check-selftest:
	HANDOFF=$(HANDOFF) HANDOFF_PYTHON=$(HANDOFF_PYTHON) PYTHON_EXE=$(PYTHON_EXE) MAKE="$(MAKE)" \
	  $(HANDOFF_PYTHON) scripts/handoff_selftest.py
