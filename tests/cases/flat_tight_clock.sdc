# Top functional mode at 200 MHz

set clock_period 5.0
source constraints/trace_compressor/common.sdc

# Hold scan and the clock gates' test enable off
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source constraints/trace_compressor/budgets.sdc
