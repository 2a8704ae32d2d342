// Latency run presenting lane 0's last record before the stall one cycle early, so that its FIFO frees a slot only at a gap of 65,536 cycles
// fails with: lane 0 has no long marker of gap 65536
+last_record_shift=-1
