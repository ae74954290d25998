# Clock tree repair on the extracted routes, for the routed ECO
#
# The tree is balanced at placement on estimated wires. On the routes the
# east spine's taps arrive 0.3 to 0.4 ns after the band's and the west
# spine's at the slow corner, and the gated clock's east branch 0.7 ns
# after (top-33's routes, 0.956 ns of skew at the registers), since the
# router lays the band's trunk on other layers than the estimate assumed.
# Both decisions below are taken from the extraction that the round starts
# from, before any change, and a touch-up round corrects what the new wires
# change.

# Cells and pins of a clock's tree, walked from its port through buffers,
# inverters and clock gates, as the own clock check walks it
proc eco_clock_tree { clock } {
  set block [ord::get_db_block]
  set nets [list [$block findNet $clock]]
  set seen {}
  set loads {}
  while { $nets ne {} } {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if { [dict exists $seen [$net getName]] } { continue }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if { [[$iterm getMTerm] getIoType] ne "INPUT" } { continue }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      # Diodes stay on the net of the gate that they guard
      if { [$master getName] eq $::env(ANTENNA_DIODE) } { continue }
      lappend loads $iterm
      if { [$master isBlock] || [regexp {^sg13g2_s?df} [$master getName]] } { continue }
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $loads
}

proc eco_pin { iterm } {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

proc eco_arrival { iterm } {
  set value [get_property [eco_pin $iterm] arrival_max_rise]
  if { ![string is double -strict $value] } {
    error "no clock arrival at [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return $value
}

# A clock pin over CLOCK_REPEATER_SLEW_NS at the slow corner that lies further than
# CLOCK_REPEATER_UM from its driver gets CLOCK_REPEATER_BUF repeaters along
# the route, one line for the far loads of each net: a larger driver does not
# shorten the wire (top-33: clk_tree_delay_758/A at 0.469 ns, 1.4 mm from
# the largest buffer; the result buffer SRAM's A_CLK at 0.290 ns, 470 um
# away). Nearer pins are left to the sizing of their drivers. Returns the
# far loads of each net by the net's name.
# A clock pin whose driver has no larger size, a register's or a trunk
# buffer's, takes the lower bound CLOCK_LARGEST_DRIVER_SLEW_NS, since sizing
# cannot mend it; other pins keep CLOCK_REPEATER_SLEW_NS.
proc clock_repeater_plan { loads } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set reach [expr { $::env(CLOCK_REPEATER_UM) * $dbu }]
  set plan {}
  foreach iterm $loads {
    set slew [get_property [eco_pin $iterm] slew_max]
    if { ![string is double -strict $slew] } { continue }
    set net [$iterm getNet]
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } { continue }
    set bound $::env(CLOCK_REPEATER_SLEW_NS)
    if { [info exists ::env(CLOCK_LARGEST_DRIVER_SLEW_NS)] && [next_size [$driver getInst]] eq "" } {
      set bound $::env(CLOCK_LARGEST_DRIVER_SLEW_NS)
    }
    if { $slew <= $bound } { continue }
    lassign [iterm_center $driver] x0 y0
    lassign [iterm_center $iterm] x y
    if { abs($x - $x0) + abs($y - $y0) <= $reach } { continue }
    dict lappend plan [$net getName] $iterm
    puts [format "clock pin %s/%s: slew %.3f ns, %.0f um from %s" [[$iterm getInst] getName] \
      [[$iterm getMTerm] getName] $slew [expr { (abs($x - $x0) + abs($y - $y0)) / double($dbu) }] \
      [[$driver getInst] getName]]
  }
  # The repeater takes the pins over half the furthest one's distance, and
  # stands halfway to the furthest: halfway to the centre of a near and a
  # far pin left the far one 1,031 um from it (the clean run of 57f1575:
  # 0.233 ns)
  set chosen {}
  dict for {name iterms} $plan {
    lassign [iterm_center [[[ord::get_db_block] findNet $name] getFirstOutput]] x0 y0
    set far 0
    foreach iterm $iterms {
      lassign [iterm_center $iterm] x y
      set far [expr { max($far, abs($x - $x0) + abs($y - $y0)) }]
    }
    foreach iterm $iterms {
      lassign [iterm_center $iterm] x y
      if { abs($x - $x0) + abs($y - $y0) > $far / 2.0 } { dict lappend chosen $name $iterm }
    }
  }
  return $chosen
}

# The diodes on a net that lie nearer to one of the given loads than to the
# driver or to any other load: they guard those loads' gates and go with
# them behind a repeater. Left on the driver's net, the diode that the router
# had put at the gated clock's east tap kept a 1.4 mm branch on that net
# after the tap moved behind two repeaters (the clean run of b773776: 0.511
# ns at the diode, 0.241 ns at the band's tap on the same net)
proc following_diodes { net iterms } {
  set moved {}
  foreach iterm $iterms {
    dict set moved [[$iterm getInst] getName] 1
  }
  set diodes {}
  set others {}
  foreach iterm [$net getITerms] {
    if { [[[$iterm getInst] getMaster] getName] eq $::env(ANTENNA_DIODE) } {
      lappend diodes $iterm
    } else {
      lappend others $iterm
    }
  }
  set following {}
  foreach diode $diodes {
    lassign [iterm_center $diode] x0 y0
    set nearest ""
    foreach iterm $others {
      lassign [iterm_center $iterm] x y
      set distance [expr { abs($x - $x0) + abs($y - $y0) }]
      if { $nearest eq "" || $distance < $best } {
        set best $distance
        set nearest $iterm
      }
    }
    if { $nearest ne "" && [dict exists $moved [[$nearest getInst] getName]] } {
      lappend following $diode
    }
  }
  return $following
}

proc clock_repeaters { plan } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set count 0
  dict for {name iterms} $plan {
    set net [$block findNet $name]
    lassign [iterm_center [$net getFirstOutput]] x0 y0
    set far -1
    set pins {}
    foreach iterm $iterms {
      lassign [iterm_center $iterm] x y
      if { abs($x - $x0) + abs($y - $y0) > $far } {
        set far [expr { abs($x - $x0) + abs($y - $y0) }]
        set load_x $x
        set load_y $y
      }
      lappend pins [eco_pin $iterm]
    }
    foreach diode [following_diodes $net $iterms] {
      lappend pins [eco_pin $diode]
    }
    # Repeaters at even steps of at most CLOCK_REPEATER_SEGMENT_UM along
    # the route (route_point, eco.tcl), from the driver's end: one halfway left 744 um segments of
    # a 1,455 um route, 0.236 ns at the slow corner (trial top-44)
    set segments [expr { max(2, int(ceil($far / double($::env(CLOCK_REPEATER_SEGMENT_UM) * $dbu)))) }]
    for { set step 1 } { $step < $segments } { incr step } {
      lassign [route_point $x0 $y0 $load_x $load_y [expr { double($step) / $segments }]] x y
      lassign [off_blockages $x $y $load_x $load_y] x y
      set buffer ${::eco_prefix}clock_repeater_$count
      insert_buffer -buffer_cell $::env(CLOCK_REPEATER_BUF) -net [get_nets -of_objects [lindex $pins 0]] \
        -load_pins $pins -location [list [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]] \
        -buffer_name $buffer -net_name ${::eco_prefix}clock_repeater_net_$count
      [[lindex $iterms 0] getNet] setSigType CLOCK
      puts [format "clock repeater %d of %d on %s for %d loads at (%.0f, %.0f)" $step [expr { $segments - 1 }] \
        $name [llength $pins] [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]]
      incr count
    }
  }
  puts "$count clock repeaters"
}

# Balance the clk register tree on the extraction: the highest tree cells
# whose registers all lead the median register arrival by more than half of
# CLOCK_BALANCE_STEP_NS get CLOCK_BALANCE_BUF cells in front, as many as the
# gap holds; those whose registers all trail it by as much lose delay cells
# of the chain in front of them, which the placement's balancing put there,
# while the excess holds over half a cell's delay. Subtrees that a repeater
# changes are left to the touch-up round.
proc clock_input_iterm { inst } {
  foreach name {A CLK} {
    set iterm [$inst findITerm $name]
    if { $iterm ne "NULL" } { return $iterm }
  }
  return "NULL"
}
proc clock_output_net { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" } { return [$iterm getNet] }
  }
  return "NULL"
}
# Earliest and latest register arrival under a net, memoized
proc subtree_span { net } {
  set name [$net getName]
  if { [dict exists $::span $name] } { return [dict get $::span $name] }
  set earliest 1e9
  set latest -1e9
  foreach iterm [$net getITerms] {
    if { [[$iterm getMTerm] getIoType] ne "INPUT" } { continue }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if { [$master isBlock] } { continue }
    if { [regexp {^sg13g2_s?df} [$master getName]] } {
      set arrival [eco_arrival $iterm]
      set earliest [expr { min($earliest, $arrival) }]
      set latest [expr { max($latest, $arrival) }]
      continue
    }
    set output [clock_output_net $inst]
    if { $output eq "NULL" } { continue }
    lassign [subtree_span $output] low high
    set earliest [expr { min($earliest, $low) }]
    set latest [expr { max($latest, $high) }]
  }
  dict set ::span $name [list $earliest $latest]
  return [list $earliest $latest]
}
proc cell_delay { inst } {
  set input [clock_input_iterm $inst]
  set output [[clock_output_net $inst] getFirstOutput]
  return [expr { [eco_arrival_any $output] - [eco_arrival $input] }]
}
proc eco_arrival_any { iterm } {
  set value [get_property [eco_pin $iterm] arrival_max_rise]
  if { ![string is double -strict $value] } { return 0.0 }
  return $value
}
# A delay buffer of the placement's balancing or of an earlier ECO round,
# unless its removal would leave one of its loads further than
# CLOCK_REPEATER_UM from the first driver above it that stays: the repeater
# plan is made before the balancing, so nothing would mend that wire in the
# round (trial t49: removing clk_tree_delay_383 to 386 put four registers
# about 900 um from a repeater, 0.211 ns at the slow corner and 0.172 ns at
# the typical after the last round). A delay cell that the plan keeps
# (::kept_delay) stays, so the cells below the first of a chain that stands
# far from its driver can go while that one carries the wire (the run of
# d983809: clk_tap_east_2's chain of six stood 341 um from clk_trunk_east_9,
# none was removable, and its 13 registers trailed the median by 0.54 ns)
proc delay_driver { inst } {
  set seen 0
  while { $seen < 64 } {
    set driver [[[clock_input_iterm $inst] getNet] getFirstOutput]
    if { $driver eq "NULL" } { return "NULL" }
    set inst [$driver getInst]
    set name [$inst getName]
    if { ![string match clk_tree_delay_* $name] && ![string match *clk_eco_delay_* $name] } { return $driver }
    if { [dict exists $::kept_delay $name] } { return $driver }
    incr seen
  }
  return "NULL"
}
proc removable_delay { inst } {
  set name [$inst getName]
  if { ![string match clk_tree_delay_* $name] && ![string match *clk_eco_delay_* $name] } { return 0 }
  if { [[$inst getMaster] getName] ne $::env(CLOCK_BALANCE_BUF) } { return 0 }
  set output [clock_output_net $inst]
  if { $output eq "NULL" } { return 0 }
  set driver [delay_driver $inst]
  if { $driver eq "NULL" } { return 0 }
  set reach [expr { $::env(CLOCK_REPEATER_UM) * [[ord::get_db_block] getDbUnitsPerMicron] }]
  lassign [iterm_center $driver] x0 y0
  foreach iterm [$output getITerms] {
    if { [$iterm isOutputSignal] } { continue }
    lassign [iterm_center $iterm] x y
    if { abs($x - $x0) + abs($y - $y0) > $reach } { return 0 }
  }
  return 1
}
proc balance_plan { net target half skip } {
  set actions {}
  foreach iterm [$net getITerms] {
    if { [[$iterm getMTerm] getIoType] ne "INPUT" } { continue }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if { [$master isBlock] || [dict exists $skip [$inst getName]] } { continue }
    if { [$inst getName] eq "partition_clk_root" } { continue }
    if { [regexp {^sg13g2_s?df} [$master getName]] } {
      set arrival [eco_arrival $iterm]
      if { $target - $arrival > $half } {
        lappend actions [list add $inst [expr { $target - $arrival }]]
      }
      continue
    }
    set output [clock_output_net $inst]
    if { $output eq "NULL" || [clock_input_iterm $inst] eq "NULL" } { continue }
    lassign [subtree_span $output] earliest latest
    if { $latest < -1e8 } { continue }
    if { $target - $latest > $half } {
      lappend actions [list add $inst [expr { $target - $latest }]]
    } elseif { $earliest - $target > $half && [removable_delay $inst] } {
      # Remove this chain's delay cells from the top while the excess holds.
      # What the chain cannot take is sought below its end, against the
      # target moved by what it took (the clean run of 57f1575: the gated
      # clock's east tap stood 0.48 ns late behind a chain of one buffer).
      set excess [expr { $earliest - $target }]
      set removed 0.0
      set cell $inst
      set below "NULL"
      while { [removable_delay $cell] } {
        set delay [cell_delay $cell]
        if { $excess < $delay / 2.0 } { break }
        lappend actions [list remove $cell $delay]
        set excess [expr { $excess - $delay }]
        set removed [expr { $removed + $delay }]
        set loads [[clock_output_net $cell] getITerms]
        set next "NULL"
        set count 0
        foreach load $loads {
          if { [$load isOutputSignal] } { continue }
          incr count
          set next [$load getInst]
        }
        if { $count != 1 } {
          set below [clock_output_net $cell]
          break
        }
        set cell $next
        if { ![removable_delay $cell] } {
          if { ![regexp {^sg13g2_s?df} [[$cell getMaster] getName]] && ![[$cell getMaster] isBlock] } {
            set below [clock_output_net $cell]
          }
          break
        }
      }
      if { $excess > $half && $below ne "NULL" } {
        lappend actions {*}[balance_plan $below [expr { $target + $removed }] $half $skip]
      }
    } else {
      dict set ::kept_delay [$inst getName] 1
      lappend actions {*}[balance_plan $output $target $half $skip]
    }
  }
  return $actions
}
proc remove_clock_cell { inst } {
  set input [[clock_input_iterm $inst] getNet]
  set output [clock_output_net $inst]
  set loads {}
  foreach iterm [$output getITerms] {
    if { ![$iterm isOutputSignal] } { lappend loads $iterm }
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}
proc clock_balance { skip } {
  set block [ord::get_db_block]
  set clock_net [$block findNet clk]
  set arrivals {}
  foreach iterm [eco_clock_tree clk] {
    if { [regexp {^sg13g2_s?df} [[[$iterm getInst] getMaster] getName]] } {
      lappend arrivals [eco_arrival $iterm]
    }
  }
  set arrivals [lsort -real $arrivals]
  set target [lindex $arrivals [expr { [llength $arrivals] / 2 }]]
  set half [expr { $::env(CLOCK_BALANCE_STEP_NS) / 2.0 }]
  set ::kept_delay {}
  # The delay of a balancing buffer, the median over those in the tree
  set delays {}
  foreach inst [$block getInsts] {
    if { [removable_delay $inst] } { lappend delays [cell_delay $inst] }
  }
  set step $::env(CLOCK_BALANCE_STEP_NS)
  if { $delays ne {} } {
    set delays [lsort -real $delays]
    set step [lindex $delays [expr { [llength $delays] / 2 }]]
  }
  set ::span {}
  set actions [balance_plan $clock_net $target $half $skip]
  puts [format "clock balance: clk registers %.3f to %.3f ns (slow), target %.3f ns, balancing buffer %.3f ns, %d actions" \
    [lindex $arrivals 0] [lindex $arrivals end] $target $step [llength $actions]]
  set added 0
  set removed 0
  foreach action $actions {
    lassign $action kind inst gap
    if { $kind eq "remove" } {
      puts [format "clock balance: remove %s (%.3f ns)" [$inst getName] $gap]
      remove_clock_cell $inst
      incr removed
      continue
    }
    set count [expr { max(1, int(round($gap / $step))) }]
    puts [format "clock balance: %d buffers before %s, %.3f ns early" $count [$inst getName] $gap]
    lassign [$inst getLocation] x y
    set dbu [$block getDbUnitsPerMicron]
    for { set index 0 } { $index < $count } { incr index } {
      set pin [eco_pin [clock_input_iterm $inst]]
      set buffer ${::eco_prefix}clk_eco_delay_$added
      insert_buffer -buffer_cell $::env(CLOCK_BALANCE_BUF) -net [get_nets -of_objects $pin] -load_pins $pin \
        -location [list [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]] \
        -buffer_name $buffer -net_name ${::eco_prefix}clk_eco_delay_net_$added
      [[clock_input_iterm $inst] getNet] setSigType CLOCK
      incr added
    }
  }
  puts "clock balance: $added buffers added, $removed delay cells removed"
}

# Both decisions on the extraction, then the changes
proc eco_clock_repair {} {
  if { ![info exists ::env(ECO_CLOCK_REPAIR)] || !$::env(ECO_CLOCK_REPAIR) } { return }
  set loads [eco_clock_tree clk]
  lappend loads {*}[eco_clock_tree axi_clk]
  set plan [clock_repeater_plan $loads]
  # The cells under the repeaters' loads keep their delays this round
  set skip {}
  dict for {name iterms} $plan {
    foreach iterm $iterms {
      dict set skip [[$iterm getInst] getName] 1
    }
  }
  set ::span {}
  clock_balance $skip
  clock_repeaters $plan
  eco_legalize
}
