# Routing and final settings

# Repair antennas after global and after detailed routing
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# Give M8 and M9 resistance before the final drop analysis
export PRE_FINAL_REPORT_TCL = $(PROJECT_ROOT)/flow/layer_rc.tcl

# Global routing layer capacities and clock layers
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/pre_grt.tcl

# Write the router's violations after every iteration, so that the first
# iterations can be read by type, layer and place. End at the 20th pass: the
# rehearsal reached its last 6 violations at the 7th and spent 57 more passes
# on them. These arguments replace the flow's own; the platform sets none
# of the options that they would carry.
export DETAILED_ROUTE_ARGS = -verbose 1 -drc_report_iter_step 1 -droute_end_iter 20
