# Global route, repair and antennas

source $::env(FLOW_DIR)/scripts/setup.tcl
set ::clock_tree_built 1
load_stage cts

# Obstruct the named blocks on the layers above their own routing, so that
# no top-level wire crosses them
set block [ord::get_db_block]

# A box of a block's master in the parent's coordinates
proc placed_box { inst x0 y0 x1 y1 } {
  set box [$inst getBBox]
  switch [$inst getOrient] {
    R0 { return [list [expr { [$box xMin] + $x0 }] [expr { [$box yMin] + $y0 }] \
      [expr { [$box xMin] + $x1 }] [expr { [$box yMin] + $y1 }]] }
    MY { return [list [expr { [$box xMax] - $x1 }] [expr { [$box yMin] + $y0 }] \
      [expr { [$box xMax] - $x0 }] [expr { [$box yMin] + $y1 }]] }
    MX { return [list [expr { [$box xMin] + $x0 }] [expr { [$box yMax] - $y1 }] \
      [expr { [$box xMin] + $x1 }] [expr { [$box yMax] - $y0 }]] }
    R180 { return [list [expr { [$box xMax] - $x1 }] [expr { [$box yMax] - $y1 }] \
      [expr { [$box xMax] - $x0 }] [expr { [$box yMax] - $y0 }]] }
  }
  error "[$inst getName]: orientation [$inst getOrient] is not handled"
}

# The abstract obstructs the block's routing layers from its pin edge to its
# last row, which leaves a strip inside its outline open (fbg_fiber: 5.2 um
# at the edge away from its pins, where top-16 ran a Metal2 wire 0.76 um
# inside u_fiber2 for 1,968 um). Obstruct each layer's open strips, but none
# that holds a pin of that layer.
proc obstruct_open_edges { inst } {
  set block [ord::get_db_block]
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  set covers {}
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if { $layer eq "NULL" || [$layer getType] ne "ROUTING" } { continue }
    set name [$layer getName]
    if { [dict exists $covers $name] } {
      lassign [dict get $covers $name] x0 y0 x1 y1
      dict set covers $name [list [expr { min($x0, [$box xMin]) }] [expr { min($y0, [$box yMin]) }] \
        [expr { max($x1, [$box xMax]) }] [expr { max($y1, [$box yMax]) }]]
    } else {
      dict set covers $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set strips 0
  dict for {name cover} $covers {
    lassign $cover x0 y0 x1 y1
    set open {}
    if { $x0 > 0 } { lappend open [list 0 0 $x0 $height] }
    if { $x1 < $width } { lappend open [list $x1 0 $width $height] }
    if { $y0 > 0 } { lappend open [list 0 0 $width $y0] }
    if { $y1 < $height } { lappend open [list 0 $y1 $width $height] }
    foreach strip $open {
      lassign $strip sx0 sy0 sx1 sy1
      set holds_pin 0
      foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
          foreach pin_box [$mpin getGeometry] {
            if { [$pin_box getTechLayer] eq "NULL" || [[$pin_box getTechLayer] getName] ne $name } { continue }
            if { [$pin_box xMax] > $sx0 && [$pin_box xMin] < $sx1 && [$pin_box yMax] > $sy0 && [$pin_box yMin] < $sy1 } {
              set holds_pin 1
            }
          }
        }
      }
      if { $holds_pin } {
        puts "[$inst getName]: open strip on $name holds a pin, left open"
        continue
      }
      odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $name] {*}[placed_box $inst {*}$strip]
      incr strips
    }
  }
  puts "[$inst getName]: $strips open strips obstructed inside its outline"
}

if { [info exists ::env(ROUTE_OBSTRUCT_MASTERS)] } {
  set tech [ord::get_db_tech]
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] ni $::env(ROUTE_OBSTRUCT_MASTERS) } { continue }
    set box [$inst getBBox]
    foreach layer $::env(ROUTE_OBSTRUCT_LAYERS) {
      odb::dbObstruction_create $block [$tech findLayer $layer] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
    puts "[$inst getName]: obstructed on $::env(ROUTE_OBSTRUCT_LAYERS)"
    obstruct_open_edges $inst
  }
}

# Buffer each partition output just outside its pin. The partition's view
# gives its output drivers no slew or capacitance limit, so repair never
# buffers the nets that they drive up the spines to the band, whose slew
# then breaks the limit at the far loads. From the buffer on, repair sizes
# and buffers those nets like any other.
if { [info exists ::env(PARTITION_OUTPUT_BUFFER)] } {
  set dbu [$block getDbUnitsPerMicron]
  set buffer_master [[ord::get_db] findMaster $::env(PARTITION_OUTPUT_BUFFER)]
  set offset [expr { round(($::env(PARTITION_HALO) + 2) * $dbu) }]
  set buffers 0
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] ne $::env(PARTITION_MASTER) } { continue }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net eq "NULL" || [$net isSpecial] || ![$iterm isOutputSignal] } { continue }
      set loads {}
      foreach load [$net getITerms] {
        if { $load ne $iterm } { lappend loads $load }
      }
      if { $loads eq {} && [$net getBTerms] eq {} } { continue }
      lassign [outside_pin $iterm $offset 4] x y
      set buffer [odb::dbInst_create $block $buffer_master partition_output_buffer_$buffers]
      set buffered [odb::dbNet_create $block partition_output_net_$buffers]
      foreach load $loads {
        $load disconnect
        $load connect $buffered
      }
      foreach bterm [$net getBTerms] {
        $bterm disconnect
        $bterm connect $buffered
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $buffered
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      incr buffers
    }
  }
  global_connect
  legalize
  puts "$buffers partition outputs buffered at their pins"
}

# Put a diode beside each partition input and beside each gate that a
# partition drives. The partition's abstract has no antenna values, so neither
# the router nor check_antennas judges the wires that cross its edge.
if { [info exists ::env(PARTITION_DIODES)] && $::env(PARTITION_DIODES) } {
  set dbu [$block getDbUnitsPerMicron]
  set offset [expr { round(($::env(PARTITION_HALO) + 2) * $dbu) }]
  set diodes 0
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] ne $::env(PARTITION_MASTER) } { continue }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK" } { continue }
      if { [[$iterm getMTerm] getSigType] eq "CLOCK" } { continue }
      set places {}
      if { [$iterm isInputSignal] } {
        lappend places {*}[outside_pin $iterm $offset 2]
      } elseif { [$iterm isOutputSignal] } {
        foreach load [$net getITerms] {
          if { [$load isInputSignal] && ![[[$load getInst] getMaster] isBlock] } {
            lappend places {*}[[$load getInst] getLocation]
          }
        }
      }
      foreach {x y} $places {
        add_diode $net $x $y partition_diode_$diodes
        incr diodes
      }
    }
  }
  global_connect
  legalize
  puts "$diodes diodes at the partitions' edges"
}

# With INPUT_DIODES, a diode beside each gate that an input port drives. The
# level's own antenna repair never sees the wire that the level above runs to
# the pin, and a diode outside the pin at the level above joins the net only
# on the upper metals: the strict antenna check of the clean run of 57f1575
# marked the partition's input hold cell behind u_fiber0's feed_sum[2] in the
# top's GDS (8 markers, worst ratio 232.7), and trial top-41 two more.
if { [info exists ::env(INPUT_DIODES)] && $::env(INPUT_DIODES) } {
  set diodes 0
  foreach bterm [$block getBTerms] {
    if { [$bterm getIoType] ne "INPUT" } { continue }
    set net [$bterm getNet]
    if { $net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL" } { continue }
    foreach load [$net getITerms] {
      set master [[$load getInst] getMaster]
      if { ![$load isInputSignal] || [$master isBlock] } { continue }
      if { [$master getName] eq $::env(ANTENNA_DIODE) } { continue }
      add_diode $net {*}[[$load getInst] getLocation] input_diode_$diodes
      incr diodes
    }
  }
  global_connect
  legalize
  puts "$diodes diodes at the gates of input ports"
}

rejoin_pin_diodes

# Route signals with the layer adjustments
set_flow_routing_layers
foreach {layer adjustment} $::env(ROUTING_LAYER_ADJUSTMENT) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Keep the last overflow figure of a global route
proc route_globally { args } {
  utl::teeStringBegin
  global_route {*}$args
  set log [utl::teeStringEnd]
  set overflow ""
  regexp {Total\s+\d+\s+\d+\s+[0-9.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $log -> overflow
  if { $overflow ne "" } {
    set ::overflow $overflow
  }
}

# Route once, and stop before repair if the channel overflows
set overflow ""
route_globally -congestion_iterations $::env(GRT_CONGESTION_ITERATIONS) \
  -congestion_report_file $::build/grt_congestion.rpt -allow_congestion -verbose
puts "global route overflow: $overflow"
if { $overflow eq "" } {
  error "no overflow figure in the global router's report"
}

# Repeaters at the crossing of the channels
source $::env(FLOW_DIR)/scripts/crossing.tcl

# Repair slew and capacitance with the routes' parasitics. Where
# REPAIR_HELD_NETS is set, the ports that case analysis holds are released
# for it, since sign-off judges the slew on their nets too. REPAIR_MAX_WIRE_UM
# also buffers any wire longer than that: a repair that meets slew on the
# global route's estimate leaves a long net no room for the detailed route's
# detours (top-18: u_csr/place16248/A at 3.38 ns against 2.51 ns, behind a
# sg13g2_buf_16 and about 4 mm of wire from the east spine to the west).
# Trial top-20 set 1,200 um and was stopped: the repair's first pass ran 25
# minutes on one thread over 29,919 nets without ending.
proc repair_electrical { slew_margin cap_margin } {
  if { [info exists ::env(REPAIR_HELD_NETS)] } {
    unset_case_analysis [get_ports $::env(HELD_PORTS)]
  }
  estimate_parasitics -global_routing
  set wire_args {}
  if { [info exists ::env(REPAIR_MAX_WIRE_UM)] } {
    set wire_args [list -max_wire_length $::env(REPAIR_MAX_WIRE_UM)]
  }
  repair_design -slew_margin $slew_margin -cap_margin $cap_margin {*}$wire_args
  if { [info exists ::env(CROSSING_REPEATER)] } {
    insert_crossing_repeaters $::env(CROSSING_REPEATER) crossing_grt
  }
  global_connect
  read_sdc $::env(SDC_FILE)
}
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
repair_electrical $::env(SLEW_MARGIN) $::env(CAP_MARGIN)
global_route -start_incremental
rejoin_pin_diodes
legalize
route_globally -end_incremental -congestion_report_file $::build/grt_congestion_design.rpt

# Repair setup, then hold at both corners
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -sequence "unbuffer,sizeup,swap,buffer,clone,split"
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
global_connect
global_route -start_incremental
rejoin_pin_diodes
legalize
route_globally -end_incremental -congestion_report_file $::build/grt_congestion_timing.rpt

# Repair slew and capacitance once more with a wider margin, where the hold
# buffers and the moves of legalization broke them on long nets, then setup
# and hold on what that moved, and route the new buffers. Overflow that this
# leaves is judged before detailed routing.
if { [info exists ::env(FINAL_SLEW_MARGIN)] } {
  repair_electrical $::env(FINAL_SLEW_MARGIN) $::env(FINAL_CAP_MARGIN)
  estimate_parasitics -global_routing
  repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -sequence "sizeup,swap,buffer"
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
  global_connect
  global_route -start_incremental
  rejoin_pin_diodes
  legalize
  route_globally -end_incremental -allow_congestion -congestion_report_file $::build/grt_congestion_final.rpt
}

# Add diodes where a net breaks the antenna ratio. With
# ANTENNA_GRT_STRICT_MARGIN the global routes are judged against limits that
# much lower, as the routed wires are (antenna.tcl), so that most diodes go
# in before detailed routing: trial top-20 added 628 diodes after its first
# detailed route and 139 after its second, each round a full detailed route.
source $::env(FLOW_DIR)/scripts/antenna.tcl
repair_antennas_scaled [antenna_limit_factor ANTENNA_GRT_STRICT_MARGIN] \
  -iterations $::env(ANTENNA_ITERATIONS) -ratio_margin $::env(ANTENNA_MARGIN)
global_connect

check_placement -verbose
check_antennas -report_file $::build/grt_antennas.rpt

# Report the worst paths at both corners
estimate_parasitics -global_routing
report_tns -digits 3
report_checks -path_delay max -corner slow -group_path_count 10 -format end -digits 3
report_checks -path_delay max -corner slow -fields {fanout cap slew} -digits 3
report_checks -path_delay min -corner slow -group_path_count 5 -format end -digits 3
report_checks -path_delay min -corner fast -group_path_count 5 -format end -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Keep the figures that detailed routing is judged on
set wns [expr { [sta::worst_slack_cmd max] / 1e-9 }]
set hold [expr { [sta::worst_slack_cmd min] / 1e-9 }]
odb::dbStringProperty_create $block grt_figures [list $overflow $wns $hold]
puts [format "global route: overflow %s, setup %.3f ns, hold %.3f ns" $overflow $wns $hold]

set ::stage_parasitics -global_routing
save_stage grt $overflow
