# Top level of the 16 KB derivative at 133 MHz: the four lanes of the base design, merge, packer, a trace buffer of
# four 512x64 SRAMs, AHB-Lite slave with the drop interrupt, and memory BIST over all 16 macros. The 512x64 macro's
# clock-to-data at the slow corner (6.42 to 6.56 ns in the kit's Liberty) leaves no 150 MHz grade for this part.
kind = "block"
kit = "ihp-sg13g2"

# Ceiling at twice the planned 12,000 cells of the top's own logic, as for the base design
cells = 24000

[limits]
# Top share of the 3% static IR-drop budget; each lane holds the other 2%
ir_drop_pct = 1.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

# Functional and memory BIST operation at 133 MHz
[[timing.clock]]
name = "*"
modes = ["func", "bist"]
period_ns = 7.518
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

# March over all 16 macros, the 512-word buffer SRAMs included
[[goal]]
figure = "bench_bist_cycles"
max = 5999

# The base design's width and lanes, with the band between the north and south lanes taller by the deeper buffer
# SRAMs: 2,936.64 um wide and about 1,977 um tall (5,805,581 um2 by the base floorplan's row arithmetic)
[[goal]]
figure = "die_area_um2"
max = 5850000

# Every drop-interrupt case of the flush run passes
[[goal]]
figure = "bench_drop_irq_cases"
min = 19
