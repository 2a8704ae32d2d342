# Hand-off parasitics of one extraction model

source flow/$::env(HANDOFF_LEVEL)/setup.tcl

# Read the final database, saved ahead of extraction as the final stage left it
read_db $results/6_final.odb

# Extract the routed wires with one model of the kit's rules
define_process_corner -ext_model_index $::env(HANDOFF_MODEL) rules
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(HANDOFF_FILE)
