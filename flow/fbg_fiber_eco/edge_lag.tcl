# Edge-lag ECO on the signed-off partition

source $::env(FLOW_DIR)/scripts/setup.tcl
source $::env(FLOW_DIR)/scripts/reroute.tcl
set ::clock_tree_built 1
read_corner_libraries
read_db $::env(ECO_START)
read_sdc $::env(SDC_FILE)
source $::platform_dir/setRC.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Count the signed-off instances, filler cells left out
set start_cells 0
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isFiller] } { incr start_cells }
}

# Take the filler cells out and keep their places
set fillers {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isFiller] } {
    lappend fillers [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    odb::dbInst_destroy $inst
  }
}
puts "[llength $fillers] filler cells taken out"

global_route -start_incremental
set before [net_pins]

# The register of one bit of the result word
proc result_register { bit } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set plain [string map [list "\\" ""] [$inst getName]]
    if { [string first "u_res_out.res_data\[$bit\]" $plain] == 0 } {
      lappend found $inst
    }
  }
  if { [llength $found] != 1 } {
    error "found [llength $found] registers for result bit $bit"
  }
  return [lindex $found 0]
}

proc pin_net { inst pin } {
  set net [[$inst findITerm $pin] getNet]
  if { $net eq "NULL" } {
    error "[$inst getName]/$pin is not connected"
  }
  return $net
}

# Centre of the pins on the given nets, in database units
proc pins_centre { nets } {
  set x 0.0
  set y 0.0
  set count 0
  foreach net $nets {
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found px py
      if { !$found } { continue }
      set x [expr { $x + $px }]
      set y [expr { $y + $py }]
      incr count
    }
  }
  return [list [expr { round($x / $count) }] [expr { round($y / $count) }]]
}

# An unused spare of MASTER within ECO_SPARE_REACH_UM of a point, or nothing.
# A spare's inputs sit on its own tie net and its output is open.
set ::spares_used {}
proc nearest_spare { master x y } {
  set block [ord::get_db_block]
  set reach [expr { $::env(ECO_SPARE_REACH_UM) * [$block getDbUnitsPerMicron] }]
  set best ""
  set best_distance $reach
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] ne $master } { continue }
    if { ![string match spare_* [$inst getName]] || [$inst getName] in $::spares_used } { continue }
    lassign [$inst getLocation] sx sy
    set distance [expr { abs($sx - $x) + abs($sy - $y) }]
    if { $distance < $best_distance } {
      set best $inst
      set best_distance $distance
    }
  }
  return $best
}

# Make a cell of MASTER named NAME with its pins on the given nets, from a
# spare where one stands near the point, or new there. The point is the
# centre of the nets' pins unless given. The output pin gets a new net named
# after the cell, since Verilog keeps one name space for both. Returns the
# output net.
set ::eco_added {}
set ::eco_spares {}
proc eco_cell { master name connections output { point {} } } {
  set block [ord::get_db_block]
  if { $point eq {} } {
    set nets {}
    foreach {pin net} $connections {
      lappend nets $net
    }
    set point [pins_centre $nets]
  }
  lassign $point x y
  set inst [nearest_spare $master $x $y]
  if { $inst ne "" } {
    lappend ::spares_used [$inst getName]
    lappend ::eco_spares "[$inst getName] as $name"
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
      if { [[$iterm getMTerm] getName] in [dict keys $connections] } {
        [$iterm getNet] setDoNotTouch 0
        $iterm disconnect
      }
    }
  } else {
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend ::eco_added $inst
  }
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  set out [odb::dbNet_create $block ${name}_net]
  [$inst findITerm $output] connect $out
  return $out
}

# Next-state lag of the result word: the D inputs of lag bits 17 to 21
set lag {}
foreach bit {17 18 19 20 21} {
  lappend lag [pin_net [result_register $bit] D]
}
lassign $lag l0 l1 l2 l3 l4

# Flag lag 0 and lag 31 of the next word
set any_low [eco_cell sg13g2_or4_1 eco_edge_any_low [list A $l0 B $l1 C $l2 D $l3] X]
set zero [eco_cell sg13g2_nor2_1 eco_edge_zero [list A $any_low B $l4] Y]
set all_low [eco_cell sg13g2_and4_1 eco_edge_all_low [list A $l0 B $l1 C $l2 D $l3] X]
set last [eco_cell sg13g2_and2_1 eco_edge_last [list A $all_low B $l4] X]
set edge [eco_cell sg13g2_or2_1 eco_edge [list A $zero B $last] X]

# Clear the fraction of a flagged word: bits 5 to 16, six gates to each
# enable driver for the fanout limit
set keep_low [eco_cell sg13g2_nor2_1 eco_edge_keep_low [list A $zero B $last] Y]
set keep_high [eco_cell sg13g2_nor2_1 eco_edge_keep_high [list A $zero B $last] Y]
foreach bit {5 6 7 8 9 10 11 12 13 14 15 16} {
  set register [result_register $bit]
  set d [[$register findITerm D] getNet]
  [$register findITerm D] disconnect
  set keep [expr { $bit <= 10 ? $keep_low : $keep_high }]
  set gated [eco_cell sg13g2_and2_1 eco_edge_frac_$bit [list A $d B $keep] X [$register getLocation]]
  [$register findITerm D] connect $gated
}

# Register the flag as bit 1, clocked by the nearest leaf of the register
# tree that has room, with the scan pins on the tie cell that held the port low
set neighbour [result_register 2]
set port [$block findBTerm {res_data[1]}]
set tie_net [$port getNet]
set tie [[lindex [$tie_net getITerms] 0] getInst]
if { [[$tie getMaster] getName] ne "sg13g2_tielo" } {
  error "res_data\[1\] is not held by a tie cell"
}
lassign [$neighbour getLocation] nx ny
set tree [regsub {^clknet_leaf_[0-9]+_} [[pin_net $neighbour CLK] getName] ""]
set leaf ""
set leaf_distance ""
foreach net [$block getNets] {
  if { ![string match clknet_leaf_*_$tree [$net getName]] } { continue }
  set sinks [expr { [llength [$net getITerms]] - 1 }]
  if { $sinks >= $::env(CTS_CLUSTER_SIZE) } { continue }
  set driver [[$net getFirstOutput] getInst]
  lassign [$driver getLocation] dx dy
  set distance [expr { abs($dx - $nx) + abs($dy - $ny) }]
  if { $leaf eq "" || $distance < $leaf_distance } {
    set leaf $net
    set leaf_distance $distance
  }
}
if { $leaf eq "" } {
  error "no leaf of $tree with room for the flag register"
}
puts "flag register clocked by [$leaf getName], [expr { $leaf_distance / $dbu }] um from bit 2"
$port disconnect
set flag [eco_cell sg13g2_sdfrbp_1 eco_edge_flag_register \
  [list D $edge CLK $leaf RESET_B [pin_net $neighbour RESET_B] SCD $tie_net SCE $tie_net] Q [list $nx $ny]]

# Delay the flag towards the port, whose minimum output delay of -0.3 ns
# needs about 0.35 ns after the clock at the fast corner
lassign [pins_centre [list $flag]] fx fy
set pin_box [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
set delayed [eco_cell sg13g2_dlygate4sd3_1 eco_edge_hold_delay [list A $flag] X \
  [list [expr { ([$pin_box xMin] + $fx) / 2 }] $fy]]
set out [odb::dbNet_create $block eco_edge_port]
$port connect $out
set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_4] eco_edge_port_buffer]
[$buffer findITerm A] connect $delayed
[$buffer findITerm X] connect $out
$buffer setLocation [$pin_box xMin] [$pin_box yMin]
$buffer setPlacementStatus PLACED
lappend ::eco_added $buffer
global_connect

# Legalize the new cells with every other cell held in place
set held {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "PLACED" && $inst ni $::eco_added } {
    $inst setPlacementStatus FIRM
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Put back the filler cells that no new cell covers
set boxes {}
foreach inst $::eco_added {
  set box [$inst getBBox]
  lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set restored 0
set dropped 0
foreach filler $fillers {
  lassign $filler name master location orient
  set master [$db findMaster $master]
  lassign $location x y
  set x1 [expr { $x + [$master getWidth] }]
  set y1 [expr { $y + [$master getHeight] }]
  set covered 0
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    if { $x < $bx1 && $x1 > $bx0 && $y < $by1 && $y1 > $by0 } {
      set covered 1
      break
    }
  }
  if { $covered } {
    incr dropped
    continue
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr restored
}
global_connect
puts "$restored filler cells put back, $dropped under new cells"

# Route what changed
set violations [reroute_changed $before $::build/edge_lag_drc.rpt]
check_antennas -report_file $::build/edge_lag_antennas.rpt

# Record the change against the signed-off partition
set out [open $::build/edge_lag_changes.txt w]
puts $out "signed-off instances without filler cells: $start_cells"
puts $out "cells added: [llength $::eco_added]"
foreach inst $::eco_added {
  puts $out "  added [$inst getName] [[$inst getMaster] getName]"
}
puts $out "spare cells connected: [llength $::eco_spares]"
foreach spare $::eco_spares {
  puts $out "  spare $spare"
}
puts $out "filler cells removed under new cells: $dropped"
puts $out "nets routed again: $::rerouted_nets"
puts $out "router violations: $violations"
close $out
puts "ECO: [llength $::eco_added] cells added, [llength $::eco_spares] spares connected, $violations router violations"

set ::stage_parasitics extract
save_stage eco "$violations drt"
read_sdc $::env(SDC_FILE)
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay max -corner slow -through [get_pins eco_edge*/*] -format full_clock_expanded -digits 3
report_checks -path_delay min -corner fast -through [get_pins eco_edge*/*] -digits 3
