name,figure,value
cmd,bench_cycles,128704
cmd,bench_fit_ns,17620
cmd,bench_idle_end_ns,7319
cmd,bench_idle_start_ns,303
cmd,bench_samples_per_kcycle,1000
cmd,cell_area_um2,18416.6
cmd,core_area_um2,62434.5
cmd,die_area_um2,65195.1
cmd,excepted_endpoints,764
cmd,exceptions,10
cmd,hold_slack_ns,0.005055
cmd,max_delays_ns,0.877
cmd,period_ns,0.877
cmd,power_mw,121.44
cmd,setup_slack_ns,0.013725
cmd,synth_cells,105816
cmd,timed_endpoints,96784
cmd,wire_length_um,817149
cmd_eco,bench_cycles,128708
cmd_eco,bench_fit_ns,16917
cmd_eco,bench_idle_end_ns,7030
cmd_eco,bench_idle_start_ns,294
cmd_eco,bench_samples_per_kcycle,1000
cmd_eco,cell_area_um2,18418.7
cmd_eco,core_area_um2,62434.5
cmd_eco,die_area_um2,65195.1
cmd_eco,eco_disturbance_pct,0.0199051
cmd_eco,excepted_endpoints,764
cmd_eco,exceptions,10
cmd_eco,hold_slack_ns,0.006694
cmd_eco,max_delays_ns,1.7187
cmd_eco,period_ns,0.8417
cmd_eco,power_mw,124.333
cmd_eco,setup_slack_ns,0.020068
cmd_eco,synth_cells,105816
cmd_eco,timed_endpoints,96784
cmd_eco,wire_length_um,817069
