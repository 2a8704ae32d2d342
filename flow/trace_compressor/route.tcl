# Top routing

source flow/trace_compressor/setup.tcl
source flow/common/spares.tcl

# Read the clock tree at the slow and the fast corner
read_platform_corners [list $lane_view]
read_db $results/4_cts.odb
set clock_tree_built 1
read_sdc $constraints
set_platform_rules
set_routing_layers -signal $signal_layers

# Put a diode beside each gate that a lane drives. The lane's abstract carries no antenna values, so the router
# cannot see the driver behind these nets and may leave long wires on the gates.
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
foreach lane [$block getInsts] {
    if {[[$lane getMaster] getName] ne "trace_lane"} continue
    foreach output [$lane getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        foreach iterm [[$output getNet] getITerms] {
            if {[$iterm isOutputSignal] || [[[$iterm getInst] getMaster] isBlock]} continue
            set inst [odb::dbInst_create $block $diode "lane_diode_$diodes"]
            $inst setLocation {*}[[$iterm getInst] getLocation]
            [$inst findITerm A] connect [$output getNet]
            incr diodes
        }
    }
}
global_connect
detailed_placement
puts "lane output diodes: $diodes"

# Keep capacity back on the lower layers, and more of Metal2 where cells stand
dict for {layers share} $layer_adjustments {
    set_global_routing_layer_adjustment $layers $share
}
adjust_cell_areas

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

# Repair setup again, since the slew repair's buffers on the long buses out of the SRAMs' pin channels cost up to
# 0.25 ns
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin 0.1
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repaired.rpt

# Cure antenna faults on the global routes with diodes
global_route -start_incremental
repair_antennas sg13g2_antennanp
detailed_placement
global_route -end_incremental

# Repair a second round on the routes of the first, whose repairs' nets detour round the pin channels' mouths and
# lost up to 0.6 ns
global_route -start_incremental
repair_design -cap_margin 20 -slew_margin 20
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin 0.1
detailed_placement
global_route -end_incremental

# Stop before detailed routing when setup misses by more than a tenth of the period. A few endpoints whose nets
# detour at the pin channels' mouths read up to 0.5 ns short here, which the repairs on the extracted wires after
# detailed routing and in the ECO stage close.
estimate_parasitics -global_routing
set setup [worst_slack -max]
set hold [worst_slack -min]
puts [format "global route: setup %.3f ns, hold %.3f ns" $setup $hold]
save_stage $results 5_1_global
if {$setup < -0.1 * [get_property [get_clocks clk] period]} {
    error [format "global route misses setup by %.3f ns" $setup]
}

# Fill the rows before detailed routing, so that the router sees the decap cells
fill_rows
check_report $reports/route_placement.rpt placement {check_placement -verbose}

# Route in detail
detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter 64 -verbose 1

# Repair loads and slews on the extracted wires, and route the repairs. The margins cover the 12% by which the slow
# corner's wires exceed the nominal extraction.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results/5_route_repair.spef
read_spef $results/5_route_repair.spef
global_route -start_incremental
remove_fillers
repair_design -cap_margin 15 -slew_margin 15

# Repair setup on the extracted wires too, with a margin for sign-off's slow corner. Detours round the packer's
# crowded rows cost its ring inputs up to 0.5 ns more than global routing estimates, and sign-off's slow corner reads
# long wires 12% heavier than this extraction, which cost the paths from the packer to the band's SRAMs about 0.5 ns.
repair_timing -setup -skip_pin_swap -setup_margin 0.6

# Repair hold again on the extracted wires. The buffer SRAMs' data-in hold time reaches 0.93 ns at the slow corner
# and grows with the input slew, so a slew repair on a routed bus can undo the margin left after global route.
repair_timing -hold -hold_margin 0.05

# Place the repairs, fill the rows again and route the changed nets
detailed_placement
fill_rows
global_route -end_incremental
detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter 64 -verbose 1

# Check the antennas and the spares, and save the routes
check_report $reports/antennas.rpt antennas {check_antennas -verbose}
check_spares
save_stage $results 5_route
