# Guaviare-TNR block build

SHELL := /bin/bash
PYTHON ?= python3
NUM_CORES ?= 4
export NUM_CORES

RTL_PKGS := rtl/tnr_pkg.sv $(filter-out rtl/tnr_pkg.sv,$(sort $(wildcard rtl/*_pkg.sv)))
RTL_FILES := $(RTL_PKGS) $(filter-out $(RTL_PKGS),$(sort $(wildcard rtl/*.sv)))

.PHONY: all lint ci ci-test signoff signoff-ci

all: lint

# Lint the RTL
lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDPARAM -Wno-UNUSEDSIGNAL \
	  --top-module tnr $(RTL_FILES) tb/models/*.sv

# Run the sign-off checks that CI runs
signoff-ci:
	signoff run signoff/tnr.toml --only lock,design,bench

# Rebuild the block to GDS and its views, then run the project's checks and
# the sign-off run, which records its figures in runs/signoff.csv; a failing
# check does not stop the others
PROJECT_CHECKS = flow-check scan-shift reset-x checks
SIGNOFF_CORES ?= 12

signoff: flow-gds flow-views
	@status=0; \
	for check in $(PROJECT_CHECKS); do \
	  echo "signoff: project check $$check"; \
	  $(MAKE) --no-print-directory $$check || { echo "signoff: project check $$check FAILED"; status=1; }; \
	done; \
	mkdir -p build/signoff; \
	signoff run signoff/tnr.toml -j $(SIGNOFF_CORES) --record > build/signoff/tnr.log 2>&1 || status=1; \
	tail -n 3 build/signoff/tnr.log; \
	exit $$status

-include model/model.mk
-include model/murphi.mk
-include tb/tb.mk
-include tb/xreset/xreset.mk
-include tb/scan/scan.mk
-include tb/formal/formal.mk
-include flow/flow.mk
-include flow/handoff.mk
-include scripts/checks.mk

# Run what CI runs
ci-test:
	$(MAKE) model-test
	$(MAKE) mutant-proof
	@mkdir -p build
	signoff run signoff/tnr.toml --only lock,design,bench,coverage,mutants -j 6 \
	  > build/ci_function.log 2>&1 & function=$$!; \
	bash scripts/ci_flow.sh; flow=$$?; \
	wait $$function; code=$$?; \
	cat build/ci_function.log; \
	echo "ci: function checks exit $$code, flow checks exit $$flow"; \
	test $$code -eq 0 -a $$flow -eq 0

ci:
	bash .ci/run
