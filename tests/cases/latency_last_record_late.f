// Latency run presenting lane 0's last record before the stall one cycle late, so that its FIFO frees a slot at a gap of 65,534 cycles, before the long marker has waited
// fails with: 65534 cycles after its last entry, in the first slot freed after the stall
+last_record_shift=1
