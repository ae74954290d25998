# Detailed route

source $::env(FLOW_DIR)/scripts/setup.tcl
set ::clock_tree_built 1
load_stage grt

# Route only a channel that global routing closed with timing nearly met
set block [ord::get_db_block]
set figures [odb::dbStringProperty_find $block grt_figures]
if { $figures eq "NULL" } {
  error "grt.odb has no global route figures"
}
lassign [$figures getValue] overflow wns hold
puts "global route: overflow $overflow, setup $wns ns, hold $hold ns"
if { $overflow != 0 || $wns < $::env(ROUTE_MIN_SETUP_NS) || $hold < $::env(ROUTE_MIN_HOLD_NS) } {
  error "not routing: global route overflow $overflow, setup $wns ns, hold $hold ns"
}
if { ![grt::have_routes] } {
  error "grt.odb has no global routes"
}

# Route on the flow's layers
set_flow_routing_layers
set route_args [list -droute_end_iter $::env(DETAIL_ROUTE_ITERATIONS) \
  -output_drc $::build/route_drc.rpt -drc_report_iter_step 10 -verbose 1]
detailed_route {*}$route_args

# Repair antennas that the routed wires break, and route again
source $::env(FLOW_DIR)/scripts/antenna.tcl
set rounds [repair_routed_antennas $route_args]
check_antennas -report_file $::build/route_antennas.rpt

# Count the router's remaining violations
set violations 0
if { [file exists $::build/route_drc.rpt] } {
  set in [open $::build/route_drc.rpt]
  foreach line [split [read $in] \n] {
    if { [string match "violation type:*" $line] } { incr violations }
  }
  close $in
}
puts "detailed route: $violations violations after $rounds antenna rounds"

# Save, then time the routed layout with extracted parasitics at each
# corner's RC. Extraction drops the router's patches, so it follows the write.
write_db $::build/route.odb
extract_corners $::build/route
read_sdc $::env(SDC_FILE)
set ::stage_parasitics none
report_stage route "$violations drt"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_checks -path_delay max -corner slow -group_path_count 10 -format end -digits 3
report_checks -path_delay min -corner fast -group_path_count 5 -format end -digits 3
