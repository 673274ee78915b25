name,figure,value
tce,bench_cycles_per_line,2
tce,bench_write_hit_latency,4
tce,cell_area_um2,12034.7
tce,core_area_um2,32715
tce,die_area_um2,33696.3
tce,excepted_endpoints,178
tce,exceptions,12
tce,hold_slack_ns,0.00834
tce,max_delays_ns,5.69
tce,period_ns,0.69
tce,power_mw,36.9238
tce,setup_slack_ns,0.007242
tce,synth_cells,72736
tce,timed_endpoints,75282
tce,wire_length_um,723241
tce-eco1,bench_cycles_per_line,2
tce-eco1,bench_write_hit_latency,4
tce-eco1,cell_area_um2,11982.3
tce-eco1,core_area_um2,32715
tce-eco1,die_area_um2,33696.3
tce-eco1,excepted_endpoints,4176
tce-eco1,exceptions,14
tce-eco1,hold_slack_ns,0.006636
tce-eco1,max_delays_ns,15.69
tce-eco1,period_ns,0.69
tce-eco1,power_mw,36.7535
tce-eco1,setup_slack_ns,0.000862
tce-eco1,synth_cells,72044
tce-eco1,timed_endpoints,74894
tce-eco1,wire_length_um,718806
