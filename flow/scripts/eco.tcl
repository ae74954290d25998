# Hold repair on the routed layout

source $::env(FLOW_DIR)/scripts/setup.tcl
set ::clock_tree_built 1
load_stage route
set block [ord::get_db_block]

# Time the routed layout with its extracted parasitics. The port budgets
# follow the extracted tree, so read the constraints again.
read_spef $::build/route.spef
read_sdc $::env(SDC_FILE)
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay min -corner fast -group_path_count 5 -format end -digits 3

# Note each net's pins and where their cells stand
proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if { [$net isSpecial] } { continue }
    set signature {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend signature [$inst getName]/[[$iterm getMTerm] getName] [$inst getLocation] [$inst getOrient]
    }
    dict set pins [$net getName] $signature
  }
  return $pins
}
set before [net_pins]

# Insert hold buffers and legalize them. Slew repair stays with global
# routing: here its long-wire buffers drove up to 390 fF once routed.
global_route -start_incremental
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
global_connect
detailed_placement -max_displacement $::env(DETAIL_PLACE_MAX_DISPLACEMENT)
check_placement -verbose

# Drop the wires of every net whose pins changed or moved, and route those nets
set changed 0
dict for {name signature} [net_pins] {
  if { [dict exists $before $name] && [dict get $before $name] eq $signature } { continue }
  set wire [[$block findNet $name] getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
  incr changed
}
puts "$changed nets to route again"
global_route -end_incremental
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
detailed_route -droute_end_iter $::env(DETAIL_ROUTE_ITERATIONS) \
  -output_drc $::build/eco_drc.rpt -drc_report_iter_step 10 -verbose 1

# Repair antennas that the new wires break, and route again
set rounds 0
while { [check_antennas] && $rounds < $::env(ANTENNA_ROUTE_ROUNDS) } {
  repair_antennas $::env(ANTENNA_DIODE) -ratio_margin $::env(ANTENNA_MARGIN)
  global_connect
  detailed_route -droute_end_iter $::env(DETAIL_ROUTE_ITERATIONS) \
    -output_drc $::build/eco_drc.rpt -drc_report_iter_step 10 -verbose 1
  incr rounds
}
check_antennas -report_file $::build/eco_antennas.rpt

# Count the router's remaining violations
set violations 0
if { [file exists $::build/eco_drc.rpt] } {
  set in [open $::build/eco_drc.rpt]
  foreach line [split [read $in] \n] {
    if { [string match "violation type:*" $line] } { incr violations }
  }
  close $in
}
puts "hold repair: $violations violations after routing $changed nets"

# Save, then time the result with extracted parasitics
set ::stage_parasitics extract
save_stage eco "$violations drt"
read_sdc $::env(SDC_FILE)
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay min -corner fast -group_path_count 5 -format end -digits 3
