# Extracted parasitics of a routed stage

source $::env(FLOW_DIR)/scripts/setup.tcl
set ::clock_tree_built 1
load_stage $::env(SPEF_STAGE)

# Extract in a session of its own, because extraction drops the router's patches
extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
write_spef $::build/$::env(SPEF_STAGE).spef
puts "\[stage\] parasitics $::build/$::env(SPEF_STAGE).spef"
