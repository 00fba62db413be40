name,figure,value
dsu,bench_cycles,36511
dsu,bench_latency_cycles,38
dsu,bench_pixels_per_kcycle,1000
dsu,cell_area_um2,1.24985e+06
dsu,core_area_um2,6.37013e+06
dsu,die_area_um2,6.48187e+06
dsu,excepted_endpoints,448
dsu,exceptions,14
dsu,hold_slack_ns,0.12174
dsu,max_delays_ns,30
dsu,period_ns,12.5
dsu,power_mw,230.042
dsu,setup_slack_ns,-0.441018
dsu,synth_cells,117293
dsu,timed_endpoints,84167
dsu,wire_length_um,5.42705e+06
