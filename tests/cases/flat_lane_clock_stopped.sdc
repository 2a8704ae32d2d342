# Top functional mode with the clock of lane 1 stopped

set clock_period 7.518
source constraints/trace_compressor/common.sdc

# Hold scan and the clock gates' test enable off
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Stop the clock at the lane's pin, which leaves every register of the lane untimed
set_case_analysis 0 [get_pins u_lane1/clk]

source constraints/trace_compressor/budgets.sdc
