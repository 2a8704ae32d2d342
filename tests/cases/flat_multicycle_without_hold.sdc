# Top functional mode with a two-cycle trace input

set clock_period 7.518
source constraints/trace_compressor/common.sdc

# Hold scan and the clock gates' test enable off
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source constraints/trace_compressor/budgets.sdc

# Give the trace ports two cycles without the matching hold multiplier, which moves their hold check a cycle later
set_multicycle_path 2 -setup -from [get_ports trace*]
