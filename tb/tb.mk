# Testbench build and runs

TB_DIR := build/tb
TB_BIN := $(TB_DIR)/obj/tnr_tb
TB_PACKAGES := rtl/tnr_pkg.sv $(filter-out rtl/tnr_pkg.sv,$(sort $(wildcard rtl/*_pkg.sv)))
TB_RTL := $(TB_PACKAGES) $(filter-out $(TB_PACKAGES),$(sort $(wildcard rtl/*.sv)))
TB_MODELS := $(sort $(wildcard tb/models/*.v tb/models/*.sv))
TB_SOURCES := $(sort $(wildcard tb/tnr_tb*.sv))
TB_INCLUDES := $(sort $(wildcard tb/*.svh tb/models/*.svh))

# List the sign-off runs
# These are design.json's runs, at most twelve for sign-off. table_write also runs the
# count ceiling cases, nohist the frame_end frames and backpressure the wait_count frames,
# and make sim-one TEST=count_max_zero or TEST=frame_end runs one of them alone. A bench
# built with another LANES takes PLUSARGS=+lanes=N.
TB_TESTS := workload still latency conflict backpressure reset_core reset_apb axi_error nohist table_write regs window
TB_PERIOD_NS := 0.909
TB_VERILATOR := verilator --binary --timing -Wno-fatal --timescale 1ns/1ps -j 4 --top-module tnr_tb

.PHONY: sim sim-one sim-build

sim-build: $(TB_BIN)

# Build the bench on the RTL and the SRAM models
# The bench and the models include their shared parts from the project's root
$(TB_BIN): $(TB_SOURCES) $(TB_MODELS) $(TB_INCLUDES) $(TB_RTL)
	@mkdir -p $(TB_DIR)
	@echo "building the testbench in $(TB_DIR)"
	@$(TB_VERILATOR) -Mdir $(TB_DIR)/obj -o tnr_tb $(TB_SOURCES) $(TB_MODELS) $(TB_RTL) \
	  > $(TB_DIR)/build.log 2>&1 || { tail -40 $(TB_DIR)/build.log; exit 1; }

# Run every run, each into its own log; a run passes when it exits cleanly with BENCH PASS
sim: $(TB_BIN)
	@failed=""; \
	for test in $(TB_TESTS); do \
	  start=$$(date +%s.%N); \
	  $(TB_BIN) +test=$$test +period_ns=$(TB_PERIOD_NS) > $(TB_DIR)/$$test.log 2>&1; \
	  code=$$?; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  if [ $$code -eq 0 ] && grep -qx "BENCH PASS" $(TB_DIR)/$$test.log; then \
	    printf "%-14s PASS %6.2f s  %s\n" $$test $$seconds "$$(grep '^FIGURE' $(TB_DIR)/$$test.log | tr '\n' ' ')"; \
	  else \
	    printf "%-14s FAIL %6.2f s  %s\n" $$test $$seconds "$$(grep -m1 'BENCH FAIL' $(TB_DIR)/$$test.log)"; \
	    failed="$$failed $$test"; \
	  fi; \
	done; \
	if [ -n "$$failed" ]; then echo "failed runs:$$failed"; exit 1; fi; \
	echo "all runs passed"

# Run one run with its log on the terminal
sim-one: $(TB_BIN)
	@test -n "$(TEST)" || { echo "give TEST=name"; exit 1; }
	$(TB_BIN) +test=$(TEST) +period_ns=$(TB_PERIOD_NS) $(PLUSARGS) 2>&1 | tee $(TB_DIR)/$(TEST).log
	@grep -qx "BENCH PASS" $(TB_DIR)/$(TEST).log
