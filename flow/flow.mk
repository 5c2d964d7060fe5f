# Flow stages for tnr

FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_VARIANT ?= base
FLOW_WORK = $(FLOW_ROOT)/build/flow
FLOW_RESULTS = $(FLOW_WORK)/results/asap7/tnr/$(FLOW_VARIANT)
FLOW_STAMPS = $(FLOW_WORK)/stamps/$(FLOW_VARIANT)
FLOW_ECO_VARIANT = $(FLOW_VARIANT)_eco
FLOW_ECO_RESULTS = $(FLOW_WORK)/results/asap7/tnr/$(FLOW_ECO_VARIANT)
FLOW_ECO_STAMPS = $(FLOW_WORK)/stamps/$(FLOW_ECO_VARIANT)
FLOW_RTL ?= rtl/tnr_pkg.sv $(filter-out rtl/tnr_pkg.sv,$(patsubst $(FLOW_ROOT)/%,%,$(sort $(wildcard $(FLOW_ROOT)/rtl/*_pkg.sv)))) \
  $(filter-out %_pkg.sv,$(patsubst $(FLOW_ROOT)/%,%,$(sort $(wildcard $(FLOW_ROOT)/rtl/*.sv))))

# Cells that stages may not use. The platform sets DONT_USE_CELLS after the
# design's config, so it goes on make's command line. DFFHQx4 has no scan
# twin. Synthesis maps to LVT alone, and repair lifts critical cells to SLVT;
# it also keeps SDF* out until the flops are swapped. Flops stay LVT. RVT is
# read only for the ports' driving cell. The platform bars every weak xp cell; the HB delay
# cells among them stay free for hold repair, which otherwise strings up to
# ten BUFx2 on an input.
FLOW_XP_CELLS := $(sort $(shell zcat -f $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_LVT_SS_*.lib* | \
  sed -n 's/^ *cell (\([A-Z0-9]*xp[0-9]*\)_ASAP7_75t_L).*/\1/p' | grep -v '^HB'))
FLOW_DONT_USE = *x1p*_ASAP7* $(addsuffix _ASAP7*,$(FLOW_XP_CELLS)) ICG* DFFHQx4_ASAP7_75t_* *_ASAP7_75t_R \
  SDF*_ASAP7_75t_SL DFF*_ASAP7_75t_SL
FLOW_DONT_USE_SYNTH = $(FLOW_DONT_USE) SDF* *_ASAP7_75t_SL

# Thread counts, fixed so that a stage repeats exactly. The tree, its
# repair and routing take eight.
FLOW_CORES = 4
FLOW_ROUTE_CORES = 8

# The ECO routes in a session of its own, as the route stage does. Beside
# the repair's timing graph and parasitics, its router grew past 43 GB on 6
# threads.
FLOW_ECO_ROUTE_CORES = 8

# Route the ECO in full, from the guides: routing only its own nets among
# the standing wires marked over a million violations (flow/eco_route.tcl)
FLOW_ECO_ROUTE_MODE = full

FLOW_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_ROOT)/flow/config.mk WORK_HOME=$(FLOW_WORK) \
  FLOW_VARIANT=$(FLOW_VARIANT) VERILOG_FILES="$(addprefix $(FLOW_ROOT)/,$(FLOW_RTL))" \
  $(FLOW_ARGS)

# Inputs of each stage. A stage's settings file and hooks count for that
# stage alone; config.mk counts for all, through synthesis.
FLOW_CONSTRAINTS = $(sort $(wildcard $(FLOW_ROOT)/constraints/*.sdc)) /opt/signoff/sdc.tcl
FLOW_INPUTS_SYNTH = $(FLOW_RTL) $(FLOW_CONSTRAINTS) flow/config.mk flow/synth_names.tcl
FLOW_INPUTS_FLOORPLAN = flow/floorplan.mk flow/dont_use.tcl flow/pins.tcl flow/macros.tcl \
  flow/scan_swap.tcl flow/pdn.tcl flow/check_supply.tcl
FLOW_INPUTS_PLACE = flow/place.mk flow/post_global_place.tcl flow/clock_gates.tcl flow/clusters.tcl flow/scan_stitch.tcl \
  flow/scan_enable.tcl flow/post_place.tcl
FLOW_INPUTS_CTS = flow/cts.mk flow/pre_cts.tcl flow/clusters.tcl flow/post_cts.tcl flow/scan_stitch.tcl
FLOW_INPUTS_ROUTE = flow/route.mk flow/pre_grt.tcl
FLOW_INPUTS_FINAL = flow/layer_rc.tcl
FLOW_INPUTS_ECO = flow/eco.tcl flow/eco_route.tcl

# Rewrite a stamp only when the hash of its inputs changes, so that a stage
# reruns on a change of content and never on a date alone.
define flow_stamp
	@mkdir -p $(@D)
	@cd $(FLOW_ROOT) && { sha256sum $(1) | sed "s| $(FLOW_ROOT)/| |"; echo '$(2)'; yosys -V; openroad -version 2>/dev/null | head -1; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "flow: inputs of $(basename $(@F)) changed"; fi
endef

.PHONY: flow-synth flow-floorplan flow-place flow-cts flow-grt flow-route flow-final flow-gds
.PHONY: flow-views flow-check flow-early flow-eco FLOW_FORCE

$(FLOW_STAMPS)/synth.sha: FLOW_FORCE
	@test -n "$(FLOW_XP_CELLS)" || { echo "flow: found no xp cells in the kit's Liberty"; exit 1; }
	$(call flow_stamp,$(FLOW_INPUTS_SYNTH),$(FLOW_DONT_USE_SYNTH) $(FLOW_ARGS))

$(FLOW_STAMPS)/floorplan.sha: $(FLOW_STAMPS)/synth.sha FLOW_FORCE
	$(call flow_stamp,$< $(FLOW_INPUTS_FLOORPLAN),$(FLOW_DONT_USE) $(FLOW_CORES))

$(FLOW_STAMPS)/place.sha: $(FLOW_STAMPS)/floorplan.sha FLOW_FORCE
	$(call flow_stamp,$< $(FLOW_INPUTS_PLACE),place)

$(FLOW_STAMPS)/cts.sha: $(FLOW_STAMPS)/place.sha FLOW_FORCE
	$(call flow_stamp,$< $(FLOW_INPUTS_CTS),cts $(FLOW_ROUTE_CORES))

$(FLOW_STAMPS)/grt.sha: $(FLOW_STAMPS)/cts.sha FLOW_FORCE
	$(call flow_stamp,$< $(FLOW_INPUTS_ROUTE),grt $(FLOW_ROUTE_CORES))

$(FLOW_STAMPS)/route.sha: $(FLOW_STAMPS)/grt.sha FLOW_FORCE
	$(call flow_stamp,$<,route)

$(FLOW_STAMPS)/final.sha: $(FLOW_STAMPS)/route.sha FLOW_FORCE
	$(call flow_stamp,$< $(FLOW_INPUTS_FINAL),final)

$(FLOW_ECO_STAMPS)/eco.sha: $(FLOW_STAMPS)/final.sha FLOW_FORCE
	$(call flow_stamp,$< $(FLOW_INPUTS_ECO),eco $(FLOW_CORES) $(FLOW_ECO_ROUTE_CORES) $(FLOW_ROUTE_CORES) $(FLOW_ECO_ROUTE_MODE))

# Synthesis at the slow corner
$(FLOW_RESULTS)/1_synth.odb: $(FLOW_STAMPS)/synth.sha
	cd $(FLOW_ROOT) && $(FLOW_ORFS) NUM_CORES=$(FLOW_CORES) DONT_USE_CELLS="$(FLOW_DONT_USE_SYNTH)" \
	  do-yosys-canonicalize do-yosys do-1_synth

# Floorplan, macros, pins, scan swap, taps and grid
$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_STAMPS)/floorplan.sha | $(FLOW_RESULTS)/1_synth.odb
	cd $(FLOW_ROOT) && $(FLOW_ORFS) NUM_CORES=$(FLOW_CORES) DONT_USE_CELLS="$(FLOW_DONT_USE)" do-floorplan

# Global placement, scan stitching, repair and legalization
$(FLOW_RESULTS)/3_place.odb: $(FLOW_STAMPS)/place.sha | $(FLOW_RESULTS)/2_floorplan.odb
	cd $(FLOW_ROOT) && $(FLOW_ORFS) NUM_CORES=$(FLOW_CORES) DONT_USE_CELLS="$(FLOW_DONT_USE)" do-place

# Clock tree and its timing repair
$(FLOW_RESULTS)/4_cts.odb: $(FLOW_STAMPS)/cts.sha | $(FLOW_RESULTS)/3_place.odb
	cd $(FLOW_ROOT) && $(FLOW_ORFS) NUM_CORES=$(FLOW_ROUTE_CORES) DONT_USE_CELLS="$(FLOW_DONT_USE)" do-cts

# Global routing and its timing repair
$(FLOW_RESULTS)/5_1_grt.odb: $(FLOW_STAMPS)/grt.sha | $(FLOW_RESULTS)/4_cts.odb
	cd $(FLOW_ROOT) && $(FLOW_ORFS) NUM_CORES=$(FLOW_ROUTE_CORES) DONT_USE_CELLS="$(FLOW_DONT_USE)" do-5_1_grt

# Detailed routing, antenna repair and filler
$(FLOW_RESULTS)/5_route.odb: $(FLOW_STAMPS)/route.sha | $(FLOW_RESULTS)/5_1_grt.odb
	cd $(FLOW_ROOT) && $(FLOW_ORFS) NUM_CORES=$(FLOW_ROUTE_CORES) DONT_USE_CELLS="$(FLOW_DONT_USE)" \
	  do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# Final database, netlist, extraction and report
$(FLOW_RESULTS)/6_final.odb: $(FLOW_STAMPS)/final.sha | $(FLOW_RESULTS)/5_route.odb
	cd $(FLOW_ROOT) && $(FLOW_ORFS) NUM_CORES=$(FLOW_ROUTE_CORES) DONT_USE_CELLS="$(FLOW_DONT_USE)" do-finish

# Layout stream, with the writer's dates cleared so that a rebuild of the
# same layout gives the same bytes
$(FLOW_RESULTS)/6_final.gds: $(FLOW_RESULTS)/6_final.odb
	cd $(FLOW_ROOT) && $(FLOW_ORFS) NUM_CORES=$(FLOW_ROUTE_CORES) do-gds
	$(PYTHON) $(FLOW_ROOT)/scripts/gds_untime.py $@

# Timing ECO on the final layout, as a variant of its own that the flow's
# final report and stream then finish. The repair session writes the
# repaired placement with its guides (6_0_eco_grt.odb), and a second session
# routes it in detail and fills it (flow/eco_route.tcl). The ECO stands in
# for the fill step (6_1_fill.odb). It never remakes the variant's
# 6_final.odb: on a layout older than its stamps, that would start the flow
# again from synthesis. ECO_STOP_BEFORE_DRT=1 ends it ahead of detailed
# routing, and the stage then fails, since no layout was written. The
# variant takes the base's synthesis, which sign-off reads with its layout.
$(FLOW_ECO_RESULTS)/6_final.gds: $(FLOW_ECO_STAMPS)/eco.sha
	@test -s $(FLOW_RESULTS)/6_final.odb -a -s $(FLOW_RESULTS)/6_final.sdc || \
	  { echo "flow: no final layout in $(FLOW_RESULTS); run make flow-final first"; exit 1; }
	rm -f $(FLOW_ECO_RESULTS)/6_0_eco_grt.odb $(FLOW_ECO_RESULTS)/6_1_fill.odb $(FLOW_ECO_RESULTS)/6_1_fill.sdc
	cd $(FLOW_ROOT) && $(FLOW_ORFS) FLOW_VARIANT=$(FLOW_ECO_VARIANT) NUM_CORES=$(FLOW_CORES) \
	  DONT_USE_CELLS="$(FLOW_DONT_USE)" ECO_SOURCE=$(FLOW_RESULTS) \
	  RUN_SCRIPT=$(FLOW_ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco run
	@test -s $(FLOW_ECO_RESULTS)/6_0_eco_grt.odb -a -s $(FLOW_ECO_RESULTS)/6_0_eco_grt.sdc || \
	  { echo "flow: the ECO wrote no 6_0_eco_grt.odb and .sdc in $(FLOW_ECO_RESULTS)"; exit 1; }
	@test -z "$(ECO_STOP_BEFORE_DRT)" -o "$(ECO_STOP_BEFORE_DRT)" = 0 || \
	  { echo "flow: the ECO stopped ahead of detailed routing (ECO_STOP_BEFORE_DRT)"; exit 1; }
	cd $(FLOW_ROOT) && $(FLOW_ORFS) FLOW_VARIANT=$(FLOW_ECO_VARIANT) NUM_CORES=$(FLOW_ECO_ROUTE_CORES) \
	  DONT_USE_CELLS="$(FLOW_DONT_USE)" ECO_ROUTE_THREADS=$(FLOW_ECO_ROUTE_CORES) ECO_ROUTE_MODE=$(FLOW_ECO_ROUTE_MODE) \
	  RUN_SCRIPT=$(FLOW_ROOT)/flow/eco_route.tcl RUN_LOG_NAME_STEM=6_0_eco_route run
	@test -s $(FLOW_ECO_RESULTS)/6_1_fill.odb -a -s $(FLOW_ECO_RESULTS)/6_1_fill.sdc || \
	  { echo "flow: the ECO wrote no 6_1_fill.odb and .sdc in $(FLOW_ECO_RESULTS)"; exit 1; }
	cp $(FLOW_ECO_RESULTS)/6_1_fill.sdc $(FLOW_ECO_RESULTS)/6_final.sdc
	cp $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_ECO_RESULTS)/1_2_yosys.v
	cd $(FLOW_ROOT) && $(FLOW_ORFS) FLOW_VARIANT=$(FLOW_ECO_VARIANT) NUM_CORES=$(FLOW_ROUTE_CORES) \
	  DONT_USE_CELLS="$(FLOW_DONT_USE)" do-6_report do-gds
	$(PYTHON) $(FLOW_ROOT)/scripts/gds_untime.py $@

# Hand-off abstract and timing views, one corner a session, so that the fast
# view never takes the slow corner's delays
$(FLOW_RESULTS)/tnr.lef: $(FLOW_RESULTS)/6_final.odb
	cd $(FLOW_ROOT) && for corner in slow fast; do \
	  $(FLOW_ORFS) NUM_CORES=$(FLOW_CORES) CORNERS=$$corner do-generate_abstract || exit 1; \
	done

flow-synth: $(FLOW_RESULTS)/1_synth.odb
flow-floorplan: $(FLOW_RESULTS)/2_floorplan.odb
flow-place: $(FLOW_RESULTS)/3_place.odb
flow-cts: $(FLOW_RESULTS)/4_cts.odb
flow-grt: $(FLOW_RESULTS)/5_1_grt.odb
flow-route: $(FLOW_RESULTS)/5_route.odb
flow-final: $(FLOW_RESULTS)/6_final.odb
flow-gds: $(FLOW_RESULTS)/6_final.gds
flow-views: $(FLOW_RESULTS)/tnr.lef $(FLOW_RESULTS)/6_final.gds
flow-eco: $(FLOW_ECO_RESULTS)/6_final.gds

# Hold the placed design to the floorplan
flow-check: $(FLOW_RESULTS)/3_place.odb
	cd $(FLOW_ROOT) && CHECK_ODB=$(FLOW_RESULTS)/3_place.odb \
	  CHECK_CONFIG="flow/config.mk flow/floorplan.mk flow/place.mk flow/route.mk" \
	  openroad -no_init -threads 4 -exit scripts/check_floorplan.tcl

# Check the constraints and taps on the placed design
flow-early: $(FLOW_RESULTS)/3_place.odb
	cd $(FLOW_ROOT) && signoff run signoff/tnr.toml --early $(FLOW_RESULTS)/3_place.odb
