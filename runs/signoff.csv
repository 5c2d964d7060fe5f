name,figure,value
tnr,bench_latency_cycles,14
tnr,bench_pixels_per_cycle,2.386
tnr,cell_area_um2,14265.7
tnr,core_area_um2,45820
tnr,die_area_um2,46749.4
tnr,excepted_endpoints,5912
tnr,exceptions,13
tnr,hold_slack_ns,0.002838
tnr,max_delays_ns,0.909
tnr,period_ns,0.909
tnr,power_mw,86.5912
tnr,setup_slack_ns,0.004985
tnr,synth_cells,96135
tnr,timed_endpoints,65771
tnr,wire_length_um,833953
