# Abstract of the level

source $::env(FLOW_DIR)/scripts/setup.tcl
read_db $::build/$::env(VIEW_STAGE).odb
write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$::env(DESIGN_NAME).lef
puts "\[stage\] abstract $::env(VIEW_DIR)/$::env(DESIGN_NAME).lef"
