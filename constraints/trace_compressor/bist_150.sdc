# Top memory BIST mode at the 150 MHz speed grade

set clock_period 6.666
source [file join [file dirname [info script]] common.sdc]

# Hold the scan flip-flops on their functional data, since scan shifts only in the shift mode
set_case_analysis 0 [get_ports scan_en]

# Keep the clock gates under their enables, since test_mode opens them only for scan
set_case_analysis 0 [get_ports test_mode]

# Hold the BIST enable of every macro during the march, since it changes only with a guard cycle on either side
set bist_enables {}
foreach lane [get_cells -filter "ref_name == trace_lane" *] {
    lappend bist_enables [get_pins [get_full_name $lane]/bist_en]
}
foreach sram [get_cells -filter "ref_name == RM_IHPSG13_1P_256x64_c2_bm_bist" *] {
    lappend bist_enables [get_pins [get_full_name $sram]/A_BIST_EN]
}
set_case_analysis 1 $bist_enables

source [file join [file dirname [info script]] budgets.sdc]
