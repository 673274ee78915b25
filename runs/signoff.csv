name,figure,value
tce,bench_cycles_per_line,2
tce,bench_write_hit_latency,4
tce,cell_area_um2,11961.3
tce,core_area_um2,32715
tce,die_area_um2,33696.3
tce,excepted_endpoints,3852
tce,exceptions,14
tce,hold_slack_ns,0.006372
tce,max_delays_ns,15.69
tce,period_ns,0.69
tce,power_mw,121.187
tce,setup_slack_ns,0.019633
tce,synth_cells,72324
tce,timed_endpoints,74085
tce,wire_length_um,669711
