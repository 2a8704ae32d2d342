# Top clock tree

source flow/trace_compressor/setup.tcl
source flow/common/spares.tcl

# Read the placement at the slow and the fast corner
read_platform_corners [list $lane_view]
read_db $results/3_place.odb
read_sdc $constraints
set_platform_rules
set_routing_layers -signal $signal_layers

# Buffer the ports, so that each pin drives or loads one cell
buffer_ports
detailed_placement

# Build the tree with leaves of at most eight sinks, the cells' fanout limit, and a bound on skew. The lanes' clock
# pins come early by the latency that their views give.
clock_tree_synthesis -sink_clustering_size 8 -sink_clustering_max_diameter 150 -max_skew 0.15 \
    -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

# Read the constraints again, so that the port budgets count from the tree's mean arrival
set clock_tree_built 1
read_sdc $constraints
estimate_parasitics -placement

# Repair setup, then hold at both corners with a margin for the SRAMs' input hold
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin 0.1
detailed_placement
check_report $reports/clock_placement.rpt placement {check_placement -verbose}
check_spares
save_stage $results 4_cts
write_verilog $results/4_cts.v
