# Abstract of the placed level

source $::env(FLOW_DIR)/scripts/setup.tcl
read_db $::build/placed.odb
write_abstract_lef -bloat_occupied_layers $::build/$::env(DESIGN_NAME).lef
puts "\[stage\] abstract $::build/$::env(DESIGN_NAME).lef"
