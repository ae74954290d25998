# Common stage setup

set ::platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set ::build $::env(BUILD)
set_thread_count $::env(THREADS)

# The kit's SRAM views give A_DOUT a max_capacitance of 6.4e-14 in a library
# whose unit is 1 pF, which stops repair_design (RSZ-0169). Read a copy with the
# intended 0.064 pF instead.
proc sram_view { lib } {
  if { ![string match RM_IHPSG13_* [file tail $lib]] } {
    return $lib
  }
  file mkdir $::build/lib
  set copy $::build/lib/[file tail $lib]
  set in [open $lib]
  set text [read $in]
  close $in
  regsub -all {max_capacitance\s*:\s*"6.4e-14"} $text {max_capacitance : 0.064} text
  set out [open $copy w]
  puts -nonewline $out $text
  close $out
  return $copy
}

# Read Liberty for every corner
proc read_corner_libraries {} {
  define_corners {*}$::env(CORNERS)
  foreach corner $::env(CORNERS) {
    switch $corner {
      slow { set cells $::platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib }
      fast { set cells $::platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib }
      typ { set cells $::platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib }
    }
    read_liberty -corner $corner $cells
    foreach lib $::env(ADDITIONAL_[string toupper $corner]_LIBS) {
      read_liberty -corner $corner [sram_view $lib]
    }
  }
}

# Extract the routed layout once for each loaded corner, write
# STEM_CORNER.spef and read each into its corner. Sign-off takes the slow
# corner's capacitance as 1.12 times the nominal extraction and the fast
# corner's as 0.88 times, so the extraction is scaled by CAP_FACTOR_CORNER.
# The kit's max and min rule files read several times the nominal capacitance
# here. Extraction drops the router's patches, so it follows any write of the
# database.
proc extract_corners { stem } {
  foreach corner $::env(CORNERS) {
    extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
    set factor $::env(CAP_FACTOR_[string toupper $corner])
    adjust_rc -res_factor 1 -cc_factor $factor -gndc_factor $factor
    write_spef ${stem}_$corner.spef
    # The next extraction would take this scale as its base
    adjust_rc -res_factor 1 -cc_factor 1 -gndc_factor 1
  }
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner ${stem}_$corner.spef
  }
}

# Read the synthesized netlist with its constraints, for the floorplan. The
# buffers that ABC left are removed, so that repair sizes the nets afresh.
proc load_netlist {} {
  read_corner_libraries
  read_lef $::platform_dir/lef/sg13g2_tech.lef
  read_lef $::platform_dir/lef/sg13g2_stdcell.lef
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
  read_verilog $::build/synth.v
  link_design $::env(DESIGN_NAME)
  read_sdc $::env(SDC_FILE)
  source $::platform_dir/setRC.tcl
  if { $::env(REMOVE_ABC_BUFFERS) } {
    remove_buffers
  }
}

# Place macros at fixed sites, each site a list of x and y in um and an orientation
proc place_macros { insts sites kind } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach inst $insts site $sites {
    lassign $site x y orient
    $inst setOrient $orient
    $inst setLocation [expr { round($x * $dbu) }] [expr { round($y * $dbu) }]
    $inst setPlacementStatus FIRM
    puts "$kind [$inst getName] at $x $y $orient"
  }
}

# Load the previous stage with its constraints
proc load_stage { previous } {
  read_corner_libraries
  read_db $::build/$previous.odb
  read_sdc $::env(SDC_FILE)
  source $::platform_dir/setRC.tcl
}

# Move cells that placement or repair dropped on a hard blockage, over a macro
# or a channel, to the blockage's nearest edge, so that legalizing stays local
proc evict_blocked_cells {} {
  set block [ord::get_db_block]
  set moved 0
  foreach blockage [$block getBlockages] {
    if { [$blockage isSoft] } { continue }
    set box [$blockage getBBox]
    foreach inst [$block getInsts] {
      if { [[$inst getMaster] isBlock] || ![$inst isPlaced] || [$inst isFixed] } { continue }
      lassign [$inst getLocation] x y
      set width [[$inst getMaster] getWidth]
      set height [[$inst getMaster] getHeight]
      if { $x >= [$box xMax] || $x + $width <= [$box xMin] ||
           $y >= [$box yMax] || $y + $height <= [$box yMin] } { continue }
      set choices [list \
        [list [expr { $x + $width - [$box xMin] }] [expr { [$box xMin] - $width }] $y] \
        [list [expr { [$box xMax] - $x }] [$box xMax] $y] \
        [list [expr { $y + $height - [$box yMin] }] $x [expr { [$box yMin] - $height }]] \
        [list [expr { [$box yMax] - $y }] $x [$box yMax]]]
      set core [$block getCoreArea]
      set best {}
      foreach choice [lsort -integer -index 0 $choices] {
        lassign $choice distance new_x new_y
        if { $new_x >= [$core xMin] && $new_x + $width <= [$core xMax] &&
             $new_y >= [$core yMin] && $new_y + $height <= [$core yMax] } {
          set best $choice
          break
        }
      }
      if { $best ne {} } {
        $inst setLocation [lindex $best 1] [lindex $best 2]
        incr moved
      }
    }
  }
  puts "moved $moved cells off hard blockages"
}

# Routing layers for signals, and for the clock nets that drive no register
# pin (the trunk and the upper levels of the trees) where CLOCK_ROUTING_LAYERS
# gives them layers of their own
proc set_flow_routing_layers {} {
  if { [info exists ::env(CLOCK_ROUTING_LAYERS)] } {
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
      -clock $::env(CLOCK_ROUTING_LAYERS)
  } else {
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  }
}

# Move cells off the hard blockages, then legalize within the flow's displacement
proc legalize {} {
  evict_blocked_cells
  detailed_placement -max_displacement $::env(DETAIL_PLACE_MAX_DISPLACEMENT)
}

# A place OFFSET beyond the edge of a block nearest one of its pins, less the
# width of the cell to stand there (WIDTH um) on the west side
proc outside_pin { iterm offset width } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [[$iterm getInst] getBBox]
  lassign [$iterm getAvgXY] found x y
  set edges [list [expr { $x - [$box xMin] }] [expr { [$box xMax] - $x }] \
    [expr { $y - [$box yMin] }] [expr { [$box yMax] - $y }]]
  switch [lsearch $edges [tcl::mathfunc::min {*}$edges]] {
    0 { set x [expr { [$box xMin] - $offset - $width * $dbu }] }
    1 { set x [expr { [$box xMax] + $offset }] }
    2 { set y [expr { [$box yMin] - $offset - 4 * $dbu }] }
    3 { set y [expr { [$box yMax] + $offset }] }
  }
  return [list $x $y]
}

# Place one antenna diode on a net at a point; the next legalize moves it
# to a free site
proc add_diode { net x y name } {
  set block [ord::get_db_block]
  set diode [odb::dbInst_create $block [[ord::get_db] findMaster $::env(ANTENNA_DIODE)] $name]
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
}

# Move each diode that fix_pin_diodes (place.tcl) fixed at a pin back to that
# pin's net, where buffering or repair has moved it since: buffer_ports takes
# every load of an input to the buffered side, and a buffer in front of a
# macro pin leaves the net's other loads behind (the clean run of 9f93109,
# stopped at the partition's route: none of its 222 pin diodes was on its
# port's net). Each diode names its pin in the property diode_pin. A caller
# on a routed database runs this inside an incremental global route.
proc rejoin_pin_diodes {} {
  set block [ord::get_db_block]
  set moved 0
  foreach inst [$block getInsts] {
    set property [odb::dbStringProperty_find $inst diode_pin]
    if { $property eq "NULL" } { continue }
    lassign [$property getValue] kind owner pin
    if { $kind eq "port" } {
      set net [[$block findBTerm $owner] getNet]
    } else {
      set net [[[$block findInst $owner] findITerm $pin] getNet]
    }
    set iterm [$inst findITerm A]
    if { $net ne "NULL" && [$iterm getNet] ne $net } {
      $iterm disconnect
      $iterm connect $net
      incr moved
    }
  }
  puts "$moved pin diodes moved back to their pin's net"
}

# Ports of one name, a bus from bit 0 upwards, or a range 'name[first:last]'
proc bus_bits { name } {
  if { [regexp {^(\w+)\[(\d+):(\d+)\]$} $name -> bus first last] } {
    set bits {}
    foreach bterm [bus_bits $bus] {
      regexp {\[(\d+)\]$} [$bterm getName] -> index
      if { $index >= $first && $index <= $last } {
        lappend bits $bterm
      }
    }
    return $bits
  }
  set bits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set bterm_name [$bterm getName]
    if { $bterm_name eq $name } {
      lappend bits [list -1 $bterm]
    } elseif { [regexp "^[string map {[ \\[ ] \\]} $name]\\\[(\\d+)\\\]$" $bterm_name -> index] } {
      lappend bits [list $index $bterm]
    }
  }
  if { $bits eq {} } {
    error "no port $name"
  }
  set ordered {}
  foreach bit [lsort -integer -index 0 $bits] {
    lappend ordered [lindex $bit 1]
  }
  return $ordered
}

# Save the stage and print its figures
proc save_stage { stage args } {
  write_db $::build/$stage.odb
  report_stage $stage {*}$args
}

# Area free for standard cells: rows less hard placement blockages
proc free_area_um2 {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set blockages {}
  foreach blockage [$block getBlockages] {
    if { ![$blockage isSoft] } {
      lappend blockages [$blockage getBBox]
    }
  }
  set area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set y0 [$box yMin]
    set y1 [$box yMax]
    set spans [list [list [$box xMin] [$box xMax]]]
    foreach blocked $blockages {
      if { [$blocked yMax] <= $y0 || [$blocked yMin] >= $y1 } { continue }
      set cut {}
      foreach span $spans {
        lassign $span a b
        if { [$blocked xMax] <= $a || [$blocked xMin] >= $b } {
          lappend cut $span
          continue
        }
        if { [$blocked xMin] > $a } { lappend cut [list $a [$blocked xMin]] }
        if { [$blocked xMax] < $b } { lappend cut [list [$blocked xMax] $b] }
      }
      set spans $cut
    }
    foreach span $spans {
      set area [expr { $area + double([lindex $span 1] - [lindex $span 0]) * ($y1 - $y0) }]
    }
  }
  return [expr { $area / $dbu / $dbu }]
}

# Standard-cell area, fill and macros left out
proc cell_area_um2 {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master isBlock] || [$master isFiller] } { continue }
    set area [expr { $area + double([$master getWidth]) * [$master getHeight] }]
  }
  return [expr { $area / $dbu / $dbu }]
}

# Print one line of figures and append it to the level's table. A routed
# stage sets ::stage_parasitics to -global_routing, to extract, or to none
# once extracted. Extraction drops the router's patches, so it follows the write.
proc report_stage { stage args } {
  if { ![info exists ::stage_parasitics] } {
    set ::stage_parasitics -placement
  }
  switch -- $::stage_parasitics {
    none {}
    extract { extract_corners $::build/report_$stage }
    default { estimate_parasitics $::stage_parasitics }
  }
  set wns [sta::worst_slack_cmd max]
  set tns [sta::total_negative_slack_cmd max]
  set hold [sta::worst_slack_cmd min]
  set cells [llength [get_cells -hierarchical *]]
  set area [cell_area_um2]
  set util [expr { 100.0 * $area / [free_area_um2] }]
  set overflow [expr { [llength $args] ? [lindex $args 0] : "" }]
  set line [format "%s,%s,%.3f,%.2f,%.3f,%s,%d,%.0f,%.1f" $::env(LEVEL) $stage \
    [expr { $wns / 1e-9 }] [expr { $tns / 1e-9 }] [expr { $hold / 1e-9 }] \
    $overflow $cells $area $util]
  puts "\[stage\] level,stage,wns_ns,tns_ns,hold_ns,overflow,cells,cell_area_um2,util_pct"
  puts "\[stage\] $line"
  set table [open $::build/stages.csv a]
  puts $table "[clock format [clock seconds] -format %Y-%m-%dT%H:%M:%S],$line"
  close $table
}
