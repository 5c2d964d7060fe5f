# Clock tree settings

export CTS_BUF_LIST = BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L
export PRE_CTS_TCL = $(PROJECT_ROOT)/flow/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/post_cts.tcl
export TNR_SDC = $(SDC_FILE)

# Repair margins, for the tree and global routing. Sign-off's hold
# uncertainty of 10 ps is already in the constraints. The fourth pass,
# repaired to 5 ps, read 16 hold endpoints at FF down to -5.3 ps after
# routing and extraction, and 1,562 endpoints within 10 ps, so hold is
# repaired to 10 ps. A margin of 15 ps on an earlier tree put an HB4 on
# 11,744 scan inputs.
export HOLD_SLACK_MARGIN = 10
# Setup is repaired to 30 ps. The rehearsal lost 31 ps from global routing
# (-6.5 ps) to the routed, extracted layout (-37.8 ps) on its AXI input paths,
# and the fourth pass 22 ps (+20 ps to -2.0 ps at axr_rvalid).
export SETUP_SLACK_MARGIN = 30
