# Layout geometry check

# Inputs come from the environment: LAYOUT_LEVEL, and optionally
# LAYOUT_CONFIG, LAYOUT_CHECKS, LAYOUT_DB or LAYOUT_DEF with LAYOUT_LEFS
set root [file normalize [file join [file dirname [info script]] ..]]

set misses 0
set check_misses 0
proc miss { message } {
  puts "MISS: $message"
  incr ::misses
  incr ::check_misses
}
proc finish {} {
  if { $::misses } {
    puts "check_layout $::level: [count_of $::misses miss misses]"
    exit 1
  }
  puts "check_layout $::level: pass"
  exit 0
}

if { ![info exists ::env(LAYOUT_LEVEL)] || $::env(LAYOUT_LEVEL) ni {fbg_fiber fbg_top} } {
  puts "MISS: LAYOUT_LEVEL must be fbg_fiber or fbg_top"
  exit 1
}
set level $::env(LAYOUT_LEVEL)
set all_checks [dict create fbg_fiber {utilization pins layers} fbg_top {channels pins layers}]
set checks [dict get $all_checks $level]
if { [info exists ::env(LAYOUT_CHECKS)] && [string trim $::env(LAYOUT_CHECKS)] ne "" } {
  set checks $::env(LAYOUT_CHECKS)
}
set config $root/flow/$level/config.mk
if { [info exists ::env(LAYOUT_CONFIG)] && $::env(LAYOUT_CONFIG) ne "" } {
  set config $::env(LAYOUT_CONFIG)
}

# Limits of the specification and the plan
# The outline is sized for 52% at scan replacement, and the check allows the
# rounding of the outline to its rows
set utilization_plan 52.0
set utilization_limit 52.5
set channel_limit 40.0
set plan_layers [dict create fbg_fiber {Metal2 Metal5} fbg_top {Metal2 TopMetal2}]
set plan_edge [dict create fbg_fiber west fbg_top north]
set supply_layers [dict create \
  fbg_fiber {Metal1 Metal4 Metal5 TopMetal1} \
  fbg_top {Metal1 Metal4 Metal5 TopMetal1 TopMetal2}]
set supply_top [dict create fbg_fiber TopMetal1 fbg_top TopMetal2]

# Read the flow settings
source [file join [file dirname [info script]] flow_settings.tcl]
proc setting { name } {
  if { ![dict exists $::settings $name] || [dict get $::settings $name] eq "" } {
    miss "setting $name is missing from $::config"
    return ""
  }
  return [dict get $::settings $name]
}

# Load the layout: an odb with its masters, or a DEF over the kit's LEFs
proc load_layout {} {
  if { ![info exists ::env(FLOW_HOME)] } {
    miss "FLOW_HOME is not set, so the kit's LEFs cannot be found"
    return 0
  }
  if { ![file readable $::config] } {
    miss "flow settings $::config are missing"
    return 0
  }
  set ::settings [read_settings $::config]
  set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
  if { [info exists ::env(LAYOUT_DEF)] && $::env(LAYOUT_DEF) ne "" } {
    set def $::env(LAYOUT_DEF)
    if { ![file readable $def] } {
      miss "DEF $def is missing"
      return 0
    }
    set lefs [list $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef]
    lappend lefs {*}[lsort [glob -nocomplain $platform/lef/RM_IHPSG13_1P_*.lef]]
    if { [info exists ::env(LAYOUT_LEFS)] } {
      lappend lefs {*}$::env(LAYOUT_LEFS)
    }
    foreach lef $lefs {
      if { ![file readable $lef] } {
        miss "LEF $lef is missing"
        return 0
      }
      if { [catch { read_lef $lef } error] } {
        miss "LEF $lef could not be read: $error"
        return 0
      }
    }
    puts "reading $def"
    if { [catch { read_def $def } error] } {
      miss "DEF $def could not be read: $error"
      return 0
    }
  } else {
    set db $::root/build/$::level/final.odb
    if { [info exists ::env(LAYOUT_DB)] && $::env(LAYOUT_DB) ne "" } {
      set db $::env(LAYOUT_DB)
    }
    if { ![file readable $db] } {
      miss "database $db is missing"
      return 0
    }
    puts "reading $db"
    if { [catch { read_db $db } error] } {
      miss "database $db could not be read: $error"
      return 0
    }
  }
  set ::block [ord::get_db_block]
  if { $::block eq "NULL" } {
    miss "the layout has no block"
    return 0
  }
  if { [$::block getName] ne $::level } {
    miss "the layout holds [$::block getName], not $::level"
    return 0
  }
  set ::tech [ord::get_db_tech]
  set ::dbu [$::block getDbUnitsPerMicron]
  set ::die [$::block getDieArea]
  return 1
}
proc count_of { count one many } {
  return "$count [expr { $count == 1 ? $one : $many }]"
}
proc um { value } { return [expr { $value / double($::dbu) }] }
proc box_text { box } {
  return [format "(%.2f %.2f) (%.2f %.2f)" [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}


# Area of a union of boxes {x0 y0 x1 y1}, by cells of the coordinate grid
proc union_area { boxes } {
  set xs {}
  set ys {}
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    lappend xs $x0 $x1
    lappend ys $y0 $y1
  }
  set xs [lsort -integer -unique $xs]
  set ys [lsort -integer -unique $ys]
  set area 0.0
  for { set i 0 } { $i < [llength $xs] - 1 } { incr i } {
    set xa [lindex $xs $i]
    set xb [lindex $xs $i+1]
    for { set j 0 } { $j < [llength $ys] - 1 } { incr j } {
      set ya [lindex $ys $j]
      set yb [lindex $ys $j+1]
      foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if { $x0 <= $xa && $x1 >= $xb && $y0 <= $ya && $y1 >= $yb } {
          set area [expr { $area + double($xb - $xa) * ($yb - $ya) }]
          break
        }
      }
    }
  }
  return $area
}

# Utilization of the partition: standard cells over the core left by the SRAMs
# and their keep-outs. Fillers, decaps and well taps are left out. Antenna
# diodes and spare cells are counted, because they hold rows of the channel
# as firmly as the logic does.
proc check_utilization {} {
  if { $::level ne "fbg_fiber" } {
    miss "utilization applies to fbg_fiber only"
    return ""
  }
  set core [$::block getCoreArea]
  if { [$core dx] <= 0 || [$core dy] <= 0 } {
    miss "the layout has no core area"
    return ""
  }
  set cx0 [$core xMin]
  set cy0 [$core yMin]
  set cx1 [$core xMax]
  set cy1 [$core yMax]

  # Collect the hard blockages and the macros with their halos, cut to the core
  set blocked {}
  set blockages 0
  foreach blockage [$::block getBlockages] {
    if { [$blockage isSoft] } { continue }
    set box [$blockage getBBox]
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    incr blockages
  }
  set macros 0
  foreach inst [$::block getInsts] {
    if { ![[$inst getMaster] isBlock] } { continue }
    if { ![$inst isPlaced] } {
      miss "macro [$inst getName] is not placed"
      continue
    }
    set box [$inst getBBox]
    set halo [$inst getHalo]
    set grow {0 0 0 0}
    if { $halo ne "NULL" && ![$halo isSoft] } {
      set grow [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]]
    }
    lassign $grow west south east north
    lappend blocked [list [expr { [$box xMin] - $west }] [expr { [$box yMin] - $south }] \
      [expr { [$box xMax] + $east }] [expr { [$box yMax] + $north }]]
    incr macros
  }
  set clipped {}
  foreach box $blocked {
    lassign $box x0 y0 x1 y1
    set x0 [expr { max($x0, $cx0) }]
    set y0 [expr { max($y0, $cy0) }]
    set x1 [expr { min($x1, $cx1) }]
    set y1 [expr { min($y1, $cy1) }]
    if { $x1 > $x0 && $y1 > $y0 } {
      lappend clipped [list $x0 $y0 $x1 $y1]
    }
  }
  set core_area [expr { double($cx1 - $cx0) * ($cy1 - $cy0) / $::dbu / $::dbu }]
  set free [expr { $core_area - [union_area $clipped] / $::dbu / $::dbu }]
  puts [format "core %.0f um2, %d macros and %d hard blockages leave %.0f um2" $core_area $macros $blockages $free]

  # Print the rows outside the blockages too, which the placer fills
  set rows 0.0
  set blocked_area [union_area $clipped]
  foreach row [$::block getRows] {
    set box [$row getBBox]
    set row_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set rows [expr { $rows + [union_area [concat [list $row_box] $clipped]] - $blocked_area }]
  }
  puts [format "rows outside them: %.0f um2" [expr { $rows / $::dbu / $::dbu }]]
  if { $macros == 0 } {
    miss "no macros in the partition, the plan places four SRAMs"
  }
  if { $blockages == 0 } {
    miss "no hard placement blockages, so the SRAM keep-outs are missing"
  }
  if { $free <= 0 } {
    miss "no core area is left after the macros and blockages"
    return ""
  }

  # Sum the cells by kind
  set area [dict create logic 0.0 spare 0.0 diode 0.0]
  set count [dict create logic 0 spare 0 diode 0]
  set unplaced 0
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if { [$master isBlock] || [$master isFiller] } { continue }
    if { [$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST ENDCAP_TOPLEFT ENDCAP_TOPRIGHT ENDCAP_BOTTOMLEFT ENDCAP_BOTTOMRIGHT} } { continue }
    if { ![$inst isPlaced] } { incr unplaced }
    if { [$master getType] eq "CORE_ANTENNACELL" } {
      set kind diode
    } elseif { [string match spare_* [$inst getName]] } {
      set kind spare
    } else {
      set kind logic
    }
    dict set area $kind [expr { [dict get $area $kind] + double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu }]
    dict incr count $kind
  }
  if { $unplaced } {
    puts "$unplaced standard cells are not placed yet"
  }
  if { [dict get $count logic] == 0 } {
    miss "no standard cells"
    return ""
  }
  set cells [expr { [dict get $area logic] + [dict get $area spare] + [dict get $area diode] }]
  foreach kind {logic spare diode} {
    puts [format "  %-6s %6d cells %10.0f um2" $kind [dict get $count $kind] [dict get $area $kind]]
  }
  set util [expr { 100.0 * $cells / $free }]
  set logic_util [expr { 100.0 * [dict get $area logic] / $free }]
  set summary [format "%.1f%% (%.0f um2 of cells over %.0f um2, logic alone %.1f%%), plan %.0f%%, limit %.1f%%" \
    $util $cells $free $logic_util $::utilization_plan $::utilization_limit]
  if { $util > $::utilization_limit } {
    miss [format "utilization %.1f%% is above the limit of %.1f%%" $util $::utilization_limit]
  }
  return $summary
}

# Channels between the four partitions: the column channel in each row and
# the row channel in each column, each positive and at most the limit
proc partitions {} {
  set master [setting PARTITION_MASTER]
  set found {}
  foreach inst [$::block getInsts] {
    if { [[$inst getMaster] getName] eq $master } {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}
proc centre_x { inst } {
  set box [$inst getBBox]
  return [expr { ([$box xMin] + [$box xMax]) / 2.0 }]
}
proc centre_y { inst } {
  set box [$inst getBBox]
  return [expr { ([$box yMin] + [$box yMax]) / 2.0 }]
}
proc by_y { a b } { return [expr { [centre_y $a] < [centre_y $b] ? -1 : 1 }] }
proc gap_check { kind first second gap overlap } {
  set text [format "%s channel between %s and %s is %.2f um" $kind [$first getName] [$second getName] [um $gap]]
  if { $overlap <= 0 } {
    miss "$kind channel: [$first getName] and [$second getName] do not face each other"
  } elseif { $gap <= 0 } {
    miss "$text, not positive"
  } elseif { $gap > $::channel_limit * $::dbu } {
    miss [format "%s, over the limit of %.0f um" $text $::channel_limit]
  } else {
    puts "  $text"
  }
  return [format %.2f [um $gap]]
}
proc check_channels {} {
  if { $::level ne "fbg_top" } {
    miss "channels apply to fbg_top only"
    return ""
  }
  set insts [partitions]
  if { [llength $insts] != 4 } {
    miss "[llength $insts] instances of [setting PARTITION_MASTER], the plan places 4"
    return ""
  }
  foreach inst $insts {
    if { ![$inst isPlaced] } {
      miss "partition [$inst getName] is not placed"
      return ""
    }
  }

  # Sort into columns by the die's centre line, then rows
  set middle [expr { ([$::die xMin] + [$::die xMax]) / 2.0 }]
  set west [lsort -command by_y [lmap inst $insts { expr { [centre_x $inst] < $middle ? $inst : [continue] } }]]
  set east [lsort -command by_y [lmap inst $insts { expr { [centre_x $inst] >= $middle ? $inst : [continue] } }]]
  if { [llength $west] != 2 || [llength $east] != 2 } {
    miss "[llength $west] partitions west of the centre line and [llength $east] east, the plan has two columns of two"
    return ""
  }
  set columns {}
  set rows {}
  foreach row {0 1} {
    set a [[lindex $west $row] getBBox]
    set b [[lindex $east $row] getBBox]
    set overlap [expr { min([$a yMax], [$b yMax]) - max([$a yMin], [$b yMin]) }]
    lappend columns [gap_check column [lindex $west $row] [lindex $east $row] \
      [expr { [$b xMin] - [$a xMax] }] $overlap]
  }
  foreach column [list $west $east] {
    set a [[lindex $column 0] getBBox]
    set b [[lindex $column 1] getBBox]
    set overlap [expr { min([$a xMax], [$b xMax]) - max([$a xMin], [$b xMin]) }]
    lappend rows [gap_check row [lindex $column 0] [lindex $column 1] \
      [expr { [$b yMin] - [$a yMax] }] $overlap]
  }
  return "column channel [join $columns /] um, row channel [join $rows /] um, limit $::channel_limit um"
}

# Place the master's signal pins of an instance: boxes {name x0 y0 x1 y1}
proc instance_pins { inst } {
  set transform [$inst getTransform]
  set pins {}
  foreach mterm [[$inst getMaster] getMTerms] {
    if { [$mterm getSigType] in {POWER GROUND} } { continue }
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        set low [odb::new_Point [$shape xMin] [$shape yMin]]
        set high [odb::new_Point [$shape xMax] [$shape yMax]]
        $transform apply $low
        $transform apply $high
        lappend pins [list [$mterm getName] \
          [expr { min([$low getX], [$high getX]) }] [expr { min([$low getY], [$high getY]) }] \
          [expr { max([$low getX], [$high getX]) }] [expr { max([$low getY], [$high getY]) }]]
      }
    }
  }
  return $pins
}

# Name the edges of a box that a pin box touches
proc pin_sides { box x0 y0 x1 y1 } {
  set sides {}
  if { $x0 == [$box xMin] } { lappend sides west }
  if { $x1 == [$box xMax] } { lappend sides east }
  if { $y0 == [$box yMin] } { lappend sides south }
  if { $y1 == [$box yMax] } { lappend sides north }
  return $sides
}

# Ports on the level's edge in PIN_ORDER order, and at the top every
# partition's pins on the edge that faces its spine
proc check_pins {} {
  set edge [setting PIN_EDGE]
  if { $edge ne [dict get $::plan_edge $::level] } {
    miss "PIN_EDGE is '$edge', the plan puts the ports of $::level on the [dict get $::plan_edge $::level] edge"
    set edge [dict get $::plan_edge $::level]
  }

  # Expand PIN_ORDER and match it to the signal ports
  set order {}
  set absent {}
  foreach name [setting PIN_ORDER] {
    set bits [port_bits $name]
    if { $bits eq {} } {
      if { [llength $absent] < 10 } {
        miss "PIN_ORDER names $name, which is no port of the layout"
      }
      lappend absent $name
    }
    lappend order {*}$bits
  }
  if { [llength $absent] >= 10 } {
    miss "PIN_ORDER names [llength $absent] ports in all that the layout lacks"
  }
  set listed [dict create]
  foreach bterm $order {
    if { [dict exists $listed [$bterm getName]] } {
      miss "PIN_ORDER lists [$bterm getName] twice"
    }
    dict set listed [$bterm getName] 1
  }
  set ports 0
  set unlisted 0
  foreach bterm [$::block getBTerms] {
    if { [$bterm getSigType] in {POWER GROUND} } { continue }
    incr ports
    if { ![dict exists $listed [$bterm getName]] } {
      if { $unlisted < 10 } {
        miss "port [$bterm getName] is not in PIN_ORDER"
      }
      incr unlisted
    }
  }
  if { $unlisted >= 10 } {
    miss "$unlisted ports in all are not in PIN_ORDER"
  }
  if { $ports == 0 } {
    miss "the layout has no signal ports"
    return ""
  }

  # Find each port's side and its place along the edge, west to east on the
  # north edge and north to south on the west edge
  set positions {}
  set off_edge 0
  foreach bterm $order {
    set boxes {}
    foreach bpin [$bterm getBPins] {
      lappend boxes {*}[$bpin getBoxes]
    }
    if { $boxes eq {} } {
      miss "port [$bterm getName] has no pin shape"
      continue
    }
    set box [lindex $boxes 0]
    set sides [pin_sides $::die [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if { $edge ni $sides } {
      if { $off_edge < 10 } {
        miss "port [$bterm getName] at [box_text $box] is not on the $edge edge"
      }
      incr off_edge
    }
    set along [expr { $edge in {north south} ? [$box xMin] + [$box xMax] : -([$box yMin] + [$box yMax]) }]
    lappend positions [list [$bterm getName] $along]
  }
  if { $off_edge >= 10 } {
    miss "$off_edge ports in all are off the $edge edge"
  }
  set direction [expr { $edge in {north south} ? "west to east" : "north to south" }]
  set disorder 0
  for { set i 1 } { $i < [llength $positions] } { incr i } {
    lassign [lindex $positions $i-1] previous previous_along
    lassign [lindex $positions $i] name along
    if { $along <= $previous_along } {
      if { $disorder < 10 } {
        miss "port $name comes before $previous from $direction, PIN_ORDER has it after"
      }
      incr disorder
    }
  }
  if { $disorder >= 10 } {
    miss "$disorder ports in all are out of PIN_ORDER order"
  }
  set summary "[expr { [llength $positions] - $off_edge }] of $ports ports on the $edge edge,\
    [expr { $disorder ? "$disorder out of" : "in" }] PIN_ORDER order $direction"
  puts "  $summary"
  if { $::level ne "fbg_top" } {
    return $summary
  }

  # Hold each partition's pins to the edge facing its spine: west of the
  # die's centre line the west edge, east of it the east edge
  set insts [partitions]
  if { [llength $insts] != 4 } {
    miss "[llength $insts] instances of [setting PARTITION_MASTER], the plan places 4"
  }
  set middle [expr { ([$::die xMin] + [$::die xMax]) / 2.0 }]
  set plan_column [dict create u_fiber0 west u_fiber1 west u_fiber2 east u_fiber3 east]
  set faced {}
  foreach inst $insts {
    set name [$inst getName]
    set column [expr { [centre_x $inst] < $middle ? "west" : "east" }]
    if { [dict exists $plan_column $name] && [dict get $plan_column $name] ne $column } {
      miss "$name lies in the $column column, the plan places it in the [dict get $plan_column $name] column"
    }
    set orient [setting [expr { $column eq "west" ? "FIBER_WEST_ORIENT" : "FIBER_EAST_ORIENT" }]]
    if { [$inst getOrient] ne $orient } {
      miss "$name in the $column column is placed [$inst getOrient], not $orient"
    }
    set box [$inst getBBox]
    set pins [instance_pins $inst]
    if { $pins eq {} } {
      miss "$name has no signal pins in its master"
      continue
    }
    set counts [dict create]
    foreach pin $pins {
      lassign $pin pin_name x0 y0 x1 y1
      set sides [pin_sides $box $x0 $y0 $x1 $y1]
      set side [expr { $column in $sides ? $column : [lindex [concat $sides no] 0] }]
      dict incr counts $side
      if { $side ne $column && [dict get $counts $side] == 1 } {
        puts "  $name pin $pin_name lies on the $side edge"
      }
    }
    set wrong [expr { [llength $pins] - ([dict exists $counts $column] ? [dict get $counts $column] : 0) }]
    if { $wrong } {
      set where [join [lmap {side count} $counts { expr { $side eq $column ? [continue] : "$count on the $side edge" } }] ", "]
      miss "$name ([$inst getOrient]): $wrong of [llength $pins] pins face away from the $column spine ($where)"
      lappend faced "$name $wrong of [llength $pins] away from the $column spine"
    } else {
      puts "  $name ([$inst getOrient]): all [llength $pins] pins on its $column edge, facing the $column spine"
      lappend faced "$name [llength $pins] to the $column spine"
    }
  }
  return "$summary; partition pins [join $faced ", "]"
}

# Walk a net's routing into shapes {kind layers x0 y0 x1 y1}: segments and
# patches on one layer, vias with their bottom and top layers
set decoder_ops [dict create]
foreach op {PATH JUNCTION SHORT VWIRE POINT POINT_EXT VIA TECH_VIA RECT END_DECODE} {
  dict set decoder_ops $op [set ::odb::dbWireDecoder_$op]
}
set decoder [odb::dbWireDecoder]
proc wire_shapes { wire } {
  set shapes {}
  set decoder $::decoder
  $decoder begin $wire
  set last {}
  set branch 0
  set ops $::decoder_ops
  while { [set op [$decoder next]] != [dict get $ops END_DECODE] } {
    if { $op in [list [dict get $ops PATH] [dict get $ops SHORT] [dict get $ops VWIRE]] } {
      set last {}
      set branch 0
    } elseif { $op == [dict get $ops JUNCTION] } {
      set last {}
      set branch 1
    } elseif { $op == [dict get $ops POINT] || $op == [dict get $ops POINT_EXT] } {
      lassign [$decoder getPoint] x y
      set layer [[$decoder getLayer] getName]
      if { $last eq {} } {
        # A branch leaves its junction without naming it, so its first point
        # stands for the segment that starts there
        if { $branch } {
          lappend shapes [list point $layer $x $y $x $y]
        }
      } else {
        lassign $last last_layer last_x last_y
        if { $last_x != $x || $last_y != $y } {
          lappend shapes [list segment $layer [expr { min($x, $last_x) }] [expr { min($y, $last_y) }] \
            [expr { max($x, $last_x) }] [expr { max($y, $last_y) }]]
        }
      }
      set last [list $layer $x $y]
    } elseif { $op == [dict get $ops TECH_VIA] || $op == [dict get $ops VIA] } {
      set via [expr { $op == [dict get $ops TECH_VIA] ? [$decoder getTechVia] : [$decoder getVia] }]
      lassign [lrange $last 1 2] x y
      lappend shapes [list via [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]] $x $y $x $y]
      set last [list [[$decoder getLayer] getName] $x $y]
    } elseif { $op == [dict get $ops RECT] } {
      lassign [lrange $last 1 2] x y
      lappend shapes [list patch [[$decoder getLayer] getName] $x $y $x $y]
    }
  }
  return $shapes
}
set routing_levels [dict create]
proc routing_level { name } {
  if { ![dict exists $::routing_levels $name] } {
    set layer [$::tech findLayer $name]
    dict set ::routing_levels $name [expr { $layer eq "NULL" ? -1 : [$layer getRoutingLevel] }]
  }
  return [dict get $::routing_levels $name]
}

# Signal wires between the level's routing layers, supply wires on the
# plan's supply layers, and at the top no signal over a partition
proc check_layers {} {
  lassign [dict get $::plan_layers $::level] low high
  foreach {name plan} [list MIN_ROUTING_LAYER $low MAX_ROUTING_LAYER $high] {
    if { [setting $name] ne $plan } {
      miss "$name is '[setting $name]', the plan's is $plan"
    }
  }
  set low_level [routing_level $low]
  set high_level [routing_level $high]

  # Find each partition's pin edge and the depth of its pins, so that a route
  # may reach a pin but go no further into the partition
  set access [dict create]
  if { $::level eq "fbg_top" } {
    foreach inst [partitions] {
      set box [$inst getBBox]
      set sides [dict create]
      set depth 0
      foreach pin [instance_pins $inst] {
        lassign $pin pin_name x0 y0 x1 y1
        foreach side [pin_sides $box $x0 $y0 $x1 $y1] {
          dict incr sides $side
          set depth [expr { max($depth, $side in {west east} ? $x1 - $x0 : $y1 - $y0) }]
        }
      }
      if { [dict size $sides] == 0 } {
        miss "[$inst getName] has no signal pins on its edges"
        continue
      }
      set side [lindex [lsort -stride 2 -index 1 -integer -decreasing $sides] 0]
      dict set access [$inst getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
        $side [expr { $depth + $::dbu }]]
    }
    if { [dict size $access] != 4 } {
      miss "[dict size $access] partitions with pins found, the plan places 4"
    }
  }

  # Sort the signal shapes by layer
  set used [dict create]
  set bad [dict create]
  set routed 0
  set unrouted 0
  set crossings [dict create]
  set crossing_count 0
  foreach net [$::block getNets] {
    if { [$net getSigType] in {POWER GROUND} } { continue }
    set wire [$net getWire]
    set shapes {}
    if { $wire ne "NULL" } {
      set shapes [wire_shapes $wire]
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if { [$box isVia] } {
          set via [expr { [$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia] }]
          set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
          lappend shapes [list via $layers [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        } else {
          lappend shapes [list segment [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    if { $shapes eq {} } {
      if { [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 } {
        incr unrouted
      }
      continue
    }
    incr routed
    foreach shape $shapes {
      lassign $shape kind layers x0 y0 x1 y1
      if { $kind eq "via" } {
        # A via may step down one layer below the lowest to reach a cell pin
        lassign $layers bottom top
        dict incr used "$bottom-$top via"
        if { [routing_level $bottom] < $low_level - 1 || [routing_level $top] > $high_level } {
          dict lappend bad "via $bottom-$top" [$net getName]
        }
      } else {
        dict incr used $layers
        set layer_level [routing_level $layers]
        if { $layer_level < $low_level || $layer_level > $high_level } {
          dict lappend bad "$kind on $layers" [$net getName]
        }
      }

      # Find shapes inside a partition, other than at its own pin
      dict for {name entry} $access {
        lassign $entry bx0 by0 bx1 by1 side depth
        set ix0 [expr { max($x0, $bx0) }]
        set iy0 [expr { max($y0, $by0) }]
        set ix1 [expr { min($x1, $bx1) }]
        set iy1 [expr { min($y1, $by1) }]
        if { $ix0 > $ix1 || $iy0 > $iy1 } { continue }
        if { $ix1 == $bx0 || $ix0 == $bx1 || $iy1 == $by0 || $iy0 == $by1 } { continue }
        set at_pin 0
        if { $name in [lmap iterm [$net getITerms] { [$iterm getInst] getName }] } {
          switch $side {
            west { set at_pin [expr { $ix1 <= $bx0 + $depth }] }
            east { set at_pin [expr { $ix0 >= $bx1 - $depth }] }
            south { set at_pin [expr { $iy1 <= $by0 + $depth }] }
            north { set at_pin [expr { $iy0 >= $by1 - $depth }] }
          }
        }
        if { !$at_pin } {
          set layer_name [expr { $kind eq "via" ? [join $layers -] : $layers }]
          if { $crossing_count < 10 } {
            miss [format "net %s crosses partition %s with a %s on %s at (%.2f %.2f) (%.2f %.2f)" \
              [$net getName] $name $kind $layer_name [um $x0] [um $y0] [um $x1] [um $y1]]
          }
          dict incr crossings $layer_name
          incr crossing_count
        }
      }
    }
  }

  # Report the signal layers
  puts "  $routed routed signal nets"
  foreach name [lsort [dict keys $used]] {
    puts [format "  %-22s %d" $name [dict get $used $name]]
  }
  if { $routed == 0 } {
    miss "no routed signal nets, so the routing layers cannot be judged"
  }
  if { $unrouted } {
    miss "[count_of $unrouted "signal net" "signal nets"] with two or more terminals without routing"
  }
  dict for {what nets} $bad {
    set nets [lsort -unique $nets]
    miss "signal $what outside $low to $high in [count_of [llength $nets] net nets], first [lrange $nets 0 2]"
  }
  if { $::level eq "fbg_top" } {
    if { $crossing_count } {
      miss "[count_of $crossing_count "top-level signal shape" "top-level signal shapes"] over a partition ([join [lmap {layer count} $crossings { expr { "$count on $layer" } }] ", "])"
    } elseif { $routed } {
      puts "  no top-level signal shape over the [dict size $access] partitions, pin access aside"
    }
  }

  # Report the supply layers of each supply net
  set supplies 0
  set supply_used {}
  foreach net [$::block getNets] {
    if { [$net getSigType] ni {POWER GROUND} } { continue }
    set layers [dict create]
    set off {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        # Via stacks pass through every layer between straps, so only
        # stripes and rails are held to the supply layers
        if { [$box isVia] } { continue }
        set name [[$box getTechLayer] getName]
        dict incr layers $name
        if { $name ni [dict get $::supply_layers $::level] } {
          lappend off $name
        }
      }
    }
    if { [dict size $layers] == 0 } {
      miss "supply net [$net getName] has no special wires"
      continue
    }
    incr supplies
    puts "  [$net getName]: [join [lmap {name count} $layers { expr { "$name $count" } }] ", "]"
    lappend supply_used "[$net getName] [join [lsort [dict keys $layers]] /]"
    if { $off ne {} } {
      miss "supply net [$net getName] uses [join [lsort -unique $off] ", "], outside the plan's [join [dict get $::supply_layers $::level] ", "]"
    }
    set top [dict get $::supply_top $::level]
    if { ![dict exists $layers $top] } {
      miss "supply net [$net getName] has no $top straps"
    }
  }
  if { $supplies < 2 } {
    miss "$supplies supply nets with special wires, the level needs VDD and VSS"
  }
  set signal_layers [lsort -command {apply {{a b} { expr { [routing_level $a] - [routing_level $b] } }}} \
    [lsearch -all -inline -not [dict keys $used] "* via"]]
  if { $signal_layers eq {} } {
    set signal_layers none
  }
  return "signals on [join $signal_layers /], supplies [join $supply_used "; "]"
}

# Run the checks
foreach check $checks {
  if { $check ni {utilization channels pins layers} } {
    miss "no check named $check"
  }
}
if { $misses || ![load_layout] } {
  foreach check $checks {
    puts "check_layout: $check FAIL: not run"
  }
  finish
}
foreach check $checks {
  set check_misses 0
  puts "checking $check of $level"
  if { [catch { check_$check } summary] } {
    miss "$check stopped: $summary"
    set summary ""
  }
  if { $check_misses } {
    puts "check_layout: $check FAIL ([count_of $check_misses miss misses]) $summary"
  } else {
    puts "check_layout: $check PASS $summary"
  }
}
finish
