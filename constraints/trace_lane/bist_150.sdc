# Lane memory BIST mode at the 150 MHz speed grade

set clock_period 6.666
source [file join [file dirname [info script]] common.sdc]

# Hold the scan flip-flops on their functional data, since scan shifts only in the shift mode
set_case_analysis 0 [get_ports scan_en]

# Keep the clock gates under their enables, since test_mode opens them only for scan
set_case_analysis 0 [get_ports test_mode]

# Hold the BIST enable during the march, since it changes only with a guard cycle on either side
set_case_analysis 1 [get_ports bist_en]

source [file join [file dirname [info script]] budgets_150.sdc]
