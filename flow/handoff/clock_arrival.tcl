# Clock arrival at the registers of one level

source flow/$::env(HANDOFF_LEVEL)/setup.tcl

# Read the final database at the slow and the fast corner, with the functional constraints and the extracted wires
if {[info exists lane_view]} {
    read_platform_corners [list $lane_view]
} else {
    read_platform_corners
}
read_db $results/6_final.odb
set clock_tree_built 1
read_sdc constraints/$design/func.sdc
set_platform_rules
read_spef $results/6_final.spef

# Write the earliest, mean and latest arrival at each corner, over the registers that the port budgets count from
set channel [open $::env(HANDOFF_FILE) w]
puts $channel "level $design"
dict for {corner pins} [::clock_arrival::sinks clk] {
    set times [dict values $pins]
    puts $channel [format "clock %s %d %.3f %.3f %.3f" $corner [llength $times] [tcl::mathfunc::min {*}$times] \
        [::clock_arrival::mean $pins] [tcl::mathfunc::max {*}$times]]
}
puts $channel "end"
close $channel
