# Filler cells

source $::env(FLOW_DIR)/scripts/setup.tcl
set ::clock_tree_built 1
read_corner_libraries
read_db $::build/$::env(FILL_FROM).odb
source $::platform_dir/setRC.tcl

# Fill the rows with plain fillers. The kit's decap cells can break M1.b.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $::build/fill.odb

# Extract at each corner's RC, then read the constraints, whose port budgets
# follow the extracted tree
extract_corners $::build/fill
read_sdc $::env(SDC_FILE)
set ::stage_parasitics none
report_stage fill
