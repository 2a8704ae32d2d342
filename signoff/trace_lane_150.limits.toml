# Lane partition at the 150 MHz speed grade: placed four times at the top, closed at 6.666 ns
kind = "block"
kit = "ihp-sg13g2"

# Ceiling at twice the planned 16,000 cells, since synthesis settings alone move the count by half
cells = 32000

[limits]
# Lane share of the 3% static IR-drop budget; the top holds the other 1%
ir_drop_pct = 2.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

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

# Outline at RTL freeze: the core less the three SRAMs filled to 56% by the placed cells at FIFO depth 15
# (949,385 um2 measured), with room for rounding to whole rows when the lane is reshaped for the die's 1.6:1
[[goal]]
figure = "die_area_um2"
max = 965000
