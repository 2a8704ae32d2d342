# Lane placement

source flow/trace_lane/setup.tcl
source flow/common/spares.tcl

# Read the floorplan
read_platform_timing
read_db $results/2_floorplan.odb
check_report $reports/constraints.rpt constraints [list read_sdc $constraints]
set_platform_rules
set_routing_layers -signal $signal_layers

# Spread the cells by timing, with the clock tree still ideal
global_placement -timing_driven -density 0.75 -pad_left 1 -pad_right 1

# Stitch the scan chains by location
scan_stitch 8 0 scan_in scan_out

# Place the spare cells, after the chains so that none joins one
insert_spares
save_stage $results 3_1_gplace
write_verilog $results/3_1_gplace.v

# Report what CI holds the global placement to
check_report $reports/unconstrained.rpt "unconstrained endpoints" {check_setup -verbose}

# Repair slews and loads, then timing, and legalize
estimate_parasitics -placement
repair_design
repair_timing -setup -skip_pin_swap
detailed_placement
check_report $reports/placement.rpt placement {check_placement -verbose}
check_report $reports/supplies.rpt supplies {
    check_power_grid -net VDD
    check_power_grid -net VSS
}
save_stage $results 3_place
write_verilog $results/3_place.v
