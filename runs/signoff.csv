name,figure,value
tce,bench_cycles_per_line,2
tce,bench_write_hit_latency,4
tce,cell_area_um2,11668.4
tce,core_area_um2,32715
tce,die_area_um2,33696.3
tce,excepted_endpoints,3720
tce,exceptions,14
tce,hold_slack_ns,0.008649
tce,max_delays_ns,15.69
tce,period_ns,0.69
tce,power_mw,121.221
tce,setup_slack_ns,0.020004
tce,synth_cells,72324
tce,timed_endpoints,74085
tce,wire_length_um,714087
