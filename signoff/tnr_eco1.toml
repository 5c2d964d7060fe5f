# Guaviare-TNR count ceiling ECO sign-off configuration

include = ["signoff/tnr.limits.toml", "signoff/tnr.bumps.toml", "signoff/tnr.common.toml"]
design = "build/eco1/design.json"
patience = 4

[vars]
variant = "base_eco1"
stage = "6_final"

[files]
synth = "build/flow/results/asap7/tnr/$variant/1_2_yosys.v"
odb = "build/flow/results/asap7/tnr/$variant/$stage.odb"
gds = "build/flow/results/asap7/tnr/$variant/6_final.gds"

# Hold the released layout: pins, outline, placement and clock tree
[frozen]
start = "build/flow/results/asap7/tnr/base/6_final.odb"
keep = ["pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["regs/count_max*", "regs/cfg_count_max*"]
reason = "the ECO adds the eight COUNT_MAX flops as sinks of existing clock leaves, each stitched into a scan chain of 975; its patch logic and repair cells (eco_count_max_*) go into free rows, move no start cell and change no clock cell"

# Move no start cell
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

# Reroute no more nets than the ECO's own: the 368 nets that the edit and
# repair change (6_0_eco_nets.txt beside the ECO's results) and the 347 held
# nets whose wiring crosses a new cell on the cell's layers or within a
# track of its pins, which the held-wire router frees before its first
# round (6_0_eco_freed.txt), 715 in all (runs/eco1.rst)
[[goal]]
figure = "nets_rerouted"
max = 715
