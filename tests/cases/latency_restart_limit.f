// Latency run holding a record behind its lane's restart marker to 12 cycles, one below the specification
// fails with: cycles behind a restart marker, expected at most 12
+latency_restart_limit=12
