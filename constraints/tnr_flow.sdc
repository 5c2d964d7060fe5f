# Implementation constraints

set core_period 909
set apb_period 10000
source constraints/tnr_clocks.sdc

# Keep the reset synchronizers in use. In the shift mode test_mode hands
# every flop's reset to the pins, which the tester then holds inactive, so the
# bypass has no path to time; at the core period it would fail by the whole
# clock insertion delay and draw repair onto the reset tree.
set_case_analysis 0 [get_ports test_mode]

# Leave scan_en free, so that repair sees the scan shift paths (for hold) as
# well as the function
source constraints/tnr_ports.sdc
source constraints/tnr_exceptions.sdc

# Ask 20 ps more hold of the core scan inputs than sign-off does. Each chain
# head is an ungated port register, which may lie up to 45 ps after the port
# registers' mean arrival that the budget counts from, and after detailed
# routing one such path missed hold at FF by 5.4 ps although the repair at
# global routing had held it to the 10 ps margin. Setup on these ports has
# hundreds of ps to spare.
set_input_delay {*}$core_arrival -min -20 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]
                                                      scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9]
                                                      scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]

# Time scan_en from the clock edge itself. It never changes during a
# functional capture, where sign-off holds it by case analysis, and shift runs
# at 10 ns, so its 30% port budget at the core period would only grow the tree
# that fans it out to every scan flop.
set_input_delay {*}$core_arrival -max 0 [get_ports {scan_en test_mode}]

# Bound scan_en to a third of the shift period instead of the crossing bound.
# Its clk_core input delay makes its paths into clk_apb flops crossings, and
# after the tree that delay carries the mean clock insertion, which the
# crossing bound of one core period cannot absorb.
set_max_delay 3000 -from [get_ports scan_en]
