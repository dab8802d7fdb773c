# Channel directed testbench

BENCH_CHANNEL_BUILD ?= build/bench/channel
BENCH_CHANNEL_JOBS ?= 2
BENCH_CHANNEL_TESTS := record_replace spacing_underrun ring_dry filter_reset dry_write epoch0_rate

BENCH_CHANNEL_RTL = $(shell python3 scripts/flow_files.py designs/pat_channel.json)
BENCH_CHANNEL_CELLS := scripts/check_cell_models.v $(foreach m,$(KIT_MACROS),$(KIT_SRAM)/verilog/$(m).v) \
  $(KIT_SRAM)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
BENCH_CHANNEL_FILES := tb/model/pat_signal_pkg.sv tb/model/pat_channel_model_pkg.sv \
  tb/channel/pat_channel_bench_pkg.sv tb/channel/pat_record_port.sv tb/channel/pat_channel_tb.sv

.PHONY: bench-channel

# The model runs on one thread, and the compile on BENCH_CHANNEL_JOBS. A run passes when it exits
# with status 0, prints no error, and its last line apart from the simulator's own closing lines
# (starting "- ") is BENCH PASS.
bench-channel:
	@command -v verilator > /dev/null || { echo "bench-channel: FAIL: verilator not found"; exit 1; }
	@mkdir -p $(BENCH_CHANNEL_BUILD)
	@echo "bench-channel: building in $(BENCH_CHANNEL_BUILD)"
	verilator --binary --timing --assert --threads 1 -j $(BENCH_CHANNEL_JOBS) -DFUNCTIONAL \
	  -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps --top-module pat_channel_tb -Itb/channel \
	  --Mdir $(BENCH_CHANNEL_BUILD)/obj -o pat_channel_tb \
	  $(BENCH_CHANNEL_CELLS) $(BENCH_CHANNEL_RTL) $(BENCH_CHANNEL_FILES) \
	  > $(BENCH_CHANNEL_BUILD)/build.log 2>&1 \
	  || { tail -n 20 $(BENCH_CHANNEL_BUILD)/build.log; echo "bench-channel: FAIL: build"; exit 1; }
	@failed=0; \
	for test in $(BENCH_CHANNEL_TESTS); do \
	  log=$(BENCH_CHANNEL_BUILD)/$$test.log; \
	  start=$$(date +%s.%N); \
	  $(BENCH_CHANNEL_BUILD)/obj/pat_channel_tb +test=$$test > $$log 2>&1; \
	  status=$$?; \
	  seconds=$$(awk -v start=$$start -v end=$$(date +%s.%N) 'BEGIN { print end - start }'); \
	  if [ $$status -eq 0 ] && [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ] && ! grep -q -E "BENCH FAIL|%Error|Assertion failed" $$log; then \
	    printf "bench-channel: %-18s PASS  %6.2f s\n" $$test $$seconds; \
	  else \
	    printf "bench-channel: %-18s FAIL  %6.2f s  %s\n" $$test $$seconds "$$(grep -m 1 'BENCH FAIL' $$log || grep -m 1 -E 'FAIL:|Error|Assertion' $$log || echo "exit status $$status, no verdict")"; \
	    failed=1; \
	  fi; \
	done; \
	exit $$failed
