name,figure,value
tnr,bench_latency_cycles,14
tnr,bench_pixels_per_cycle,2.387
tnr,cell_area_um2,14208.5
tnr,core_area_um2,45820
tnr,die_area_um2,46749.4
tnr,excepted_endpoints,6398
tnr,exceptions,13
tnr,hold_slack_ns,0.003329
tnr,max_delays_ns,10.909
tnr,period_ns,0.909
tnr,power_mw,86.6393
tnr,setup_slack_ns,0.018959
tnr,synth_cells,95811
tnr,timed_endpoints,82861
tnr,wire_length_um,833986
tnr_eco1,bench_latency_cycles,14
tnr_eco1,bench_pixels_per_cycle,2.386
tnr_eco1,cell_area_um2,14297.5
tnr_eco1,core_area_um2,45820
tnr_eco1,die_area_um2,46749.4
tnr_eco1,excepted_endpoints,5946
tnr_eco1,exceptions,13
tnr_eco1,hold_slack_ns,0.002838
tnr_eco1,max_delays_ns,0.909
tnr_eco1,period_ns,0.909
tnr_eco1,power_mw,86.6219
tnr_eco1,setup_slack_ns,0.004595
tnr_eco1,synth_cells,95565
tnr_eco1,timed_endpoints,65804
tnr_eco1,wire_length_um,838707
