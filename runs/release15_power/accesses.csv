macro,enabled_cycles,reads,writes,held_writes,unused_reads,bypassed_reads,unconsumed_reads,unmatched_consumes,bist_cycles,candidate0_writes,candidate0_held_writes
u_buffer.u_sram0,6698,980,5718,43,0,0,0,0,0,0,0
u_buffer.u_sram1,6668,978,5690,34,0,0,0,0,0,0,0
u_buffer.u_sram2,6663,978,5685,48,0,0,0,0,0,0,0
u_buffer.u_sram3,6689,978,5711,45,0,0,0,0,0,0,0
u_lane0.u_stride_sram,14096,7048,7048,2352,2328,1788,0,0,0,0,0
u_lane0.u_history_sram,14096,7048,7048,483,2328,1788,0,0,0,0,0
u_lane0.u_difference_sram,11949,7048,4901,268,5303,493,0,0,0,1425,161
u_lane1.u_stride_sram,14096,7048,7048,2378,2234,1690,0,0,0,0,0
u_lane1.u_history_sram,14096,7048,7048,477,2234,1690,0,0,0,0,0
u_lane1.u_difference_sram,11971,7048,4923,250,5291,453,0,0,0,1428,147
u_lane2.u_stride_sram,14096,7048,7048,2312,2163,1619,0,0,0,0,0
u_lane2.u_history_sram,14096,7048,7048,423,2163,1619,0,0,0,0,0
u_lane2.u_difference_sram,11976,7048,4928,221,5280,456,0,0,0,1400,123
u_lane3.u_stride_sram,14096,7048,7048,2369,2267,1726,0,0,0,0,0
u_lane3.u_history_sram,14096,7048,7048,401,2267,1726,0,0,0,0,0
u_lane3.u_difference_sram,11975,7048,4927,186,5273,437,0,0,0,1390,110
