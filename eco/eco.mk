# Count ceiling ECO on the released layout

ECO_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
ECO_NAME = eco1
ECO_DIR = $(ECO_ROOT)/build/$(ECO_NAME)
ECO_SRC = $(ECO_DIR)/src
ECO_PATCH = eco/count_max.patch
ECO_VARIANT = $(FLOW_VARIANT)_$(ECO_NAME)
ECO_RESULTS = $(FLOW_WORK)/results/asap7/tnr/$(ECO_VARIANT)
ECO_STAMPS = $(FLOW_WORK)/stamps/$(ECO_VARIANT)
ECO_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
ECO_LIBS = $(foreach family,AO INVBUF OA SIMPLE,$(wildcard $(ECO_LIB_DIR)/asap7sc7p5t_$(family)_LVT_SS_nldm_*.lib*))

# The ECO repairs only what it breaks: at margins of zero, repair touches no
# path that the release already closed
ECO_SETUP_MARGIN = 0
ECO_HOLD_MARGIN = 0

# Give the ECO's own endpoints a setup margin for the gap between the
# global route's estimates and sign-off's extraction: in the first ECO run
# the repair read +5.0 ps where sign-off read -19.0 ps at the frame copy,
# a gap of 24.0 ps on 15.9 fF of wire at 242 ps slew (runs/eco1.rst)
ECO_ENDPOINT_MARGIN = 25

# Repair the ECO's own nets' slew and capacitance 25% inside the limits:
# in the third ECO run sign-off read 359 ps on a scan link that the repair
# had estimated within the 320 ps limit (runs/eco1.rst)
ECO_NET_SLEW_MARGIN = 25

# Hold the standing nets as special wiring in the ECO's routing, which the
# router never reroutes; free a held net only where the router reports a
# violation against it, up to three rounds. Held dont-touch instead, the
# standing nets were rerouted where the router met violations (119 of them
# in the eighth ECO run, runs/eco1.rst). After each round, check every rule
# in the database on 40 um tiles around the routed nets and report the
# marks. Freeing the held nets that they name halved the corner marks in two
# rounds of the ninth ECO run, at 124 nets beyond the bound, and is left
# off (ECO_CHECK_FREES) until it has run to its end.
ECO_HOLD = special
ECO_ROUTE_ROUNDS = 3
ECO_CHECK_TILE = 40
ECO_CHECK_FREES = 0
ECO_CHECK_KEEPOUTS = 0

.PHONY: eco-slew eco-src eco-test eco-synth eco-patch eco-layout eco-checks eco1-design eco-signoff FLOW_FORCE

# Copy the committed tree and apply the patch to the copy
$(ECO_DIR)/src.sha: FLOW_FORCE
	@mkdir -p $(@D)
	@cd $(ECO_ROOT) && { git ls-files -z | xargs -0 sha256sum; sha256sum $(ECO_PATCH); } | sha256sum > $@.new
	@if cmp -s $@.new $@ && test -d $(ECO_SRC); then rm $@.new; else \
	  rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC) && \
	  cd $(ECO_ROOT) && git ls-files -z | xargs -0 cp --parents -t $(ECO_SRC) && \
	  patch -p1 -s -d $(ECO_SRC) < $(ECO_ROOT)/$(ECO_PATCH) && \
	  mv $@.new $@ && echo "eco: patched copy in $(ECO_SRC)"; fi

eco-src: $(ECO_DIR)/src.sha

# Run the model and bench checks on the patched copy
eco-test: eco-src
	$(MAKE) -C $(ECO_SRC) model-test sim

# Synthesize the patched RTL as the flow does, for the equivalence proof
$(ECO_STAMPS)/synth.sha: $(ECO_DIR)/src.sha FLOW_FORCE
	$(call flow_stamp,$(addprefix $(ECO_SRC)/,$(FLOW_RTL)) $(filter-out $(FLOW_RTL),$(FLOW_INPUTS_SYNTH)),$(FLOW_DONT_USE_SYNTH) $(FLOW_ARGS))

$(ECO_RESULTS)/1_2_yosys.v: $(ECO_STAMPS)/synth.sha
	cd $(ECO_ROOT) && $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=$(ECO_ROOT)/flow/config.mk WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(ECO_VARIANT) \
	  VERILOG_FILES="$(addprefix $(ECO_SRC)/,$(FLOW_RTL))" NUM_CORES=$(FLOW_CORES) \
	  DONT_USE_CELLS="$(FLOW_DONT_USE_SYNTH)" do-yosys-canonicalize do-yosys

eco-synth: $(ECO_RESULTS)/1_2_yosys.v

# Map the patch logic alone, with the flow's cell limits
$(ECO_DIR)/patch.json: eco/tnr_eco_count_max.sv eco/synth.tcl
	@mkdir -p $(@D)
	cd $(ECO_ROOT) && ECO_LIBS="$(ECO_LIBS)" ECO_DONT_USE="$(FLOW_DONT_USE)" ECO_OUT=$@.new \
	  yosys -q -l $(ECO_DIR)/patch.log -c eco/synth.tcl && mv $@.new $@

eco-patch: $(ECO_DIR)/patch.json

# Edit, repair and legalize on the released layout, then route the ECO's
# nets among held wires, and report and stream as the flow does. Each step
# has a stamp of its own, so that a change to the routing reruns it alone.
ECO_INPUTS_EDIT = $(ECO_PATCH) eco/tnr_eco_count_max.sv eco/synth.tcl eco/count_max.tcl flow/eco.tcl flow/eco_shapes.tcl flow/spef_drop.py
ECO_INPUTS_ROUTE = flow/eco_route.tcl flow/eco_check.tcl flow/eco_held_route.tcl flow/eco_shapes.tcl flow/eco_splice.tcl scripts/eco_wires.py scripts/gds_untime.py

$(ECO_STAMPS)/edit.sha: $(FLOW_STAMPS)/final.sha $(ECO_STAMPS)/synth.sha FLOW_FORCE
	$(call flow_stamp,$(FLOW_STAMPS)/final.sha $(ECO_STAMPS)/synth.sha $(ECO_INPUTS_EDIT),$(ECO_SETUP_MARGIN) $(ECO_HOLD_MARGIN) $(ECO_ENDPOINT_MARGIN) $(ECO_NET_SLEW_MARGIN) $(FLOW_CORES))

$(ECO_STAMPS)/route.sha: $(ECO_STAMPS)/edit.sha FLOW_FORCE
	$(call flow_stamp,$(ECO_STAMPS)/edit.sha $(ECO_INPUTS_ROUTE),$(ECO_HOLD) $(ECO_ROUTE_ROUNDS) $(ECO_CHECK_TILE) $(ECO_CHECK_FREES) $(ECO_CHECK_KEEPOUTS) $(FLOW_ECO_ROUTE_CORES) $(FLOW_ROUTE_CORES))

$(ECO_RESULTS)/6_0_eco_grt.odb: $(ECO_STAMPS)/edit.sha $(ECO_RESULTS)/1_2_yosys.v $(ECO_DIR)/patch.json
	@test -s $(FLOW_RESULTS)/6_final.odb -a -s $(FLOW_RESULTS)/6_final.sdc || \
	  { echo "eco: no final layout in $(FLOW_RESULTS); run make flow-final first"; exit 1; }
	rm -f $@ $(ECO_RESULTS)/6_0_eco_nets.txt $(ECO_RESULTS)/6_0_eco_changed.txt $(ECO_RESULTS)/6_0_eco_cells.txt
	cd $(ECO_ROOT) && $(FLOW_ORFS) FLOW_VARIANT=$(ECO_VARIANT) NUM_CORES=$(FLOW_CORES) \
	  DONT_USE_CELLS="$(FLOW_DONT_USE)" ECO_SOURCE=$(FLOW_RESULTS) ECO_EDIT=$(ECO_ROOT)/eco/count_max.tcl \
	  ECO_PATCH_NETLIST=$(ECO_DIR)/patch.json ECO_SYNTH_NETLIST=$(ECO_RESULTS)/1_2_yosys.v \
	  ECO_EXCEPTIONS=$(ECO_DIR)/exceptions.txt ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_ENDPOINT_MARGIN=$(ECO_ENDPOINT_MARGIN) ECO_NET_SLEW_MARGIN=$(ECO_NET_SLEW_MARGIN) \
	  ECO_FREEZE_START=1 ECO_CELL_PREFIX=eco_count_max_ \
	  RUN_SCRIPT=$(ECO_ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco run
	@test -s $@ -a -s $(ECO_RESULTS)/6_0_eco_nets.txt || \
	  { echo "eco: the edit wrote no 6_0_eco_grt.odb and net list in $(ECO_RESULTS)"; exit 1; }

$(ECO_RESULTS)/6_final.gds: $(ECO_STAMPS)/route.sha $(ECO_RESULTS)/6_0_eco_grt.odb
	rm -f $(ECO_RESULTS)/6_1_fill.odb $(ECO_RESULTS)/6_1_fill.sdc
	cd $(ECO_ROOT) && $(FLOW_ORFS) FLOW_VARIANT=$(ECO_VARIANT) NUM_CORES=$(FLOW_ECO_ROUTE_CORES) \
	  DONT_USE_CELLS="$(FLOW_DONT_USE)" ECO_ROUTE_THREADS=$(FLOW_ECO_ROUTE_CORES) ECO_ROUTE_MODE=held ECO_HOLD=$(ECO_HOLD) ECO_ROUTE_ROUNDS=$(ECO_ROUTE_ROUNDS) ECO_CHECK_TILE=$(ECO_CHECK_TILE) ECO_CHECK_FREES=$(ECO_CHECK_FREES) ECO_CHECK_KEEPOUTS=$(ECO_CHECK_KEEPOUTS) ECO_SOURCE=$(FLOW_RESULTS) \
	  RUN_SCRIPT=$(ECO_ROOT)/flow/eco_route.tcl RUN_LOG_NAME_STEM=6_0_eco_route run
	@test -s $(ECO_RESULTS)/6_1_fill.odb -a -s $(ECO_RESULTS)/6_1_fill.sdc || \
	  { echo "eco: the held-wire routing wrote no 6_1_fill.odb and .sdc in $(ECO_RESULTS)"; exit 1; }
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	cd $(ECO_ROOT) && $(FLOW_ORFS) FLOW_VARIANT=$(ECO_VARIANT) NUM_CORES=$(FLOW_ROUTE_CORES) \
	  DONT_USE_CELLS="$(FLOW_DONT_USE)" do-6_report do-gds
	$(PYTHON) $(ECO_ROOT)/scripts/gds_untime.py $@

eco-layout: $(ECO_RESULTS)/6_final.gds

# Judge slew and capacitance on a scratch extraction of the routed ECO,
# which writes no database, before sign-off reads the layout
eco-slew:
	cd $(ECO_ROOT) && $(FLOW_ORFS) FLOW_VARIANT=$(ECO_VARIANT) NUM_CORES=$(FLOW_CORES) \
	  DONT_USE_CELLS="$(FLOW_DONT_USE)" ECO_SLEW_ODB=$(ECO_RESULTS)/6_final.odb ECO_SLEW_SPEF=$(ECO_DIR)/slew.spef \
	  RUN_SCRIPT=$(ECO_ROOT)/scripts/eco_slew.tcl RUN_LOG_NAME_STEM=6_2_eco_slew run

# Run the project's checks on the ECO's layout, netlist and patched RTL; a
# failing check does not stop the others. The floorplan and chain check
# reads the routed layout, and judges utilization on the release's
# placement, which the ECO leaves in place.
ECO_CHECKS_OUT = $(ECO_DIR)/checks
eco-checks: eco-src
	@status=0; \
	echo "eco: floorplan and chain check"; \
	cd $(ECO_ROOT) && CHECK_ODB=$(ECO_RESULTS)/6_final.odb CHECK_UTILIZATION_ODB=$(FLOW_RESULTS)/3_place.odb \
	  CHECK_BASE_ODB=$(FLOW_RESULTS)/6_final.odb CHECK_CONFIG="flow/config.mk flow/floorplan.mk flow/place.mk flow/route.mk" \
	  openroad -no_init -threads 4 -exit scripts/check_floorplan.tcl || { echo "eco: floorplan and chain check FAILED"; status=1; }; \
	echo "eco: slew on a scratch extraction"; \
	$(MAKE) --no-print-directory eco-slew ECO_NAME=$(ECO_NAME) || { echo "eco: slew FAILED"; status=1; }; \
	echo "eco: scan shift"; \
	$(MAKE) --no-print-directory scan-shift NETLIST=$(ECO_RESULTS)/6_final.v SCAN_DIR=$(ECO_DIR)/scan || { echo "eco: scan shift FAILED"; status=1; }; \
	echo "eco: four-state reset simulation of the patched RTL"; \
	$(MAKE) --no-print-directory -C $(ECO_SRC) reset-x || { echo "eco: reset-x FAILED"; status=1; }; \
	echo "eco: layout checks"; \
	$(MAKE) --no-print-directory checks CHECKS_RESULTS=$(ECO_RESULTS) CHECK_PLACE_ODB=$(FLOW_RESULTS)/3_place.odb CHECKS_OUT=$(ECO_CHECKS_OUT) || { echo "eco: checks FAILED"; status=1; }; \
	exit $$status

# Sign the ECO off on its own configuration
eco1-design: $(ECO_DIR)/design.json
eco-signoff: eco1-design
	signoff run signoff/tnr_eco1.toml -j $(SIGNOFF_CORES) --record

$(ECO_DIR)/design.json: $(ECO_DIR)/src.sha eco/design_json.py
	$(PYTHON) eco/design_json.py build/$(ECO_NAME)/src $@
