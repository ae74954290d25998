# Floorplan and scan check

# Inputs come from the environment: FLOORPLAN_LEVEL, FLOORPLAN_CONFIG and
# either FLOORPLAN_DB or FLOORPLAN_DEF
foreach name {FLOORPLAN_LEVEL FLOORPLAN_CONFIG} {
  if { ![info exists ::env($name)] } {
    puts "ERROR: $name is not set"
    exit 2
  }
}
set level $::env(FLOORPLAN_LEVEL)
set root [file normalize [file join [file dirname [info script]] ..]]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

set misses 0
proc miss { message } {
  puts "MISS: $message"
  incr ::misses
}
proc pass { message } {
  puts "ok: $message"
}

# Read the flow settings
source [file join [file dirname [info script]] flow_settings.tcl]
set settings [read_settings $::env(FLOORPLAN_CONFIG)]
proc setting { name } {
  if { ![dict exists $::settings $name] } {
    miss "setting $name is missing"
    return ""
  }
  set value [dict get $::settings $name]
  while { [regexp {\$\((\w+)\)} $value -> inner] } {
    set value [string map [list "\$($inner)" [setting $inner]] $value]
  }
  return $value
}
proc expect_setting { name expected } {
  set value [setting $name]
  if { $value ne $expected } {
    miss "setting $name is '$value', the plan needs '$expected'"
  } else {
    pass "setting $name = $value"
  }
}

# Read the partition's port order from the interface specification's table
proc fiber_port_order {} {
  set in [open $::root/doc/interface.rst]
  set text [read $in]
  close $in
  set start [string first "Partition ``fbg_fiber``" $text]
  set start [string first "Ports\n" $text $start]
  set order {}
  set rules 0
  foreach line [split [string range $text $start end] \n] {
    if { [regexp {^=+\s+=+} $line] } {
      incr rules
      if { $rules == 3 } { break }
      continue
    }
    if { $rules == 2 && [regexp {^``([a-z_0-9]+)``} $line -> port] } {
      lappend order $port
    }
  }
  return $order
}

# Read the top's north-edge order: whole buses, or bit ranges 'a[i]' to 'a[j]'
proc top_port_order {} {
  set in [open $::root/doc/interface.rst]
  set text [read $in]
  close $in
  set start [string first "North-edge pin order" $text]
  set end [string first "\nAcquisition" $text $start]
  set items [regexp -all -inline {#\.[^#]*} [string range $text $start $end]]
  set order {}
  foreach item $items {
    if { [regexp {``(\w+)\[(\d+)\]``\s+to\s+``\w+\[(\d+)\]``} $item -> bus first last] } {
      for { set bit $first } { $bit <= $last } { incr bit } {
        lappend order "$bus\[$bit\]"
      }
    } else {
      foreach {match port} [regexp -all -inline {``(\w+)``} $item] {
        lappend order $port
      }
    }
  }
  return $order
}

# Load the layout
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
if { [info exists ::env(FLOORPLAN_DB)] } {
  puts "reading $::env(FLOORPLAN_DB)"
  read_db $::env(FLOORPLAN_DB)
} elseif { [info exists ::env(FLOORPLAN_DEF)] } {
  foreach lef [glob $platform/lef/RM_IHPSG13_1P_*.lef] {
    read_lef $lef
  }
  foreach lef [split [expr { [info exists ::env(FLOORPLAN_LEFS)] ? $::env(FLOORPLAN_LEFS) : "" }]] {
    if { $lef ne "" } { read_lef $lef }
  }
  puts "reading $::env(FLOORPLAN_DEF)"
  read_def $::env(FLOORPLAN_DEF)
} else {
  puts "ERROR: neither FLOORPLAN_DB nor FLOORPLAN_DEF is set"
  exit 2
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
proc um { value } { return [expr { $value / double($::dbu) }] }

# Hold the settings to the plan
puts "checking settings of $level"
expect_setting MIN_ROUTING_LAYER Metal2
expect_setting SCAN_FLOP sg13g2_sdfrbp_1
if { $level eq "fbg_fiber" } {
  expect_setting UTILIZATION_TARGET 52
  expect_setting MAX_ROUTING_LAYER Metal5
  expect_setting SRAM_UPPER_ORIENT R0
  expect_setting SRAM_LOWER_ORIENT MX
  expect_setting PIN_EDGE west
  set spec_order [fiber_port_order]
} else {
  expect_setting MAX_ROUTING_LAYER TopMetal2
  expect_setting FIBER_WEST_ORIENT R0
  expect_setting FIBER_EAST_ORIENT MY
  expect_setting SRAM_ORIENT MX
  expect_setting PIN_EDGE north
  set spec_order [top_port_order]
}
if { [llength $spec_order] < 10 } {
  miss "could not read the port order from the interface specification"
}
set flow_order [setting PIN_ORDER]

proc expand { order } {
  set bterms {}
  foreach name $order {
    set found [port_bits $name]
    if { $found eq {} } {
      miss "no port $name in the layout"
    }
    lappend bterms {*}$found
  }
  return $bterms
}
set spec_pins [expand $spec_order]
set flow_pins [expand $flow_order]
if { $spec_pins ne $flow_pins } {
  miss "PIN_ORDER differs from the interface specification's order"
} else {
  pass "PIN_ORDER follows the interface specification ([llength $spec_pins] pins)"
}

# Find macros
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  }
}

# Check macro orientation, and that every pin edge faces the logic
puts "checking macros"
set centre_y [expr { ([$die yMin] + [$die yMax]) / 2.0 }]
set centre_x [expr { ([$die xMin] + [$die xMax]) / 2.0 }]
if { $level eq "fbg_fiber" } {
  set srams [lsearch -all -inline -glob [lmap inst $macros { expr { [[$inst getMaster] getName] eq [setting SRAM_MASTER] ? $inst : "" } }] ?*]
  if { [llength $srams] != 4 } {
    miss "[llength $srams] SRAMs of [setting SRAM_MASTER], the plan has 4"
  }
  foreach inst $srams {
    set box [$inst getBBox]
    set upper [expr { ([$box yMin] + [$box yMax]) / 2.0 > $centre_y }]
    set expected [expr { $upper ? "R0" : "MX" }]
    if { [$inst getOrient] ne $expected } {
      miss "SRAM [$inst getName] in the [expr { $upper ? "upper" : "lower" }] row has orientation [$inst getOrient], not $expected"
    } else {
      pass "SRAM [$inst getName] is $expected"
    }
  }
} else {
  foreach inst $macros {
    set master [[$inst getMaster] getName]
    set box [$inst getBBox]
    if { $master eq "fbg_fiber" } {
      set west [expr { ([$box xMin] + [$box xMax]) / 2.0 < $centre_x }]
      set expected [expr { $west ? "R0" : "MY" }]
    } else {
      set expected MX
    }
    if { [$inst getOrient] ne $expected } {
      miss "$master [$inst getName] has orientation [$inst getOrient], not $expected"
    } else {
      pass "$master [$inst getName] is $expected"
    }
  }
}

# Check the keep-outs around each SRAM: the pin edge's and the other edges'
puts "checking keep-outs"
lassign [setting SRAM_HALO] pin_halo side_halo
set intruders 0
foreach inst $macros {
  if { ![string match RM_IHPSG13_* [[$inst getMaster] getName]] } { continue }
  set box [$inst getBBox]
  set orient [$inst getOrient]
  set pins_down [expr { $orient in {R0 MY} }]
  set x0 [expr { [$box xMin] - $side_halo * $dbu }]
  set x1 [expr { [$box xMax] + $side_halo * $dbu }]
  set y0 [expr { [$box yMin] - ($pins_down ? $pin_halo : $side_halo) * $dbu }]
  set y1 [expr { [$box yMax] + ($pins_down ? $side_halo : $pin_halo) * $dbu }]
  foreach cell [$block getInsts] {
    if { [[$cell getMaster] isBlock] || ![$cell isPlaced] } { continue }
    set cell_box [$cell getBBox]
    if { [$cell_box xMin] < $x1 && [$cell_box xMax] > $x0 && [$cell_box yMin] < $y1 && [$cell_box yMax] > $y0 } {
      if { $intruders < 10 } {
        miss "cell [$cell getName] lies in the keep-out of [$inst getName]"
      }
      incr intruders
    }
  }
}
if { $intruders == 0 } {
  pass "keep-outs of $pin_halo um (pin edge) and $side_halo um are clear"
} elseif { $intruders >= 10 } {
  miss "$intruders cells in all lie in SRAM keep-outs"
}

# Check utilization: cell area over the rows that no hard blockage covers
puts "checking utilization"
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [$master isFiller] } { continue }
  set cell_area [expr { $cell_area + double([$master getWidth]) * [$master getHeight] }]
}
set free 0.0
set blockages [lmap blockage [$block getBlockages] { expr { [$blockage isSoft] ? "" : [$blockage getBBox] } }]
foreach row [$block getRows] {
  set box [$row getBBox]
  set covered 0
  foreach blocked $blockages {
    if { $blocked eq "" } { continue }
    if { [$box xMin] >= [$blocked xMin] && [$box xMax] <= [$blocked xMax] &&
         [$box yMin] >= [$blocked yMin] && [$box yMax] <= [$blocked yMax] } {
      set covered 1
    }
  }
  if { !$covered } {
    set free [expr { $free + double([$box dx]) * [$box dy] }]
  }
}
if { $free <= 0 } {
  miss "no free rows"
} elseif { $level ne "fbg_fiber" } {
  puts [format "utilization %.1f%% (the partitions set the top's die, so no target applies)" [expr { 100.0 * $cell_area / $free }]]
} else {
  set target [setting UTILIZATION_TARGET]
  set util [expr { 100.0 * $cell_area / $free }]
  if { $util < $target - 12 || $util > $target + 12 } {
    miss [format "utilization %.1f%% is outside %d%% +/- 12 points" $util $target]
  } else {
    pass [format "utilization %.1f%% against %d%%" $util $target]
  }
}

# Check pin edge, order and layers
puts "checking pins"
set edge [setting PIN_EDGE]
set top_layer [setting MAX_ROUTING_LAYER]
set layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2}
set top_index [lsearch $layers $top_layer]
set positions {}
foreach bterm $spec_pins {
  set bpins [$bterm getBPins]
  if { $bpins eq {} } {
    miss "pin [$bterm getName] is not placed"
    continue
  }
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  if { [lsearch $layers $layer] > $top_index } {
    miss "pin [$bterm getName] is on $layer, above $top_layer"
  }
  set on_edge [switch $edge {
    west { expr { [$box xMin] == [$die xMin] } }
    east { expr { [$box xMax] == [$die xMax] } }
    north { expr { [$box yMax] == [$die yMax] } }
    south { expr { [$box yMin] == [$die yMin] } }
  }]
  if { !$on_edge } {
    miss "pin [$bterm getName] is not on the $edge edge"
  }
  lappend positions [expr { $edge in {west east} ? -([$box yMin] + [$box yMax]) : [$box xMin] + [$box xMax] }]
}
if { [lsort -integer $positions] ne $positions } {
  miss "pins on the $edge edge are out of the specification's order"
} else {
  pass "[llength $positions] pins on the $edge edge in the specification's order"
}
set signal_ports 0
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] ni {POWER GROUND} } { incr signal_ports }
}
if { $signal_ports != [llength $spec_pins] } {
  miss "$signal_ports signal ports, the specification lists [llength $spec_pins]"
}
if { $level eq "fbg_fiber" } {
  # Pins at the channel mouth, between the SRAM rows
  set low 0
  set high [$die yMax]
  foreach inst $macros {
    set box [$inst getBBox]
    if { ([$box yMin] + [$box yMax]) / 2.0 > $centre_y } {
      set high [expr { min($high, [$box yMin]) }]
    } else {
      set low [expr { max($low, [$box yMax]) }]
    }
  }
  foreach bterm $spec_pins {
    foreach bpin [$bterm getBPins] {
      set box [lindex [$bpin getBoxes] 0]
      if { [$box yMin] < $low || [$box yMax] > $high } {
        miss "pin [$bterm getName] is outside the channel mouth"
      }
    }
  }
}

# Check that the supply pins are on the partition's top supply layer and mirror about the centre
if { $level eq "fbg_fiber" } {
  set straps {}
  foreach bterm [$block getBTerms] {
    if { [$bterm getSigType] ni {POWER GROUND} } { continue }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if { [[$box getTechLayer] getName] ne "TopMetal1" } {
          miss "supply pin [$bterm getName] on [[$box getTechLayer] getName]"
        }
        lappend straps [list [$bterm getName] [expr { [$box xMin] + [$box xMax] }]]
      }
    }
  }
  set unmatched 0
  foreach strap $straps {
    lassign $strap net x
    if { [lsearch -exact $straps [list $net [expr { round(4 * $centre_x - $x) }]]] < 0 } {
      incr unmatched
    }
  }
  if { $straps eq {} } {
    miss "no supply pins"
  } elseif { $unmatched } {
    miss "$unmatched supply pins have no mirror about the vertical centre line"
  } else {
    pass "[llength $straps] TopMetal1 supply pins, symmetric about the centre line"
  }
}

# Check TopMetal2 straps: over 5 um wide, they need 5 um to a neighbour running beside them for over 50 um
if { $level ne "fbg_fiber" } {
  set wide {}
  set all_straps {}
  foreach net [$block getNets] {
    if { [$net getSigType] ni {POWER GROUND} } { continue }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if { [$box isVia] || [[$box getTechLayer] getName] ne "TopMetal2" } { continue }
        lappend all_straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if { min([$box getDX], [$box getDY]) > 5 * $dbu } {
          lappend wide [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  set close 0
  foreach strap $wide {
    lassign $strap ax0 ay0 ax1 ay1
    foreach other $all_straps {
      if { $other eq $strap } { continue }
      lassign $other bx0 by0 bx1 by1
      set run_x [expr { min($ax1, $bx1) - max($ax0, $bx0) }]
      set run_y [expr { min($ay1, $by1) - max($ay0, $by0) }]
      set gap_x [expr { max($bx0 - $ax1, $ax0 - $bx1) }]
      set gap_y [expr { max($by0 - $ay1, $ay0 - $by1) }]
      if { ($run_x > 50 * $dbu && $gap_y >= 0 && $gap_y < 5 * $dbu) ||
           ($run_y > 50 * $dbu && $gap_x >= 0 && $gap_x < 5 * $dbu) } {
        incr close
      }
    }
  }
  if { $all_straps eq {} } {
    miss "no TopMetal2 straps"
  } elseif { $close } {
    miss "$close TopMetal2 strap pairs over 5 um wide are closer than 5 um over 50 um"
  } else {
    pass "[llength $all_straps] TopMetal2 straps, [llength $wide] of them over 5 um wide, keep the wide-line spacing"
  }
}

# Check that every register is a scan flop on a chain from scan_in to scan_out
puts "checking scan"
set flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [regexp {^sg13g2_(s?df|dl[hl])} $master] } {
    # Repair may size a scan flop up, which keeps it a scan flop
    if { [regsub {_\d+$} $master ""] ne [regsub {_\d+$} [setting SCAN_FLOP] ""] } {
      miss "register [$inst getName] is a $master"
    } elseif { ![string match spare_* [$inst getName]] } {
      dict set flops [$inst getName] 0
    }
  }
}
# Follow a scan net through buffers and inverters to the next SCD pin
proc next_scan_pin { net depth } {
  foreach iterm [$net getITerms] {
    if { [[$iterm getMTerm] getName] eq "SCD" } {
      return $iterm
    }
  }
  if { $depth > 8 } { return "NULL" }
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } { continue }
    set inst [$iterm getInst]
    if { ![regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]] } { continue }
    foreach output [$inst getITerms] {
      if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
        set found [next_scan_pin [$output getNet] [expr { $depth + 1 }]]
        if { $found ne "NULL" } { return $found }
      }
    }
  }
  return "NULL"
}

# Find the ports a scan net reaches through buffers and inverters
proc scan_ports { net depth } {
  set ports [lmap bterm [$net getBTerms] { $bterm getName }]
  if { $depth > 8 } { return $ports }
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } { continue }
    set inst [$iterm getInst]
    if { ![regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]] } { continue }
    foreach output [$inst getITerms] {
      if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
        lappend ports {*}[scan_ports [$output getNet] [expr { $depth + 1 }]]
      }
    }
  }
  return $ports
}

set outputs [port_bits scan_out]
set chained 0
set index 0
foreach port [lrange [port_bits scan_in] 0 [expr { [llength [setting SCAN_CHAIN_CLOCKS]] - 1 }]] {
  set net [$port getNet]
  set length 0
  while { $net ne "NULL" } {
    set scan_pin [next_scan_pin $net 0]
    if { $scan_pin eq "NULL" } {
      if { [[lindex $outputs $index] getName] ni [scan_ports $net 0] } {
        miss "chain from [$port getName] ends after $length flops away from [[lindex $outputs $index] getName]"
      }
      break
    }
    set flop [$scan_pin getInst]
    dict set flops [$flop getName] 1
    incr length
    set net [[$flop findITerm Q] getNet]
    if { $length > [dict size $flops] } {
      miss "chain from [$port getName] loops"
      break
    }
  }
  puts "chain [$port getName]: $length flops"
  incr chained $length
  incr index
}
set loose [llength [lsearch -all [dict values $flops] 0]]
if { [dict size $flops] == 0 } {
  miss "no scan flops"
} elseif { $loose } {
  miss "$loose of [dict size $flops] scan flops are on no chain"
} else {
  pass "all [dict size $flops] scan flops are on [llength [setting SCAN_CHAIN_CLOCKS]] chains"
}

if { $misses } {
  puts "check_floorplan $level: $misses misses"
  exit 1
}
puts "check_floorplan $level: pass"
