name,figure,value
cmd,bench_cycles,128704
cmd,bench_fit_ns,17619
cmd,bench_idle_end_ns,7319
cmd,bench_idle_start_ns,303
cmd,bench_samples_per_kcycle,1000
cmd,cell_area_um2,18129
cmd,core_area_um2,62125.5
cmd,die_area_um2,66626.4
cmd,excepted_endpoints,764
cmd,exceptions,10
cmd,hold_slack_ns,-0.022749
cmd,max_delays_ns,0.877
cmd,period_ns,0.877
cmd,power_mw,125.01
cmd,setup_slack_ns,-0.247445
cmd,synth_cells,99144
cmd,timed_endpoints,89746
cmd,wire_length_um,770870
