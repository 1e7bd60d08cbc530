name,figure,value
cmd,bench_cycles,128705
cmd,bench_fit_ns,17620
cmd,bench_idle_end_ns,7319
cmd,bench_idle_start_ns,303
cmd,bench_samples_per_kcycle,1000
cmd,cell_area_um2,17268.3
cmd,core_area_um2,62434.5
cmd,die_area_um2,65195.1
cmd,excepted_endpoints,764
cmd,exceptions,10
cmd,hold_slack_ns,0.003833
cmd,max_delays_ns,0.877
cmd,period_ns,0.877
cmd,power_mw,121.28
cmd,setup_slack_ns,0.007327
cmd,synth_cells,99696
cmd,timed_endpoints,91094
cmd,wire_length_um,776737
