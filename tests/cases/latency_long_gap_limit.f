// Latency run holding a record behind a long marker for the gap to 11 cycles, one below the specification
// fails with: cycles behind a long marker for the gap, expected at most 11
+latency_long_gap_limit=11
