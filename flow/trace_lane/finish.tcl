# Lane final database

source flow/trace_lane/setup.tcl
source flow/common/spares.tcl

# Read the routed lane at the slow and the fast corner
read_platform_corners
read_db $results/5_eco.odb
set clock_tree_built 1
read_sdc $constraints
set_platform_rules

# Stop if a spare cell is missing, and list the spares
check_spares
report_spares $reports/spares.rpt

# Check the routes and the fill
check_report $reports/final_placement.rpt placement {check_placement -verbose}
check_report $reports/final_antennas.rpt antennas {check_antennas -verbose}

# Save the database, the netlists and the constraints ahead of extraction, which drops the router's patches
save_stage $results 6_final
write_verilog $results/6_final.v
write_verilog -include_pwr_gnd $results/6_final_power.v
write_sdc $results/6_final.sdc

# Extract the routed wires and time them
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results/6_final.spef
read_spef $results/6_final.spef
set setup [worst_slack -max]
set hold [worst_slack -min]
set channel [open $reports/final_timing.rpt w]
puts $channel [format "setup_worst_ns %.3f" $setup]
puts $channel [format "setup_tns_ns %.3f" [total_negative_slack -max]]
puts $channel [format "hold_worst_ns %.3f" $hold]
close $channel
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format end -digits 3 >> $reports/final_timing.rpt
report_checks -path_delay max -fields {fanout cap slew} -digits 3 >> $reports/final_timing.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -format end -digits 3 >> $reports/final_timing.rpt
report_clock_skew -digits 3 >> $reports/final_timing.rpt
puts [format "final: setup %.3f ns, hold %.3f ns" $setup $hold]
