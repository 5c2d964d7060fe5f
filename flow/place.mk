# Placement settings

# Spread the cells over the whole free core. The lower bound is the padded
# cells' share of the free core area; the flow adds 5% of what is left.
# At a fixed 0.55 the cells filled about two thirds of the free core, and
# the router's first pass spent most of its 48 minutes on M2 end-of-line
# rules between neighbouring cells' pins in the packed north.
export PLACE_DENSITY_LB_ADDON = 0.05

# Keep one site free on each side of every cell, for pin access on M2
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 1

export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_DETAIL_PLACE_TCL = $(PROJECT_ROOT)/flow/post_place.tcl

# Repair slew and capacitance with 20% margin. Extracted slews ran up to 8%
# over the estimates: 0.345 ns against 0.32 ns at the far end of a single
# long wire.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# Clone the clock gates, stitch the scan chains and build the scan enable
# tree once the cells have their places
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/post_global_place.tcl

# Buffer the ports with a plain buffer. Left to choose, buffer_ports takes
# the weakest free buffer, which is the HB3 delay cell that hold repair needs.
export BUFFER_PORTS_ARGS = -buffer_cell BUFx2_ASAP7_75t_L
