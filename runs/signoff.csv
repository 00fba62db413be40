name,figure,value
dsu,bench_cycles,36510
dsu,bench_latency_cycles,38
dsu,bench_pixels_per_kcycle,1000
dsu,cell_area_um2,1.19271e+06
dsu,core_area_um2,6.37013e+06
dsu,die_area_um2,6.48187e+06
dsu,excepted_endpoints,448
dsu,exceptions,14
dsu,hold_slack_ns,0.13779
dsu,max_delays_ns,30
dsu,period_ns,12.5
dsu,power_mw,228.559
dsu,setup_slack_ns,-0.758039
dsu,synth_cells,100185
dsu,timed_endpoints,84063
dsu,wire_length_um,4.81792e+06
dsu,bench_cycles,36511
dsu,cell_area_um2,1.20289e+06
dsu,core_area_um2,6.39135e+06
dsu,die_area_um2,6.50497e+06
dsu,hold_slack_ns,0.100061
dsu,power_mw,229.197
dsu,setup_slack_ns,-3.25055
dsu,synth_cells,101395
dsu,timed_endpoints,84167
dsu,wire_length_um,4.97342e+06
