name,figure,value
trace_compressor,bench_accesses_per_cycle,2
trace_compressor,bench_bist_cycles,2570
trace_compressor,bench_cycles,16138
trace_compressor,bench_dropped,0
trace_compressor,bench_latency_cycles,11
trace_compressor,bench_traffic_end_ns,75451
trace_compressor,bench_traffic_start_ns,278
trace_compressor,cell_area_um2,364772
trace_compressor,core_area_um2,6.11699e+06
trace_compressor,die_area_um2,6.22784e+06
trace_compressor,excepted_endpoints,0
trace_compressor,exceptions,7
trace_compressor,hold_slack_ns,0.092014
trace_compressor,period_ns,7.518
trace_compressor,power_mw,126.975
trace_compressor,setup_slack_ns,0.632318
trace_compressor,synth_cells,19015
trace_compressor,timed_endpoints,22073
trace_compressor,wire_length_um,2.5837e+06
trace_lane,bench_accesses_per_cycle,2
trace_lane,bench_bist_cycles,2570
trace_lane,bench_cycles,16138
trace_lane,bench_dropped,0
trace_lane,bench_latency_cycles,11
trace_lane,bench_traffic_end_ns,75451
trace_lane,bench_traffic_start_ns,278
trace_lane,cell_area_um2,365585
trace_lane,core_area_um2,904284
trace_lane,die_area_um2,945587
trace_lane,excepted_endpoints,0
trace_lane,exceptions,7
trace_lane,hold_slack_ns,0.080254
trace_lane,period_ns,7.518
trace_lane,power_mw,24.878
trace_lane,setup_slack_ns,0.351866
trace_lane,synth_cells,12101
trace_lane,timed_endpoints,27488
trace_lane,wire_length_um,1.09882e+06
