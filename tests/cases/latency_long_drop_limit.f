// Latency run holding a record behind a long marker for drops to 37 cycles, one below the 38 that its traffic gives
// fails with: cycles behind a long marker for drops, expected at most 37
+latency_long_drop_limit=37
