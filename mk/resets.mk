# Directed reset bench of tests/resets/, on both engine sizes

RESET_DIR := $(BUILD)/resets
RESET_PIPES := 2 1
RESET_FILES = $(RTL_FILES) $(sort $(wildcard models/*.sv)) tests/resets/reset_tb.sv
# the simulator's runs, through its hook
RESET_SIM_HOOK ?= tools/reset_bench.sh

.PHONY: reset-bench reset-bench-verilator reset-bench-sim

reset-bench: reset-bench-verilator reset-bench-sim

# A run passes on exit 0 with RESET BENCH PASS and no FAIL line in its log.
reset-bench-verilator:
	@status=0; \
	for pipes in $(RESET_PIPES); do \
	  out=$(RESET_DIR)/verilator_pipes$$pipes; \
	  mkdir -p $$out; \
	  if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	      --top reset_tb -GPIPES=$$pipes -Mdir $$out/obj -j 4 -O2 $(RESET_FILES) > $$out/build.log 2>&1; then \
	    tail -20 $$out/build.log; \
	    echo "reset-bench: Verilator, PIPES=$$pipes: FAIL, the build failed"; \
	    status=1; \
	    continue; \
	  fi; \
	  timeout 600 $$out/obj/Vreset_tb > $$out/run.log 2>&1; \
	  code=$$?; \
	  grep '^FAIL' $$out/run.log | head -40; \
	  grep '^part .*checks' $$out/run.log; \
	  if [ $$code -eq 0 ] && grep -q '^RESET BENCH PASS' $$out/run.log && ! grep -q '^FAIL' $$out/run.log; then \
	    echo "reset-bench: Verilator, PIPES=$$pipes: PASS"; \
	  else \
	    echo "reset-bench: Verilator, PIPES=$$pipes: FAIL, exit $$code, log $$out/run.log"; \
	    status=1; \
	  fi; \
	done; \
	exit $$status

reset-bench-sim:
	@status=0; \
	for pipes in $(RESET_PIPES); do \
	  $(RESET_SIM_HOOK) $$pipes $(RESET_DIR)/sim_pipes$$pipes $(RESET_FILES) || status=1; \
	done; \
	exit $$status
