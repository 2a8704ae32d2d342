# Lane timing ECO

source flow/trace_lane/setup.tcl
source flow/common/spares.tcl
source flow/common/eco.tcl

# Read the routed lane at the slow and the fast corner
read_platform_corners
read_db $results/5_route.odb
set clock_tree_built 1
read_sdc $constraints
set_platform_rules
set_routing_layers -signal $signal_layers
set outline [eco_outline]

# Time the extracted wires, with a setup margin for the flow's extraction and a small one for hold. The sign-off read
# the input paths of the sample registers 0.078 ns worse than this extraction did.
set setup_margin 0.15

# Let the delay cells of hold repair give way on setup paths down to this hold slack
set eco_delay_hold_floor 0.1
set hold_margin 0.03
eco_extract $results/5_eco_start
set channel [open $reports/eco.rpt w]
set before [eco_timing $channel before $setup_margin $hold_margin]

# Repair what fails, or pass the routed lane on unchanged
if {[eco_failing $before]} {
    dict for {layers share} $layer_adjustments {
        set_global_routing_layer_adjustment $layers $share
    }
    eco_repair $setup_margin $hold_margin $reports $channel
    eco_extract $results/5_eco
    eco_compare $before [eco_timing $channel after $setup_margin $hold_margin]
} else {
    puts "eco: nothing to repair"
    puts $channel "eco: nothing to repair"
}
close $channel

# Check that the outline and pins, on which the top is built, are unchanged, check the spares and save the lane
eco_check_outline $outline
check_spares
save_stage $results 5_eco
