# Clock gate clones, scan chains and scan enable tree

source $::env(PROJECT_ROOT)/flow/clock_gates.tcl
source $::env(PROJECT_ROOT)/flow/scan_stitch.tcl
source $::env(PROJECT_ROOT)/flow/scan_enable.tcl
