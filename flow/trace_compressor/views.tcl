# Top views for the chip

source flow/trace_compressor/setup.tcl
set corner $::env(VIEWS_CORNER)

# Read the routed top and the lane's view at one corner, a run for each so that no view takes another corner's delays
read_platform_timing [list ${lane_view}_$corner.lib] $corner
read_db $results/6_final.odb

# Leave out the port drivers, which the chip's own cells replace, and propagate the built tree
set timing_views 1
set clock_tree_built 1
read_sdc $constraints
set_platform_rules

# Write the timing view on the extracted wires, and the abstract once
read_spef $results/6_final.spef
write_timing_model -library_name trace_compressor_$corner $results/trace_compressor_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $results/trace_compressor.lef
}
