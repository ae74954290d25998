# Repeaters at the crossing of the channels between the partitions
#
# A net between the west and the east half of the die with no pin in the band
# runs through the channel between the partitions' rows, which repair's
# Steiner trees put over the partitions. Repair left such nets with a buffer
# at each end of 3.3 mm of channel wire (trial top-18: u_csr/place16248/A at
# 3.38 ns of slew against 2.51 ns at the slow corner, and three more pins).
# With CROSSING_REPEATER set to a buffer cell, each gets that buffer at the
# crossing of the channels, halfway, for its loads in the other half. The
# repair after placement and each repair at global route call it, since
# repair at global route makes such nets again from its own long-wire
# buffers (trial top-27: u_csr/wire17971 in the east spine drove
# u_csr/place16251 in the west spine, 4.03 ns at the start of the routed ECO).
# Drivers and loads within crossing_reach_um of the crossing's x, such as a
# repeater placed before, are left as they are.
set ::crossing_reach_um 500
set ::crossing_count 0

# The flow's hard blockage over the partitions and their channels gets a
# window over the channel rows, crossing_window_um each side of the
# crossing, where the repeaters stand: the blockage is cut into the four
# pieces around the window. A window already open is left as it is.
set ::crossing_window_um 250
proc open_crossing_window { wx0 wy0 wx1 wy1 } {
  set block [ord::get_db_block]
  foreach blockage [$block getBlockages] {
    if { [$blockage isSoft] } { continue }
    set box [$blockage getBBox]
    if { [$box xMin] > $wx0 || [$box xMax] < $wx1 || [$box yMin] > $wy0 || [$box yMax] < $wy1 } { continue }
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] bx0 by0 bx1 by1
    odb::dbBlockage_destroy $blockage
    odb::dbBlockage_create $block $bx0 $by0 $wx0 $by1
    odb::dbBlockage_create $block $wx1 $by0 $bx1 $by1
    odb::dbBlockage_create $block $wx0 $by0 $wx1 $wy0
    odb::dbBlockage_create $block $wx0 $wy1 $wx1 $by1
    set dbu [expr { double([$block getDbUnitsPerMicron]) }]
    puts [format "crossing window (%.1f %.1f) to (%.1f %.1f) cut out of the blockage" \
      [expr { $wx0 / $dbu }] [expr { $wy0 / $dbu }] [expr { $wx1 / $dbu }] [expr { $wy1 / $dbu }]]
    return
  }
}

# The next free site for a repeater in the window's rows, from the
# crossing's x outwards, on the row's site grid and in its orientation. It is
# placed FIRM, so that legalization leaves it there. Slots are one
# sg13g2_buf_16 and a site apart, so that a repeater sized up still fits.
proc next_crossing_slot { x lower_top upper_bottom cell } {
  set block [ord::get_db_block]
  if { ![info exists ::crossing_slots] } {
    set wide [[[ord::get_db] findMaster sg13g2_buf_16] getWidth]
    set dbu [$block getDbUnitsPerMicron]
    set halo [expr { round($::env(PARTITION_HALO) * $dbu) }]
    set wx0 [expr { $x - round($::crossing_window_um * $dbu) }]
    set wx1 [expr { $x + round($::crossing_window_um * $dbu) }]
    set wy0 [expr { $lower_top + $halo }]
    set wy1 [expr { $upper_bottom - $halo }]
    open_crossing_window $wx0 $wy0 $wx1 $wy1
    # Rows wholly inside the window, and the instances already in it
    set rows {}
    foreach row [$block getRows] {
      set box [$row getBBox]
      if { [$box yMin] >= $wy0 && [$box yMax] <= $wy1 && [$box xMin] < $wx0 && [$box xMax] > $wx1 } {
        lappend rows $row
      }
    }
    if { $rows eq {} } {
      error "crossing repeaters: no row in the channel at x [expr { $x / double($dbu) }]"
    }
    set taken {}
    foreach inst [$block getInsts] {
      set box [$inst getBBox]
      if { [$box yMax] > $lower_top && [$box yMin] < $upper_bottom } {
        lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    set ::crossing_slots {}
    foreach row $rows {
      set site [[$row getSite] getWidth]
      lassign [$row getOrigin] ox oy
      set pitch [expr { (($wide + $site - 1) / $site + 1) * $site }]
      set first [expr { $ox + (($x - $ox) / $site) * $site }]
      for { set k 0 } { ($k + 2) * $pitch < $wx1 - $x } { incr k } {
        foreach sx [list [expr { $first + $k * $pitch }] [expr { $first - ($k + 1) * $pitch }]] {
          set free 1
          foreach box $taken {
            lassign $box bx0 by0 bx1 by1
            if { $bx0 < $sx + $pitch && $bx1 > $sx && $by0 <= $oy && $by1 > $oy } { set free 0; break }
          }
          if { $free } { lappend ::crossing_slots [list $k $sx $oy [$row getOrient]] }
        }
      }
    }
    set ::crossing_slots [lsort -integer -index 0 $::crossing_slots]
  }
  if { $::crossing_slots eq {} } {
    error "crossing repeaters: the channel rows near the crossing are full"
  }
  set slot [lindex $::crossing_slots 0]
  set ::crossing_slots [lrange $::crossing_slots 1 end]
  return [lrange $slot 1 3]
}
proc insert_crossing_repeaters { cell { tag crossing } } {
  set block [ord::get_db_block]
  set west {}
  set east {}
  set lower {}
  set upper {}
  set insts {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] eq $::env(PARTITION_MASTER) } { lappend insts $inst }
  }
  if { [llength $insts] != 4 } {
    error "crossing repeaters: [llength $insts] partitions, four expected"
  }
  set die [$block getDieArea]
  set mid_x [expr { ([$die xMin] + [$die xMax]) / 2 }]
  set band_y 0
  foreach inst $insts {
    set box [$inst getBBox]
    set band_y [expr { max($band_y, [$box yMax]) }]
  }
  foreach inst $insts {
    set box [$inst getBBox]
    if { [$box xMax] <= $mid_x } { lappend west [$box xMax] } else { lappend east [$box xMin] }
    if { [$box yMax] < $band_y } { lappend lower [$box yMax] } else { lappend upper [$box yMin] }
  }
  set x [expr { ([tcl::mathfunc::max {*}$west] + [tcl::mathfunc::min {*}$east]) / 2 }]
  set y [expr { ([tcl::mathfunc::max {*}$lower] + [tcl::mathfunc::min {*}$upper]) / 2 }]
  set lower_top [tcl::mathfunc::max {*}$lower]
  set upper_bottom [tcl::mathfunc::min {*}$upper]
  set dbu [$block getDbUnitsPerMicron]
  # Pins near the crossing, such as an earlier repeater's, stay on their net
  set reach [expr { $::crossing_reach_um * $dbu }]
  set count 0
  foreach net [$block getNets] {
    if { [$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net getBTerms] ne {} } { continue }
    set driver ""
    set loads {}
    set in_band 0
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found px py
      if { !$found } {
        lassign [[$iterm getInst] getLocation] px py
      }
      if { $py > $band_y } { set in_band 1 }
      if { [$iterm isOutputSignal] } {
        set driver [list $iterm $px]
      } else {
        lappend loads [list $iterm $px]
      }
    }
    if { $in_band || $driver eq "" } { continue }
    if { abs([lindex $driver 1] - $x) < $reach } { continue }
    set driver_west [expr { [lindex $driver 1] < $x }]
    set pins {}
    set far {}
    foreach load $loads {
      if { abs([lindex $load 1] - $x) >= $reach && ([lindex $load 1] < $x) != $driver_west } {
        set iterm [lindex $load 0]
        lappend far $iterm
        lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      }
    }
    if { $pins eq {} } { continue }
    set slot [next_crossing_slot $x $lower_top $upper_bottom $cell]
    set name ${tag}_repeater_$::crossing_count
    insert_buffer -buffer_cell $cell -net [get_nets -of_objects [lindex $pins 0]] -load_pins $pins \
      -location [list [expr { [lindex $slot 0] / double($dbu) }] [expr { [lindex $slot 1] / double($dbu) }]] \
      -buffer_name $name -net_name ${tag}_net_$::crossing_count
    # insert_buffer appends a number to the name: take the buffer that now
    # drives the first load
    set inst ""
    foreach iterm [[[lindex $far 0] getNet] getITerms] {
      if { [$iterm isOutputSignal] } { set inst [$iterm getInst] }
    }
    if { $inst eq "" || [[$inst getMaster] getName] ne $cell } {
      error "crossing repeaters: no $cell drives [[[lindex $far 0] getInst] getName] after insert_buffer"
    }
    $inst setOrient [lindex $slot 2]
    $inst setLocation [lindex $slot 0] [lindex $slot 1]
    $inst setPlacementStatus FIRM
    incr ::crossing_count
    incr count
  }
  puts [format "%d crossing repeaters at (%.1f, %.1f)" $count [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]]
}
