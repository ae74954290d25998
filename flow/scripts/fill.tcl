# Filler cells

source $::env(FLOW_DIR)/scripts/setup.tcl
set ::clock_tree_built 1
load_stage eco

# Fill the rows with plain fillers. The kit's decap cells can break M1.b.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

set ::stage_parasitics extract
save_stage fill
