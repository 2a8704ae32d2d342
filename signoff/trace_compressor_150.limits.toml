# Top level at the 150 MHz speed grade: four lanes, merge, packer, trace buffer, AHB-Lite slave with the drop
# interrupt, and memory BIST, closed at 6.666 ns with the port budgets of the 133 MHz part in nanoseconds
kind = "block"
kit = "ihp-sg13g2"

# Ceiling at twice the planned 12,000 cells of the top's own logic
cells = 24000

[limits]
# Top share of the 3% static IR-drop budget; each lane holds the other 2%
ir_drop_pct = 1.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

# Functional and memory BIST operation at 150 MHz
[[timing.clock]]
name = "*"
modes = ["func", "bist"]
period_ns = 6.666
uncertainty_ns = [0.05, 0.225]

# Scan shift at 25 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.225]

# Trace ports, driven from cores across the die
[[timing.port]]
name = ["trace*"]
modes = ["func", "bist"]
input_ns = [0.0, 3.75]

# AHB-Lite slave
[[timing.port]]
name = ["h*"]
modes = ["func", "bist"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# Other ports in functional and BIST operation
[[timing.port]]
name = ["*"]
modes = ["func", "bist"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "sg13g2_buf_4"
load_ff = 20

# Every port in scan shift, against the tester's 40 ns cycle
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 20

# Throughput at full load and 60% field hits: four cores offering one access every two cycles, none dropped
[[goal]]
figure = "bench_accesses_per_cycle"
min = 2.0

[[goal]]
figure = "bench_dropped"
max = 0

# Trace port to buffer write without contention
[[goal]]
figure = "bench_latency_cycles"
max = 12

# March over all 16 macros
[[goal]]
figure = "bench_bist_cycles"
max = 5999

# The outline of the 133 MHz part (release 1.1): four lanes at 56% utilization either side of a narrow spine,
# the buffer SRAMs in a band between the north and south lanes, channels of at most 40 um, at about 1.6:1
# (5,383,742 um2 measured)
[[goal]]
figure = "die_area_um2"
max = 5400000

# Every drop-interrupt case of the flush run passes
[[goal]]
figure = "bench_drop_irq_cases"
min = 19
