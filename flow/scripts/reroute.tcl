# Rerouting after a change to a routed database

source $::env(FLOW_DIR)/scripts/antenna.tcl

# Note each net's pins and where their cells stand
proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if { [$net isSpecial] } { continue }
    set signature {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend signature [$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] \
        [$inst getLocation] [$inst getOrient]
    }
    foreach bterm [$net getBTerms] {
      lappend signature [$bterm getName]
    }
    dict set pins [$net getName] $signature
  }
  return $pins
}

# Each cell's master and place, to tell later which cells a change left alone
proc placement_snapshot {} {
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $places
}

# Legalize with every placed cell that keeps its master and place since
# SNAPSHOT held firm, so that only new, resized and moved cells move. A
# legalization of all cells also shifted the neighbours of each new cell:
# trial top-29's routed ECO rerouted 12,801 nets for about 3,400 new cells.
proc legalize_changed { snapshot } {
  evict_blocked_cells
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [$inst getPlacementStatus] ne "PLACED" } { continue }
    set name [$inst getName]
    if { [dict exists $snapshot $name] &&
         [dict get $snapshot $name] eq [list [[$inst getMaster] getName] [$inst getLocation]] } {
      $inst setPlacementStatus FIRM
      lappend held $inst
    }
  }
  puts "[llength $held] unchanged cells held in place"
  detailed_placement -max_displacement $::env(DETAIL_PLACE_MAX_DISPLACEMENT)
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
}

# Drop the wires of every net whose pins changed or moved since BEFORE, route
# those nets, repair the antennas that the new wires break, and return the
# router's remaining violations. The caller has started the incremental
# global route before its changes.
proc reroute_changed { before report } {
  set block [ord::get_db_block]
  rejoin_pin_diodes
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
  set ::rerouted_nets $changed
  global_route -end_incremental
  set_flow_routing_layers
  set route_args [list -droute_end_iter $::env(DETAIL_ROUTE_ITERATIONS) \
    -output_drc $report -drc_report_iter_step 10 -verbose 1]
  detailed_route {*}$route_args
  repair_routed_antennas $route_args

  set violations 0
  if { [file exists $report] } {
    set in [open $report]
    foreach line [split [read $in] \n] {
      if { [string match "violation type:*" $line] } { incr violations }
    }
    close $in
  }
  return $violations
}
