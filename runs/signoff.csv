name,figure,value
dsu,bench_cycles,36511
dsu,bench_latency_cycles,38
dsu,bench_pixels_per_kcycle,1000
dsu,cell_area_um2,1.20472e+06
dsu,core_area_um2,6.37013e+06
dsu,die_area_um2,6.48187e+06
dsu,excepted_endpoints,450
dsu,exceptions,14
dsu,hold_slack_ns,0.145044
dsu,max_delays_ns,30
dsu,period_ns,12.5
dsu,power_mw,225.593
dsu,setup_slack_ns,-0.281373
dsu,synth_cells,101395
dsu,timed_endpoints,84168
dsu,wire_length_um,5.22054e+06
