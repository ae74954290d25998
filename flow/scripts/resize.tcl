# Timing repair and detailed placement

source $::env(FLOW_DIR)/scripts/setup.tcl
load_stage place
estimate_parasitics -placement

# Buffer the ports, then repair slew, capacitance and fanout
buffer_ports
rejoin_pin_diodes
repair_design
rejoin_pin_diodes
global_connect

# Repeaters at the crossing of the channels (crossing.tcl)
source $::env(FLOW_DIR)/scripts/crossing.tcl

# Legalize, then repair setup and legalize again
set displacement $::env(DETAIL_PLACE_MAX_DISPLACEMENT)
evict_blocked_cells
detailed_placement -max_displacement $displacement
# Repeaters at the channels' crossing, judged on the legal placement
if { [info exists ::env(CROSSING_REPEATER)] } {
  insert_crossing_repeaters $::env(CROSSING_REPEATER)
  global_connect
}
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -sequence "unbuffer,sizeup,swap,buffer,clone,split"
global_connect
evict_blocked_cells
detailed_placement -max_displacement $displacement
optimize_mirroring
check_placement -verbose

# Report the worst paths at the slow corner
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -digits 3
report_checks -path_delay max -corner slow -group_path_count 10 -format end -digits 3
report_checks -path_delay max -corner slow -fields {fanout cap slew} -digits 3

# Estimate routing congestion without keeping the routes
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) 0.15
utl::teeStringBegin
global_route -allow_congestion -congestion_iterations 10 -congestion_report_file $::build/congestion.rpt -verbose
set log [utl::teeStringEnd]
set overflow ""
regexp {Total\s+\d+\s+\d+\s+[0-9.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $log -> overflow
grt::clear_route_guides

save_stage resize $overflow
