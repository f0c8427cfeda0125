name,figure,value
shingle,bench_event_rate_meps,115.002
shingle,bench_fuse_cycles,519
shingle,bench_power_window_end_ns,136611
shingle,bench_power_window_start_ns,132108
shingle,cell_area_um2,517672
shingle,core_area_um2,3.85255e+06
shingle,die_area_um2,7.7745e+06
shingle,excepted_endpoints,17332
shingle,exceptions,17
shingle,hold_slack_ns,0.057163
shingle,max_delays_ns,8.695
shingle,period_ns,8.695
shingle,power_mw,122.543
shingle,setup_slack_ns,0.673885
shingle,synth_cells,20033
shingle,timed_endpoints,56062
shingle,wire_length_um,2.52676e+06
