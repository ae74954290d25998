# Filler cells

source $::env(FLOW_DIR)/scripts/setup.tcl
set ::clock_tree_built 1
read_corner_libraries
read_db $::build/eco.odb
source $::platform_dir/setRC.tcl

# Fill the rows with plain fillers. The kit's decap cells can break M1.b.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $::build/fill.odb

# Extract, then read the constraints, whose port budgets follow the extracted
# tree. The timer takes the extraction for every corner only through a SPEF.
extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
write_spef $::build/fill.spef
read_spef $::build/fill.spef
read_sdc $::env(SDC_FILE)
set ::stage_parasitics none
report_stage fill
