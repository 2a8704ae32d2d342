# Hand-off bad case: functional mode of the small top

create_clock -name clk -period 7.518 [get_ports clk]
set_case_analysis 0 [get_ports scan_en]
