# Hold repair on the routed layout
#
# The first round starts from the routed database. With ECO_FROM=eco and
# ECO_STAGE=eco_touchup, a touch-up round starts from the first round's
# database and its own extraction, and mends what the first round's reroute
# left over a limit: the detailed router moves neighbouring wires, and a
# long net's capacitance rose 18% beside the new wires (trial top-36).

source $::env(FLOW_DIR)/scripts/setup.tcl
set ::clock_tree_built 1
set eco_from route
if { [info exists ::env(ECO_FROM)] } { set eco_from $::env(ECO_FROM) }
set eco_stage eco
if { [info exists ::env(ECO_STAGE)] } { set eco_stage $::env(ECO_STAGE) }
# Names of new cells and nets in a touch-up round carry its stage
set ::eco_prefix [expr { $eco_stage eq "eco" ? "" : "${eco_stage}_" }]
load_stage $eco_from
set block [ord::get_db_block]

# Time the routed layout with its extracted parasitics, at each corner's
# RC as sign-off reads them. The port budgets follow the extracted tree, so
# read the constraints again.
foreach corner $::env(CORNERS) {
  if { $eco_from eq "route" } {
    read_spef -corner $corner $::build/route_$corner.spef
  } else {
    read_spef -corner $corner $::build/report_${eco_from}_$corner.spef
  }
}
read_sdc $::env(SDC_FILE)
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay min -corner fast -group_path_count 5 -format end -digits 3

source $::env(FLOW_DIR)/scripts/reroute.tcl
set before [net_pins]
set placed_before [placement_snapshot]

# Legalize the ECO's cells. With ECO_HOLD_UNCHANGED the cells that it leaves
# alone stay where they are, and only the nets of the changed cells are
# routed again. The cells left alone are those unchanged since SNAPSHOT, by
# default the round's start.
proc eco_legalize { { snapshot "" } } {
  if { $snapshot eq "" } { set snapshot $::placed_before }
  if { [info exists ::env(ECO_HOLD_UNCHANGED)] && $::env(ECO_HOLD_UNCHANGED) } {
    legalize_changed $snapshot
  } else {
    legalize
  }
}

# The next drive strength of a cell's family, or nothing
proc next_size { inst } {
  if { ![regexp {^(.+)_(\d+)$} [[$inst getMaster] getName] -> family drive] } {
    return ""
  }
  set best ""
  foreach cell [get_lib_cells ${family}_*] {
    if { [get_property $cell dont_use] } { continue }
    if { ![regexp {_(\d+)$} [get_name $cell] -> size] || [get_name $cell] ne "${family}_$size" } { continue }
    if { $size > $drive && ($best eq "" || $size < $best_size) } {
      set best [get_name $cell]
      set best_size $size
    }
  }
  return $best
}

# The instance that drives the net of a pin named inst/pin, unless a port or
# a block drives it. The timer's reports give names with plain brackets,
# which the database escapes, so the pin is found through the timer (trial
# top-29: the drivers in g_gate[3] and u_result_collect/peak_q[12] were never
# sized for their capacitance misses).
proc pin_driver { name } {
  set pin [get_pins -quiet $name]
  if { $pin eq "" } { return "" }
  set iterm [sta::sta_to_db_pin $pin]
  if { $iterm eq "NULL" || [$iterm getNet] eq "NULL" } { return "" }
  set driver [[$iterm getNet] getFirstOutput]
  if { $driver eq "NULL" || [[[$driver getInst] getMaster] isBlock] } { return "" }
  return [$driver getInst]
}

# The pins whose slew or capacitance comes within ECO_SLEW_MARGIN or
# ECO_CAP_MARGIN percent of its limit (at 0, the pins over it). The report
# lists the worst pins first, at most a count of them: when its last pin of
# a kind is still within the margin, more may follow, and that is an error
# rather than a list cut short.
proc electrical_misses {} {
  set margins [list slew [env_or_zero ECO_SLEW_MARGIN] capacitance [env_or_zero ECO_CAP_MARGIN]]
  set count 2000
  utl::redirectStringBegin
  report_check_types -max_slew -max_capacitance -max_count $count
  set report [utl::redirectStringEnd]
  set kind ""
  set listed [dict create slew 0 capacitance 0]
  set pins {}
  foreach line [split $report \n] {
    if { $line eq "max slew" } { set kind slew }
    if { $line eq "max capacitance" } { set kind capacitance }
    if { [regexp {^(\S+)\s+([-0-9.eE+]+)\s+[-0-9.eE+]+\s+([-0-9.eE+]+) \((VIOLATED|MET)\)$} $line -> name limit slack] } {
      if { $kind eq "" } { error "eco: a limit line before its heading: $line" }
      dict incr listed $kind
      if { $slack < [dict get $margins $kind] / 100.0 * $limit } {
        lappend pins $name
        if { [dict get $listed $kind] >= $count } {
          error "eco: more than $count pins within the $kind margin"
        }
      }
    }
  }
  return $pins
}
proc env_or_zero { name } {
  if { [info exists ::env($name)] } { return $::env($name) }
  return 0
}

# Size up, one step a round, the drivers of nets that break a slew or
# capacitance limit on the extracted routes, or come within the ECO's
# margins of it, and the clock buffers whose register pins exceed
# CLOCK_PIN_SLEW_NS at the slow corner. Sizing keeps the routes, while a new
# buffer would stand on an estimated route that the reroute makes longer.
proc size_electrical_drivers {} {
  set sized 0
  for { set round 0 } { $round < 4 } { incr round } {
    set drivers {}
    foreach name [electrical_misses] {
      set driver [pin_driver $name]
      if { $driver ne "" } { dict set drivers [$driver getName] $driver }
    }
    if { [info exists ::env(CLOCK_PIN_SLEW_NS)] } {
      foreach pin [all_registers -clock_pins] {
        set slew [get_property $pin slew_max_rise]
        if { $slew > $::env(CLOCK_PIN_SLEW_NS) } {
          set driver [pin_driver [get_full_name $pin]]
          if { $driver ne "" } { dict set drivers [$driver getName] $driver }
        }
      }
    }
    set changed 0
    dict for {name inst} $drivers {
      set bigger [next_size $inst]
      if { $bigger eq "" } {
        dict set ::stuck_drivers $name $inst
        continue
      }
      puts "size $name: [[$inst getMaster] getName] to $bigger"
      replace_cell $name $bigger
      incr changed
    }
    incr sized $changed
    if { $changed == 0 } { break }
  }
  puts "$sized drivers sized for slew, capacitance and clock-pin slew"
}

# A point on a hard blockage (a partition or an SRAM with its keep-out) moved
# just past the blockage's nearest edge, where rows stand: halfway between a
# driver in one spine and its load in the other lies on a partition, and the
# placer cannot legalize a buffer there (trial top-23: DPL-0036, and then
# EST-0104 at the next buffer insertion)
# With a target point (tx ty), the edge taken is the one nearest the target
# instead of the one nearest the point: a clock repeater that a blockage
# displaces then stands on its loads' side of it
proc off_blockages { x y { tx "" } { ty "" } } {
  set block [ord::get_db_block]
  set step [expr { 2 * [$block getDbUnitsPerMicron] }]
  foreach blockage [$block getBlockages] {
    if { [$blockage isSoft] } { continue }
    set box [$blockage getBBox]
    if { $x <= [$box xMin] || $x >= [$box xMax] || $y <= [$box yMin] || $y >= [$box yMax] } { continue }
    set choices [list \
      [list [expr { $x - [$box xMin] }] [expr { [$box xMin] - $step }] $y] \
      [list [expr { [$box xMax] - $x }] [expr { [$box xMax] + $step }] $y] \
      [list [expr { $y - [$box yMin] }] $x [expr { [$box yMin] - $step }]] \
      [list [expr { [$box yMax] - $y }] $x [expr { [$box yMax] + $step }]]]
    set core [$block getCoreArea]
    if { $tx ne "" } {
      set ranked {}
      foreach choice $choices {
        lassign $choice distance new_x new_y
        lappend ranked [list [expr { abs($new_x - $tx) + abs($new_y - $ty) }] $new_x $new_y]
      }
      set choices $ranked
    }
    foreach choice [lsort -real -index 0 $choices] {
      lassign $choice distance new_x new_y
      if { $new_x > [$core xMin] && $new_x < [$core xMax] && $new_y > [$core yMin] && $new_y < [$core yMax] } {
        return [list $new_x $new_y]
      }
    }
  }
  return [list $x $y]
}

# Whether a point lies on a hard blockage
proc on_blockage { x y } {
  foreach blockage [[ord::get_db_block] getBlockages] {
    if { [$blockage isSoft] } { continue }
    set box [$blockage getBBox]
    if { $x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax] } {
      return 1
    }
  }
  return 0
}

# A point FRACTION along an L-shaped route from (x0 y0) to (x1 y1) whose
# bend stands off the hard blockages, as the router runs a net from the band
# down a spine. The straight midpoint of such a net lies on a partition, and
# moved past the partition's nearest edge it landed beside the channels'
# window, where legalization took the relief 1,409 um away (trial top-30).
proc route_point { x0 y0 x1 y1 fraction } {
  foreach bend [list [list $x1 $y0] [list $x0 $y1]] {
    lassign $bend bx by
    if { [on_blockage $bx $by] } { continue }
    set first [expr { abs($bx - $x0) + abs($by - $y0) }]
    set second [expr { abs($x1 - $bx) + abs($y1 - $by) }]
    set along [expr { ($first + $second) * $fraction }]
    if { $along <= $first } {
      set f [expr { $first > 0 ? $along / $first : 0.0 }]
      return [list [expr { $x0 + $f * ($bx - $x0) }] [expr { $y0 + $f * ($by - $y0) }]]
    }
    set f [expr { ($along - $first) / $second }]
    return [list [expr { $bx + $f * ($x1 - $bx) }] [expr { $by + $f * ($y1 - $by) }]]
  }
  return [list [expr { $x0 + ($x1 - $x0) * $fraction }] [expr { $y0 + ($y1 - $y0) * $fraction }]]
}
proc route_midpoint { x0 y0 x1 y1 } {
  return [route_point $x0 $y0 $x1 $y1 0.5]
}

# The middle of a pin's shapes, in database units
proc iterm_center { iterm } {
  set box [$iterm getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# A signal net that runs further than ECO_REPEATER_UM from its driver to a
# load gets a RELIEF_BUF halfway along its route as a repeater, before any
# sizing. Its slew is set by the wire's resistance, which a larger driver
# does not change, and a resized driver's net is routed again on a path
# that can be longer (top-33: wire19244 sized from sg13g2_buf_8 to
# sg13g2_buf_16 drove u_fiber1's mbist_en[2] through about 5 mm, and read
# 3.353 ns against 2.507 ns after the reroute; the placement's repair had
# put its repeaters beside the driver in the band, since the straight line
# to the loads crosses the partitions). Loads in both spines form two
# groups, each with a repeater of its own where it lies over half that
# distance away: halfway to the centre of all loads lies on a partition, and
# such a repeater stood beside its driver in the band (trial top-36: net19044
# from the band to both spines, 2.60 ns against 2.51 ns).
proc load_groups { loads } {
  set xs [lsort -real [lmap load $loads { lindex $load 1 }]]
  set span [expr { [lindex $xs end] - [lindex $xs 0] }]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  if { $span <= $::env(ECO_REPEATER_UM) / 2.0 * $dbu } {
    return [list $loads]
  }
  set middle [expr { ([lindex $xs 0] + [lindex $xs end]) / 2.0 }]
  set west {}
  set east {}
  foreach load $loads {
    if { [lindex $load 1] < $middle } { lappend west $load } else { lappend east $load }
  }
  return [list $west $east]
}
proc long_net_repeaters {} {
  if { ![info exists ::env(ECO_REPEATER_UM)] } { return }
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr { $::env(ECO_REPEATER_UM) * $dbu }]
  set count 0
  foreach net [$block getNets] {
    if { [$net isSpecial] || [$net getSigType] ne "SIGNAL" } { continue }
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" || [[[$driver getInst] getMaster] isBlock] } { continue }
    lassign [iterm_center $driver] x0 y0
    set far 0
    set loads {}
    foreach load [$net getITerms] {
      if { [$load isOutputSignal] } { continue }
      lassign [iterm_center $load] x y
      set far [expr { max($far, abs($x - $x0) + abs($y - $y0)) }]
      lappend loads [list $load $x $y]
    }
    if { $far <= $reach } { continue }
    set groups [load_groups $loads]
    foreach group $groups {
      set group_far 0
      set load_x 0.0
      set load_y 0.0
      set pins {}
      foreach entry $group {
        lassign $entry load x y
        set group_far [expr { max($group_far, abs($x - $x0) + abs($y - $y0)) }]
        set load_x [expr { $load_x + $x / [llength $group] }]
        set load_y [expr { $load_y + $y / [llength $group] }]
        lappend pins [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]
      }
      if { [llength $groups] > 1 && $group_far <= $reach / 2.0 } { continue }
      lassign [route_midpoint $x0 $y0 $load_x $load_y] x y
      lassign [off_blockages $x $y] x y
      puts [format "repeater on %s: %.0f um from %s (%s) to the furthest of %d loads, at (%.0f, %.0f)" \
        [$net getName] [expr { $group_far / double($dbu) }] [[$driver getInst] getName] \
        [[[$driver getInst] getMaster] getName] [llength $pins] [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]]
      insert_buffer -buffer_cell $::env(RELIEF_BUF) -net [get_nets -of_objects [lindex $pins 0]] -load_pins $pins \
        -location [list [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]] \
        -buffer_name ${::eco_prefix}long_repeater_$count -net_name ${::eco_prefix}long_repeater_net_$count
      incr count
    }
  }
  puts "$count repeaters on nets longer than $::env(ECO_REPEATER_UM) um"
  if { $count > 0 } {
    eco_legalize
  }
}

# Size drivers for slew and capacitance, repair setup by sizing and
# buffering, insert hold buffers, and legalize them. Buffer removal is left
# out: on the routed top it crashed the resizer (stitchTrees).
global_route -start_incremental
if { [info exists ::env(REPAIR_HELD_NETS)] } {
  unset_case_analysis [get_ports $::env(HELD_PORTS)]
}
# The clock tree first, since every repair below times against it
source $::env(FLOW_DIR)/scripts/eco_clock.tcl
eco_clock_repair
long_net_repeaters
size_electrical_drivers
read_sdc $::env(SDC_FILE)
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -sequence "sizeup,swap,buffer"
set hold_margin $::env(HOLD_SLACK_MARGIN)
if { [info exists ::env(ECO_HOLD_MARGIN)] } {
  set hold_margin $::env(ECO_HOLD_MARGIN)
}
repair_timing -hold -hold_margin $hold_margin

# Repair hold on the BIST paths as well, with the strobes released at the
# test clock. Case analysis hides those paths in both signed-off modes.
# ECO_BIST_HOLD_MARGIN can set their own margin: their setup slack is over
# 35 ns, and the reroute took release 1.0's BIST hold from +0.100 ns in this
# repair to -0.043 ns at the fast corner in the BIST timing run.
if { [info exists ::env(BIST_SDC)] } {
  unset_case_analysis [get_ports $::env(HELD_PORTS)]
  read_sdc $::env(BIST_SDC)
  report_worst_slack -min -digits 3
  set bist_hold_margin $hold_margin
  if { [info exists ::env(ECO_BIST_HOLD_MARGIN)] } {
    set bist_hold_margin $::env(ECO_BIST_HOLD_MARGIN)
  }
  repair_timing -hold -hold_margin $bist_hold_margin
  report_worst_slack -min -digits 3
  read_sdc $::env(SDC_FILE)
}

# A driver that has no larger size, a hold repair's delay cell or the
# largest flop, gets a RELIEF_BUF beside it that drives its loads,
# when its net still breaks a slew or capacitance limit (top-16: a delay cell
# on mbist_din[47] drove two buffers 1,500 um apart with 464 fF). Where the
# driver is already the largest buffer or inverter, the relief stands halfway
# along the route to its loads' centre as a repeater, and clock nets are left to
# the tree (top-18: a sg13g2_buf_16 drove u_csr/place16248/A through about
# 4 mm of wire, 3.38 ns against 2.51 ns).
proc relieve_stuck_drivers {} {
  set ::stuck_drivers {}
  if { [info exists ::env(REPAIR_HELD_NETS)] } {
    unset_case_analysis [get_ports $::env(HELD_PORTS)]
  }
  size_electrical_drivers
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set count 0
  dict for {name inst} $::stuck_drivers {
    set pins {}
    set clock 0
    set load_x 0.0
    set load_y 0.0
    foreach iterm [$inst getITerms] {
      if { ![$iterm isOutputSignal] || [$iterm getNet] eq "NULL" } { continue }
      if { [[$iterm getNet] getSigType] eq "CLOCK" } { set clock 1 }
      foreach load [[$iterm getNet] getITerms] {
        if { [$load isOutputSignal] } { continue }
        lappend pins [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]
        lassign [$load getAvgXY] found px py
        set load_x [expr { $load_x + $px }]
        set load_y [expr { $load_y + $py }]
      }
    }
    if { $pins eq {} || $clock } { continue }
    lassign [$inst getLocation] x y
    set kind "beside it"
    if { [regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]] } {
      lassign [route_midpoint $x $y [expr { $load_x / [llength $pins] }] [expr { $load_y / [llength $pins] }]] x y
      set kind "halfway along the route to its loads"
      lassign [off_blockages $x $y] x y
    }
    puts "relieve $name ([[$inst getMaster] getName]): [llength $pins] loads, buffer $kind"
    insert_buffer -buffer_cell $::env(RELIEF_BUF) -net [get_nets -of_objects [lindex $pins 0]] -load_pins $pins \
      -location [list [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]] \
      -buffer_name ${::eco_prefix}relief_buffer_$count -net_name ${::eco_prefix}relief_net_$count
    incr count
  }
  puts "$count drivers relieved by a buffer"
  if { $count > 0 } {
    eco_legalize
    size_electrical_drivers
  }
  read_sdc $::env(SDC_FILE)
}
if { [info exists ::env(RELIEF_BUF)] } {
  relieve_stuck_drivers
}

# Buffer the macro input pins whose slew at the slow corner comes within
# MACRO_SLEW_FRACTION of their limit, which leaves room for the reroute and
# for sign-off's derates. One buffer per net stands just outside the keep-out
# in front of the pins that it drives.
proc macro_slew_limit { master } {
  if { [info exists ::macro_slew_limits($master)] } {
    return $::macro_slew_limits($master)
  }
  set limit ""
  foreach lib $::env(ADDITIONAL_SLOW_LIBS) {
    if { ![string match ${master}_* [file tail $lib]] } { continue }
    set in [open $lib]
    foreach {match value} [regexp -all -inline {max_transition\s*:\s*"([0-9.eE+-]+)"} [read $in]] {
      if { $limit eq "" || $value < $limit } { set limit $value }
    }
    close $in
  }
  set ::macro_slew_limits($master) $limit
  return $limit
}

proc macro_slew_buffers {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set fraction $::env(MACRO_SLEW_FRACTION)
  set loads {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] ni $::env(MACRO_SLEW_MASTERS) } { continue }
    set limit [macro_slew_limit [[$inst getMaster] getName]]
    if { $limit eq "" } { continue }
    foreach iterm [$inst getITerms] {
      if { ![$iterm isInputSignal] || [$iterm getNet] eq "NULL" } { continue }
      set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      set slew [expr { max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) }]
      if { $slew > $fraction * $limit } {
        dict lappend loads [[$iterm getNet] getName] $iterm
        puts [format "%s: slew %.3f ns against %.3f ns" [get_full_name $pin] $slew $limit]
      }
    }
  }
  set count 0
  dict for {name iterms} $loads {
    set x 0
    set y 0
    set pins {}
    foreach iterm $iterms {
      lassign [$iterm getAvgXY] found px py
      set x [expr { $x + $px / [llength $iterms] }]
      set y [expr { $y + $py / [llength $iterms] }]
      lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
    # The SRAMs' pins face the logic, so the buffer stands outside the keep-out
    set inst [[lindex $iterms 0] getInst]
    set box [$inst getBBox]
    set halo [expr { round(([lindex $::env(SRAM_HALO) 0] + 1) * $dbu) }]
    if { $y - [$box yMin] < [$box yMax] - $y } {
      set y [expr { [$box yMin] - $halo - 4 * $dbu }]
    } else {
      set y [expr { [$box yMax] + $halo }]
    }
    insert_buffer -buffer_cell $::env(MACRO_SLEW_BUF) -net [get_nets -of_objects [lindex $pins 0]] -load_pins $pins \
      -location [list [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]] \
      -buffer_name ${::eco_prefix}slew_buffer_$count -net_name ${::eco_prefix}slew_buffer_net_$count
    incr count
  }
  puts "$count slew buffers at macro inputs"
}

# An SRAM output whose net comes within ECO_CAP_MARGIN or ECO_SLEW_MARGIN of
# a limit gets a MACRO_SLEW_BUF just outside the keep-out in front of the
# pin, which drives the net's loads: the SRAM has no larger size, and the
# sizing above skips it (top-33: the result buffer's A_DOUT[5] drove 72.88 fF
# against 64 fF to a buffer about 800 um away).
proc macro_output_buffers {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  if { [info exists ::env(REPAIR_HELD_NETS)] } {
    unset_case_analysis [get_ports $::env(HELD_PORTS)]
  }
  set drivers {}
  foreach name [electrical_misses] {
    set pin [get_pins -quiet $name]
    if { $pin eq "" } { continue }
    set iterm [sta::sta_to_db_pin $pin]
    if { $iterm eq "NULL" || [$iterm getNet] eq "NULL" } { continue }
    set driver [[$iterm getNet] getFirstOutput]
    if { $driver eq "NULL" || [[[$driver getInst] getMaster] getName] ni $::env(MACRO_SLEW_MASTERS) } { continue }
    dict set drivers [[$iterm getNet] getName] $driver
  }
  set count 0
  dict for {name driver} $drivers {
    set pins {}
    foreach load [[$driver getNet] getITerms] {
      if { [$load isOutputSignal] } { continue }
      lappend pins [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]
    }
    if { $pins eq {} } { continue }
    set inst [$driver getInst]
    lassign [iterm_center $driver] x y
    set box [$inst getBBox]
    set halo [expr { round(([lindex $::env(SRAM_HALO) 0] + 1) * $dbu) }]
    if { $y - [$box yMin] < [$box yMax] - $y } {
      set y [expr { [$box yMin] - $halo - 4 * $dbu }]
    } else {
      set y [expr { [$box yMax] + $halo }]
    }
    puts "output buffer on $name at [$inst getName]/[[$driver getMTerm] getName]: [llength $pins] loads"
    insert_buffer -buffer_cell $::env(MACRO_SLEW_BUF) -net [get_nets -of_objects [lindex $pins 0]] -load_pins $pins \
      -location [list [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]] \
      -buffer_name ${::eco_prefix}macro_out_buffer_$count -net_name ${::eco_prefix}macro_out_net_$count
    incr count
  }
  puts "$count buffers at macro outputs"
  read_sdc $::env(SDC_FILE)
}
macro_output_buffers
macro_slew_buffers
global_connect
eco_legalize
check_placement -verbose

# Route the nets whose pins changed or moved, and repair antennas
set violations [reroute_changed $before $::build/${eco_stage}_drc.rpt]

# The gate pins of the level that break the routed rounds' antenna limits
# when the partitions' input pins are off their nets. A partition's abstract
# gives each input pin the gate area that it reaches inside, and the
# router's check counts that area with every wire that joins the pin on this
# level's layers; inside the partition the pin reaches those gates through
# its own wiring, which can climb above the layer being judged, and the
# kit's deck then counts a wire that joins a gate of this level to the pin
# against that gate alone. In the run of d76be38, wire14095/A reached
# u_fiber2's mbist_bm[47] through 907 um of Metal4 and joined its driver and
# diodes only on Metal5: the router's check read 127.3 against 200, the
# strict deck 254.9, and with the partitions' inputs off their nets the
# router's check read it over the limit, the only pin of the top to do so.
# Returns the pins as a dictionary of instance and pin names.
proc partition_blind_antenna_pins { report } {
  set block [ord::get_db_block]
  set taken {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] ne $::env(PARTITION_MASTER) } { continue }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { ![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL" } { continue }
      lappend taken $iterm $net
    }
  }
  if { $taken eq {} } { error "eco: no partition input pin on a signal net" }
  foreach {iterm net} $taken { $iterm disconnect }
  set saved [scale_antenna_limits [antenna_limit_factor ANTENNA_STRICT_MARGIN]]
  set nets [check_antennas -report_file $report]
  restore_antenna_limits $saved
  foreach {iterm net} $taken { $iterm connect $net }
  set pins {}
  set listed 0
  if { ![file exists $report] } {
    if { $nets == 0 } { return $pins }
    error "eco: check_antennas gave $nets nets and wrote no $report"
  }
  set in [open $report]
  foreach line [split [read $in] \n] {
    if { [regexp {^Net:\s+\S+} $line] } { incr listed }
    if { [regexp {^\s*Pin:\s+(\S+)/([^/\s]+)\s+\(\S+\)\s*$} $line -> inst pin] } {
      dict set pins $inst/$pin [list $inst $pin]
    }
  }
  close $in
  if { $listed != $nets || ($nets > 0 && [dict size $pins] == 0) } {
    error "eco: check_antennas gave $nets nets, $report lists $listed nets and [dict size $pins] pins"
  }
  puts "antenna with the partitions' inputs off their nets: [dict size $pins] gate pins on $nets nets"
  return $pins
}

# With PARTITION_DIODES, a diode beside each such gate pin, and the nets
# that this changes routed again (with the usual antenna rounds), until the
# check finds none or three passes have run
if { [info exists ::env(PARTITION_DIODES)] && $::env(PARTITION_DIODES) } {
  set dbu [$block getDbUnitsPerMicron]
  for { set pass 0 } { 1 } { incr pass } {
    set blind [partition_blind_antenna_pins $::build/${eco_stage}_partition_antennas_$pass.rpt]
    if { [dict size $blind] == 0 } { break }
    if { $pass == 3 } {
      puts "antenna: [dict size $blind] gate pins still break the limits with the partitions' inputs off their nets"
      break
    }
    set pins_before [net_pins]
    set places_before [placement_snapshot]
    global_route -start_incremental
    set added 0
    dict for {name entry} $blind {
      lassign $entry inst_name pin
      set inst [$block findInst $inst_name]
      if { $inst eq "NULL" } { error "eco: no instance $inst_name in the antenna report" }
      lassign [$inst getLocation] x y
      add_diode [[$inst findITerm $pin] getNet] $x $y ${::eco_prefix}gate_diode_${pass}_$added
      puts [format "gate diode beside %s at (%.0f, %.0f)" $name [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]]
      incr added
    }
    global_connect
    eco_legalize $places_before
    set violations [reroute_changed $pins_before $::build/${eco_stage}_drc.rpt]
  }
}
check_antennas -report_file $::build/${eco_stage}_antennas.rpt
puts "hold repair: $violations violations after routing $::rerouted_nets nets"

# Save, then time the result with extracted parasitics
set ::stage_parasitics extract
save_stage $eco_stage "$violations drt"
read_sdc $::env(SDC_FILE)
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay min -corner fast -group_path_count 5 -format end -digits 3

# The rerouted layout's slew and capacitance misses, on the extraction that
# follows the save. A check that extracts before the save would drop the
# router's patches from the saved database (trial top-32: 9,834 minimum-area
# violations at sign-off); the margins above are what keeps
# the reroute's moves under the limits (top-31: mbist_en[1] from 0.934 to
# 1.168 pF and 3.95 ns at partition_diode_658/A after its driver was sized).
if { [info exists ::env(REPAIR_HELD_NETS)] } {
  unset_case_analysis [get_ports $::env(HELD_PORTS)]
}
report_check_types -max_slew -max_capacitance -violators
