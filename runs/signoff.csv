name,figure,value
ncal,bench_idle_end_ns,2883
ncal,bench_idle_start_ns,1883
ncal,bench_samples_per_cycle,4
ncal,bench_window_end_ns,4534
ncal,bench_window_start_ns,1814
ncal,cell_area_um2,9569.99
ncal,core_area_um2,21450.1
ncal,die_area_um2,22760.2
ncal,excepted_endpoints,1160
ncal,exceptions,14
ncal,hold_slack_ns,0.003649
ncal,max_delays_ns,5.83333
ncal,period_ns,0.833333
ncal,power_mw,81.0897
ncal,setup_slack_ns,0.023252
ncal,synth_cells,60985
ncal,timed_endpoints,42446
ncal,wire_length_um,291778
