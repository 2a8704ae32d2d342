# Lane routing

source flow/trace_lane/setup.tcl
source flow/common/spares.tcl
source flow/common/reset_tree.tcl

# Read the clock tree at the slow and the fast corner
read_platform_corners
read_db $results/4_cts.odb
set clock_tree_built 1
read_sdc $constraints
set_platform_rules
set_routing_layers -signal $signal_layers
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Put a diode beside each input pin. The lane's abstract carries no antenna values, so the top's router cannot see
# the gates behind these pins and may leave long wires on them.
set core [$block getCoreArea]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
foreach port [$block getBTerms] {
    set net [$port getNet]
    if {[$port getIoType] ne "INPUT" || $net eq "NULL" || [llength [$net getITerms]] == 0} continue
    set pin [$port getBBox]
    set x [expr {min(max([$pin xMin], [$core xMin]), [$core xMax] - [$diode getWidth])}]
    set y [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - [$diode getHeight])}]
    set inst [odb::dbInst_create $block $diode "input_diode_$diodes"]
    $inst setLocation $x $y
    [$inst findITerm A] connect $net
    incr diodes
}
global_connect
detailed_placement
puts "input diodes: $diodes"

# Keep capacity back on the lower layers
dict for {layers share} $layer_adjustments {
    set_global_routing_layer_adjustment $layers $share
}

# Route globally, and stop on any overflow
global_route -congestion_report_file $reports/congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Repair on the global routes, with the same hold margin as after the tree and a fifth of each load and slew limit
# in hand
global_route -start_incremental
repair_design -cap_margin 20 -slew_margin 20
repair_timing -setup -skip_pin_swap
repair_design -cap_margin 20 -slew_margin 20
repair_timing -hold -hold_margin 0.1

# Strengthen the reset's fanout tree, whose recovery paths repair does not time
strengthen_reset_tree rst_n sg13g2_buf_8 sg13g2_inv_8
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repaired.rpt

# Cure antenna faults on the global routes with diodes
global_route -start_incremental
repair_antennas sg13g2_antennanp
detailed_placement
global_route -end_incremental

# Stop before detailed routing unless setup is within 2% of the period
estimate_parasitics -global_routing
set setup [worst_slack -max]
set hold [worst_slack -min]
puts [format "global route: setup %.3f ns, hold %.3f ns" $setup $hold]
save_stage $results 5_1_global
if {$setup < -0.02 * [get_property [get_clocks clk] period]} {
    error [format "global route misses setup by %.3f ns" $setup]
}

# Fill the rows before detailed routing, so that the router sees the decap cells
fill_rows
check_report $reports/route_placement.rpt placement {check_placement -verbose}

# Route in detail
detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter 64 -verbose 1

# Repair loads and slews on the extracted wires, and route the repairs. The estimates take the nets between the north
# band and the channel for half their routed length, which runs round the tables through the east column. The margins
# cover the 12% by which the slow corner's wires exceed the nominal extraction.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results/5_route_repair.spef
read_spef $results/5_route_repair.spef
global_route -start_incremental
remove_fillers
repair_design -cap_margin 15 -slew_margin 15

# Repair setup on the extracted wires, with a margin for sign-off's slow corner, which read the reset's recovery to
# the difference table's clear bits 0.1 ns worse than this extraction
repair_timing -setup -skip_pin_swap -setup_margin 0.3

# Put a buffer in front of each SRAM input that repair_design left slow, since it does not cut a routed net. Slews
# over 0.3 ns on the nominal extraction read up to 0.6 ns at the slow corner of sign-off, the inputs' limit.
foreach pin [get_pins -filter "direction == input" *_sram.u_macro/A_*] {
    if {[get_property $pin slew_max] <= 0.3} continue
    set sram [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    set shape [[$sram findITerm [get_property $pin lib_pin_name]] getBBox]
    set side [expr {[$shape yMin] > ([[$sram getBBox] yMin] + [[$sram getBBox] yMax]) / 2 ? 12.0 : -12.0}]
    set location [list [expr {[$shape xMin] / double($dbu)}] [expr {[$shape yMin] / double($dbu) + $side}]]
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [list [get_full_name $pin]] -location $location \
        -buffer_name sram_input_buffer -net_name sram_input
    puts "sram input buffer: [get_full_name $pin]"
}

# Place the repairs, fill the rows again and route the changed nets
detailed_placement
fill_rows
global_route -end_incremental
detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter 64 -verbose 1

# Check the antennas and the spares, and save the routes
check_report $reports/antennas.rpt antennas {check_antennas -verbose}
check_spares
save_stage $results 5_route
