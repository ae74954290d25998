# Clock tree procedures shared by the levels

# Buffer the ports that case analysis hides from buffer_ports and from
# repair: scan enable and the BIST strobes, which switch in other modes.
# Without this, scan_en drives every SCE pin straight from the port. The new
# names carry no brackets, which a SPEF would not match.
proc buffer_held_ports {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set buffer_master [[ord::get_db] findMaster $::env(HELD_PORT_BUF)]
  foreach port [get_ports $::env(HELD_PORTS)] {
    set bterm [$block findBTerm [get_name $port]]
    set net [$bterm getNet]
    set loads [$net getITerms]
    if { $loads eq {} } { continue }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    regsub -all {[^A-Za-z0-9_]} [get_name $port] _ base
    set buffer [odb::dbInst_create $block $buffer_master "${base}_port_buffer"]
    set buffered [odb::dbNet_create $block "${base}_buffered"]
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $buffered
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $buffered
    $buffer setLocation [expr { [$box xMax] + 5 * $dbu }] [$box yMin]
    $buffer setPlacementStatus PLACED
    puts "[get_name $port]: buffered [llength $loads] loads"
  }
  global_connect
}

# Give each tied pin its own tie cell, then repair slew, capacitance and
# fanout with the held ports free, and hold them again. The registers without
# a reset share one tie-high cell per module, hundreds of loads over the kit's
# fanout of 8.
proc repair_before_tree {} {
  repair_tie_fanout -separation 2 sg13g2_tiehi/L_HI
  repair_tie_fanout -separation 2 sg13g2_tielo/L_LO
  unset_case_analysis [get_ports $::env(HELD_PORTS)]
  estimate_parasitics -placement
  repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
  global_connect
  read_sdc $::env(SDC_FILE)
}

# Place one buffer on a new net
proc clock_buffer { name master x y input } {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set output [odb::dbNet_create $block "${name}_out"]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  $inst setLocation [expr { round($x * $::dbu) }] [expr { round($y * $::dbu) }]
  $inst setPlacementStatus PLACED
  return $output
}

proc pin_centre { iterm } {
  lassign [$iterm getAvgXY] found x y
  return [list [expr { $x / double($::dbu) }] [expr { $y / double($::dbu) }]]
}

# Legalize the tree's buffers off the keep-outs, read the constraints again,
# whose port budgets follow the tree, and repair setup, then hold at both corners
proc repair_after_tree {} {
  legalize
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  estimate_parasitics -placement
  report_clock_skew -digits 3
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3

  repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -sequence "unbuffer,sizeup,swap,buffer,clone,split"
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
  global_connect

  legalize
  optimize_mirroring
  check_placement -verbose
}

proc report_after_tree {} {
  estimate_parasitics -placement
  report_clock_skew -digits 3
  report_tns -digits 3
  report_checks -path_delay max -corner slow -group_path_count 5 -format end -digits 3
  report_checks -path_delay min -corner fast -group_path_count 5 -format end -digits 3
  report_checks -path_delay min -corner slow -group_path_count 5 -format end -digits 3
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}
