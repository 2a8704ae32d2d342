# Top timing ECO

source flow/trace_compressor/setup.tcl
source flow/common/spares.tcl
source flow/common/eco.tcl

# Read the routed top at the slow and the fast corner, with the routed lane's views
read_platform_corners [list $lane_view]
read_db $results/5_route.odb
set clock_tree_built 1
read_sdc $constraints
set_platform_rules
set_routing_layers -signal $signal_layers
set outline [eco_outline]

# Time the extracted wires with a setup margin of 0.3 ns and a small one for hold. Sign-off's slow corner read the
# packer's mask path, a chain of inverters on a 1.5 mm wire to the west SRAMs, 0.27 ns worse than this extraction.
set setup_margin 0.3
set hold_margin 0.03

# Flat timing counts the AHB-Lite outputs' budget from the mean clock arrival over the lanes' registers too, which
# came 0.18 ns before the top's own mean once the lanes' pins were held to release 1.3's: hrdata[21] read +0.115 ns
# in the top's sign-off and -0.023 ns flat at 6.666 ns. The repair gives hrdata 0.25 ns more than its budget.
set eco_output_budget {hrdata* 3.0 0.25}
eco_extract $results/5_eco_start
set channel [open $reports/eco.rpt w]
set before [eco_timing $channel before $setup_margin $hold_margin]

# Repair what fails, or pass the routed top on unchanged
if {[eco_failing $before]} {
    dict for {layers share} $layer_adjustments {
        set_global_routing_layer_adjustment $layers $share
    }
    adjust_cell_areas
    eco_repair $setup_margin $hold_margin $reports $channel
    eco_extract $results/5_eco
    eco_compare $before [eco_timing $channel after $setup_margin $hold_margin]
} else {
    puts "eco: nothing to repair"
    puts $channel "eco: nothing to repair"
}
close $channel

# Check that release 1.2's outline and pins are unchanged, check the spares and save the top
eco_check_outline $outline
check_spares
save_stage $results 5_eco
