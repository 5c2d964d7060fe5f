# Reference model targets

MODEL_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_PYTHON ?= python3
MODEL_CASES := $(MODEL_DIR)/../tests/cases
MODEL_BUILD := $(MODEL_DIR)/../build/model

.PHONY: cases cases-check model-test cache-stale-hits

# Regenerate the testbench cases
cases:
	$(MODEL_PYTHON) $(MODEL_DIR)/gen_cases.py --out $(MODEL_CASES)

# Leave out the folders that the generator does not write
MODEL_HAND_CASES := handoff_faults layout_faults

# Regenerate into the build tree and compare with the committed cases
cases-check:
	rm -rf $(MODEL_BUILD)/cases
	$(MODEL_PYTHON) $(MODEL_DIR)/gen_cases.py --out $(MODEL_BUILD)/cases
	diff -r $(addprefix -x ,$(MODEL_HAND_CASES)) $(MODEL_CASES) $(MODEL_BUILD)/cases
	@echo "committed cases match the generator"

# Count the stale chroma cache hits that each case would show
cache-stale-hits:
	$(MODEL_PYTHON) $(MODEL_DIR)/stale_hits.py

# Run the model's directed tests
model-test:
	$(MODEL_PYTHON) $(MODEL_DIR)/test_model.py
