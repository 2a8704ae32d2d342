# Hand-off constraints of one mode

source flow/$::env(HANDOFF_LEVEL)/setup.tcl
set mode $::env(HANDOFF_MODE)

# Read the final database at the slow and the fast corner, as the final stage did
if {[info exists lane_view]} {
    read_platform_corners [list $lane_view]
} else {
    read_platform_corners
}
read_db $results/6_final.odb

# Read the mode's constraints behind the built tree, so that every budget names its reference register
set clock_tree_built 1
read_sdc constraints/$design/$mode.sdc
set_platform_rules
read_spef $results/6_final.spef

# Write them out resolved, so that they stand without the procedures of the sign-off
write_sdc $::env(HANDOFF_FILE)
