name,figure,value
trace_compressor,bench_accesses_per_cycle,2
trace_compressor,bench_bist_cycles,2570
trace_compressor,bench_cycles,26026
trace_compressor,bench_drop_irq_cases,19
trace_compressor,bench_dropped,0
trace_compressor,bench_latency_cycles,12
trace_compressor,bench_latency_long_drop_cycles,38
trace_compressor,bench_latency_long_gap_cycles,12
trace_compressor,bench_latency_restart_cycles,13
trace_compressor,bench_traffic_end_ns,75451
trace_compressor,bench_traffic_start_ns,278
trace_compressor,cell_area_um2,447208
trace_compressor,core_area_um2,5.29802e+06
trace_compressor,die_area_um2,5.38374e+06
trace_compressor,excepted_endpoints,0
trace_compressor,exceptions,7
trace_compressor,hold_slack_ns,0.094295
trace_compressor,period_ns,7.518
trace_compressor,power_mw,91.9125
trace_compressor,setup_slack_ns,1.17579
trace_compressor,synth_cells,20119
trace_compressor,timed_endpoints,24023
trace_compressor,wire_length_um,3.06128e+06
trace_compressor_150,bench_accesses_per_cycle,2
trace_compressor_150,bench_bist_cycles,2570
trace_compressor_150,bench_cycles,26026
trace_compressor_150,bench_drop_irq_cases,19
trace_compressor_150,bench_dropped,0
trace_compressor_150,bench_latency_cycles,12
trace_compressor_150,bench_latency_long_drop_cycles,38
trace_compressor_150,bench_latency_long_gap_cycles,12
trace_compressor_150,bench_latency_restart_cycles,13
trace_compressor_150,bench_traffic_end_ns,66900
trace_compressor_150,bench_traffic_start_ns,247
trace_compressor_150,cell_area_um2,447208
trace_compressor_150,core_area_um2,5.29802e+06
trace_compressor_150,die_area_um2,5.38374e+06
trace_compressor_150,excepted_endpoints,0
trace_compressor_150,exceptions,7
trace_compressor_150,hold_slack_ns,0.094295
trace_compressor_150,period_ns,6.666
trace_compressor_150,power_mw,103.647
trace_compressor_150,setup_slack_ns,0.323786
trace_compressor_150,synth_cells,20119
trace_compressor_150,timed_endpoints,24023
trace_compressor_150,wire_length_um,3.06128e+06
trace_lane,bench_accesses_per_cycle,2
trace_lane,bench_bist_cycles,2570
trace_lane,bench_cycles,26026
trace_lane,bench_drop_irq_cases,19
trace_lane,bench_dropped,0
trace_lane,bench_latency_cycles,12
trace_lane,bench_latency_long_drop_cycles,38
trace_lane,bench_latency_long_gap_cycles,12
trace_lane,bench_latency_restart_cycles,13
trace_lane,bench_traffic_end_ns,75451
trace_lane,bench_traffic_start_ns,278
trace_lane,cell_area_um2,380433
trace_lane,core_area_um2,911409
trace_lane,die_area_um2,955782
trace_lane,excepted_endpoints,0
trace_lane,exceptions,7
trace_lane,hold_slack_ns,0.087039
trace_lane,period_ns,7.518
trace_lane,power_mw,17.0994
trace_lane,setup_slack_ns,0.441306
trace_lane,synth_cells,12829
trace_lane,timed_endpoints,27500
trace_lane,wire_length_um,1.12299e+06
trace_lane_150,bench_accesses_per_cycle,2
trace_lane_150,bench_bist_cycles,2570
trace_lane_150,bench_cycles,26026
trace_lane_150,bench_drop_irq_cases,19
trace_lane_150,bench_dropped,0
trace_lane_150,bench_latency_cycles,12
trace_lane_150,bench_latency_long_drop_cycles,38
trace_lane_150,bench_latency_long_gap_cycles,12
trace_lane_150,bench_latency_restart_cycles,13
trace_lane_150,bench_traffic_end_ns,66900
trace_lane_150,bench_traffic_start_ns,247
trace_lane_150,cell_area_um2,380433
trace_lane_150,core_area_um2,911409
trace_lane_150,die_area_um2,955782
trace_lane_150,excepted_endpoints,0
trace_lane_150,exceptions,7
trace_lane_150,hold_slack_ns,0.087039
trace_lane_150,period_ns,6.666
trace_lane_150,power_mw,19.2827
trace_lane_150,setup_slack_ns,0.209336
trace_lane_150,synth_cells,12829
trace_lane_150,timed_endpoints,27500
trace_lane_150,wire_length_um,1.12299e+06
