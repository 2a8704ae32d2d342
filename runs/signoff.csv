name,figure,value
trace_compressor,bench_accesses_per_cycle,2
trace_compressor,bench_bist_cycles,2570
trace_compressor,bench_cycles,26026
trace_compressor,bench_dropped,0
trace_compressor,bench_latency_cycles,12
trace_compressor,bench_latency_long_drop_cycles,38
trace_compressor,bench_latency_long_gap_cycles,12
trace_compressor,bench_latency_restart_cycles,13
trace_compressor,bench_traffic_end_ns,75451
trace_compressor,bench_traffic_start_ns,278
trace_compressor,cell_area_um2,390045
trace_compressor,core_area_um2,5.29802e+06
trace_compressor,die_area_um2,5.38374e+06
trace_compressor,excepted_endpoints,0
trace_compressor,exceptions,7
trace_compressor,hold_slack_ns,0.088025
trace_compressor,period_ns,7.518
trace_compressor,power_mw,119.788
trace_compressor,setup_slack_ns,0.290478
trace_compressor,synth_cells,19273
trace_compressor,timed_endpoints,22658
trace_compressor,wire_length_um,2.86594e+06
trace_compressor_eco,bench_accesses_per_cycle,2
trace_compressor_eco,bench_bist_cycles,2570
trace_compressor_eco,bench_cycles,26026
trace_compressor_eco,bench_drop_irq_cases,19
trace_compressor_eco,bench_dropped,0
trace_compressor_eco,bench_latency_cycles,12
trace_compressor_eco,bench_latency_long_drop_cycles,38
trace_compressor_eco,bench_latency_long_gap_cycles,12
trace_compressor_eco,bench_latency_restart_cycles,13
trace_compressor_eco,bench_traffic_end_ns,75451
trace_compressor_eco,bench_traffic_start_ns,278
trace_compressor_eco,cell_area_um2,390045
trace_compressor_eco,core_area_um2,5.29802e+06
trace_compressor_eco,die_area_um2,5.38374e+06
trace_compressor_eco,excepted_endpoints,0
trace_compressor_eco,exceptions,7
trace_compressor_eco,hold_slack_ns,0.088025
trace_compressor_eco,period_ns,7.518
trace_compressor_eco,power_mw,119.828
trace_compressor_eco,setup_slack_ns,0.265233
trace_compressor_eco,synth_cells,19476
trace_compressor_eco,timed_endpoints,22670
trace_compressor_eco,wire_length_um,2.87255e+06
trace_lane,bench_accesses_per_cycle,2
trace_lane,bench_bist_cycles,2570
trace_lane,bench_cycles,26026
trace_lane,bench_dropped,0
trace_lane,bench_latency_cycles,12
trace_lane,bench_latency_long_drop_cycles,38
trace_lane,bench_latency_long_gap_cycles,12
trace_lane,bench_latency_restart_cycles,13
trace_lane,bench_traffic_end_ns,75451
trace_lane,bench_traffic_start_ns,278
trace_lane,cell_area_um2,375490
trace_lane,core_area_um2,911409
trace_lane,die_area_um2,955782
trace_lane,excepted_endpoints,0
trace_lane,exceptions,7
trace_lane,hold_slack_ns,0.095394
trace_lane,period_ns,7.518
trace_lane,power_mw,22.844
trace_lane,setup_slack_ns,0.603387
trace_lane,synth_cells,12667
trace_lane,timed_endpoints,27341
trace_lane,wire_length_um,1.11236e+06
