name,figure,value
dsu,bench_cycles,36511
dsu,bench_latency_cycles,38
dsu,bench_pixels_per_kcycle,1000
dsu,cell_area_um2,1.24887e+06
dsu,core_area_um2,6.37013e+06
dsu,die_area_um2,6.48187e+06
dsu,excepted_endpoints,448
dsu,exceptions,14
dsu,hold_slack_ns,0.146093
dsu,max_delays_ns,30
dsu,period_ns,12.5
dsu,power_mw,227.766
dsu,setup_slack_ns,0.007971
dsu,synth_cells,120459
dsu,timed_endpoints,84167
dsu,wire_length_um,5.47634e+06
