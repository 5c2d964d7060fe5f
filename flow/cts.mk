# Clock tree settings

export CTS_BUF_LIST = BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L
export PRE_CTS_TCL = $(PROJECT_ROOT)/flow/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/post_cts.tcl
export TNR_SDC = $(SDC_FILE)

# Repair margins, for the tree and global routing. Sign-off's hold
# uncertainty of 10 ps is already in the constraints. A margin of 15 ps put an
# HB4 on 11,744 scan inputs, where a neighbour's clock to QN (about 25 ps at
# FF) against an SI hold time under 12 ps leaves about 10 ps without skew.
export HOLD_SLACK_MARGIN = 5
# Setup is repaired to 20 ps: the rehearsal lost 31 ps from global routing
# (-6.5 ps) to the routed, extracted layout (-37.8 ps) on its AXI input paths.
export SETUP_SLACK_MARGIN = 20
