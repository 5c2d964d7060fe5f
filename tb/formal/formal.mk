# Proof of the row step mutant

FORMAL_DIR := build/formal

.PHONY: mutant-proof

# Write the proof copy of the write-back and run the proof, the cover and
# the free-pitch run, which must fail; sby exits non-zero on any other result
mutant-proof:
	@mkdir -p $(FORMAL_DIR)
	python3 tb/formal/row_step_copy.py rtl/tnr_writeback.sv $(FORMAL_DIR)/tnr_writeback_row_step.sv
	cp tb/formal/row_step_env.sv tb/formal/row_step.sby $(FORMAL_DIR)/
	cd $(FORMAL_DIR) && sby -f row_step.sby > sby.log 2>&1; code=$$?; \
	  grep -E '\] (summary: +(reached|failed|successful)|DONE)' sby.log; \
	  echo "mutant-proof: sby exit $$code"; test $$code -eq 0
