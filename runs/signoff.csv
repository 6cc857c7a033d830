name,figure,value
ncal,bench_idle_end_ns,2883
ncal,bench_idle_start_ns,1883
ncal,bench_samples_per_cycle,4
ncal,bench_window_end_ns,4678
ncal,bench_window_start_ns,1957
ncal,cell_area_um2,9571.2
ncal,core_area_um2,21450.1
ncal,die_area_um2,22760.2
ncal,excepted_endpoints,1160
ncal,exceptions,14
ncal,hold_slack_ns,0.003703
ncal,max_delays_ns,5.83333
ncal,period_ns,0.833333
ncal,power_mw,80.5165
ncal,setup_slack_ns,0.023767
ncal,synth_cells,60796
ncal,timed_endpoints,42446
ncal,wire_length_um,299068
ncal_basis,bench_idle_end_ns,2934
ncal_basis,bench_idle_start_ns,1935
ncal_basis,bench_samples_per_cycle,4
ncal_basis,bench_window_end_ns,4678
ncal_basis,bench_window_start_ns,1957
ncal_basis,cell_area_um2,9854.23
ncal_basis,core_area_um2,21450.1
ncal_basis,die_area_um2,22760.2
ncal_basis,excepted_endpoints,1692
ncal_basis,exceptions,14
ncal_basis,hold_slack_ns,0.003723
ncal_basis,max_delays_ns,5.83333
ncal_basis,period_ns,0.833333
ncal_basis,power_mw,81.4052
ncal_basis,setup_slack_ns,0.02564
ncal_basis,synth_cells,62394
ncal_basis,timed_endpoints,43942
ncal_basis,wire_length_um,316323
ncal_fast,bench_idle_end_ns,2803
ncal_fast,bench_idle_start_ns,1880
ncal_fast,bench_samples_per_cycle,4
ncal_fast,bench_window_end_ns,4389
ncal_fast,bench_window_start_ns,1869
ncal_fast,cell_area_um2,10061.4
ncal_fast,core_area_um2,22340.6
ncal_fast,die_area_um2,23677.3
ncal_fast,excepted_endpoints,1692
ncal_fast,exceptions,14
ncal_fast,hold_slack_ns,0.001778
ncal_fast,max_delays_ns,5.76923
ncal_fast,period_ns,0.769231
ncal_fast,power_mw,89.2849
ncal_fast,setup_slack_ns,0.01995
ncal_fast,synth_cells,63854
ncal_fast,timed_endpoints,43942
ncal_fast,wire_length_um,311592
ncal_grid,bench_idle_end_ns,2934
ncal_grid,bench_idle_start_ns,1935
ncal_grid,bench_samples_per_cycle,4
ncal_grid,bench_window_end_ns,4678
ncal_grid,bench_window_start_ns,1957
ncal_grid,cell_area_um2,9854.23
ncal_grid,core_area_um2,21450.1
ncal_grid,die_area_um2,22760.2
ncal_grid,excepted_endpoints,1692
ncal_grid,exceptions,14
ncal_grid,hold_slack_ns,0.003723
ncal_grid,max_delays_ns,5.83333
ncal_grid,period_ns,0.833333
ncal_grid,power_mw,81.4052
ncal_grid,setup_slack_ns,0.02564
ncal_grid,synth_cells,62394
ncal_grid,timed_endpoints,43942
ncal_grid,wire_length_um,316323
ncal_metal,bench_idle_end_ns,2883
ncal_metal,bench_idle_start_ns,1883
ncal_metal,bench_samples_per_cycle,4
ncal_metal,bench_window_end_ns,4678
ncal_metal,bench_window_start_ns,1957
ncal_metal,cell_area_um2,9571.2
ncal_metal,core_area_um2,21450.1
ncal_metal,die_area_um2,22760.2
ncal_metal,excepted_endpoints,1160
ncal_metal,exceptions,14
ncal_metal,hold_slack_ns,0.003703
ncal_metal,max_delays_ns,5.83333
ncal_metal,period_ns,0.833333
ncal_metal,power_mw,80.5166
ncal_metal,setup_slack_ns,0.023767
ncal_metal,synth_cells,60796
ncal_metal,timed_endpoints,42446
ncal_metal,wire_length_um,299069
