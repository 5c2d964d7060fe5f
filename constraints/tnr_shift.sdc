# Scan shift mode constraints

set core_period 10000
set apb_period 10000
source constraints/tnr_clocks.sdc

# Bypass the reset synchronizers with the reset pins, as the tester drives them
set_case_analysis 1 [get_ports test_mode]

# Hold both resets inactive, as the tester does while it shifts
set_case_analysis 1 [get_ports {rst_core_n rst_apb_n}]

source constraints/tnr_ports.sdc
source constraints/tnr_exceptions.sdc

# Time scan_en against clk_apb at the APB chain's registers
# In shift both clocks run at the shift period from the tester, and scan_en
# counts against clk_core, so its paths into clk_apb registers are crossings.
# Bound them by the shift period in place of the crossing bound, which its 3 ns
# budget alone would exceed.
set_max_delay $apb_period -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks clk_apb]
