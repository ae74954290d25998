# Final database, DEF and netlist

source $::env(FLOW_DIR)/scripts/setup.tcl
set ::clock_tree_built 1
read_corner_libraries
read_db $::build/fill.odb
source $::platform_dir/setRC.tcl

# Write the database and the DEF before extraction, which drops the router's patches
write_db $::build/final.odb
write_def $::build/final.def
write_verilog $::build/final.v

# Extract at nominal RC for the typical view, and at each loaded corner's RC,
# then read the constraints, whose port budgets follow the extracted tree
extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
write_spef $::build/final.spef
extract_corners $::build/final
read_sdc $::env(SDC_FILE)

# Report the routed timing at both corners
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_checks -path_delay max -corner slow -group_path_count 10 -format end -digits 3
report_checks -path_delay max -corner slow -fields {fanout cap slew} -digits 3
report_checks -path_delay min -corner slow -group_path_count 5 -format end -digits 3
report_checks -path_delay min -corner fast -group_path_count 5 -format end -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

set ::stage_parasitics none
report_stage final
