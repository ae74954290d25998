# Global placement

source $::env(FLOW_DIR)/scripts/setup.tcl
load_stage pdn

# Fix an antenna diode at a pin before the cells are placed, so that it stands
# next to the pin and the router joins it there on the lower metals. A diode
# added later beside a gate is legalized wherever the rows have room, and the
# router may join it only over the upper metals, where the strict antenna
# check does not count it below them. The clean run of 8422810 left two such
# gates in the top's GDS: the partition's input buffer behind mbist_bm[57]
# and hold15827 behind feed_sum[5], each joined to its pin over Metal4 or
# Metal5, so that the top's long wire to the pin stood alone on the gate
# (ratios 298.7 and 202.9), and a gate inside the gate table's SRAM
# (224.1), whose LEF gives its address pins 38.7 to 72.0 of the limit's 200
# in internal metal alone.
#  - PIN_DIODES: one at each input port's pin, just inside the core
#  - MACRO_DIODE_PINS: one outside each named pin (glob patterns) of the
#    macros in SRAM_MASTERS, beyond the keep-out at the macro's pin edge
# The free row site nearest a point for a cell WIDTH wide (dbu), clear of the
# placed instances, the hard blockages and the boxes in TAKEN; the result is
# x, y and the row's orientation. The legalizer is not used: before global
# placement it would also take up every unplaced cell.
proc free_site_near { x y width taken } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr { 100 * $dbu }]
  set boxes $taken
  foreach inst [$block getInsts] {
    if { ![$inst isPlaced] } { continue }
    set box [$inst getBBox]
    if { [$box xMax] < $x - $reach || [$box xMin] > $x + $reach ||
         [$box yMax] < $y - $reach || [$box yMin] > $y + $reach } { continue }
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach blockage [$block getBlockages] {
    if { [$blockage isSoft] } { continue }
    set box [$blockage getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set best {}
  set best_distance $reach
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    set distance_y [expr { abs([$row_box yMin] - $y) }]
    if { $distance_y >= $best_distance } { continue }
    set site [[$row getSite] getWidth]
    set oy [$row_box yMin]
    set height [[$row getSite] getHeight]
    set first [expr { [$row_box xMin] + (($x - [$row_box xMin]) / $site) * $site }]
    for { set k 0 } { $k * $site + $distance_y < $best_distance } { incr k } {
      foreach sx [list [expr { $first + $k * $site }] [expr { $first - $k * $site }]] {
        if { $sx < [$row_box xMin] || $sx + $width > [$row_box xMax] } { continue }
        set free 1
        foreach box $boxes {
          lassign $box bx0 by0 bx1 by1
          if { $bx0 < $sx + $width && $bx1 > $sx && $by0 < $oy + $height && $by1 > $oy } { set free 0; break }
        }
        if { $free } {
          set best [list $sx $oy [$row getOrient]]
          set best_distance [expr { abs($sx - $x) + $distance_y }]
          break
        }
      }
    }
  }
  if { $best eq {} } {
    error "no free site within 100 um of ([expr { $x / double($dbu) }], [expr { $y / double($dbu) }])"
  }
  return $best
}

proc fix_pin_diodes {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set master [[ord::get_db] findMaster $::env(ANTENNA_DIODE)]
  set width [$master getWidth]
  set height [$master getHeight]
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  # Each diode's net, the point that it should stand at and its pin
  set wanted {}
  if { [info exists ::env(PIN_DIODES)] && $::env(PIN_DIODES) } {
    foreach bterm [$block getBTerms] {
      if { [$bterm getIoType] ne "INPUT" || [$bterm getName] in $clock_ports } { continue }
      set net [$bterm getNet]
      if { $net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL" } { continue }
      set box [$bterm getBBox]
      set x [expr { ([$box xMin] + [$box xMax]) / 2 - $width / 2 }]
      set y [expr { ([$box yMin] + [$box yMax]) / 2 - $height / 2 }]
      set x [expr { min(max($x, [$core xMin]), [$core xMax] - $width) }]
      set y [expr { min(max($y, [$core yMin]), [$core yMax] - $height) }]
      lappend wanted [list $net $x $y [list port [$bterm getName]]]
    }
  }
  if { [info exists ::env(MACRO_DIODE_PINS)] } {
    set offset [expr { round([lindex $::env(SRAM_HALO) 0] * $dbu) }]
    foreach inst [$block getInsts] {
      if { [[$inst getMaster] getName] ni $::env(SRAM_MASTERS) } { continue }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if { $net eq "NULL" || [$net isSpecial] || ![$iterm isInputSignal] } { continue }
        set pin [[$iterm getMTerm] getName]
        set named 0
        foreach pattern $::env(MACRO_DIODE_PINS) {
          if { [string match $pattern $pin] } { set named 1 }
        }
        if { !$named } { continue }
        lappend wanted [list $net {*}[outside_pin $iterm $offset [expr { $width / double($dbu) }]] \
          [list iterm [$inst getName] $pin]]
      }
    }
  }
  set taken {}
  set worst 0.0
  foreach item $wanted {
    lassign $item net x y pin
    lassign [free_site_near $x $y $width $taken] sx sy orient
    set name pin_diode_[llength $taken]
    add_diode $net $sx $sy $name
    set diode [$block findInst $name]
    $diode setOrient $orient
    $diode setLocation $sx $sy
    $diode setPlacementStatus FIRM
    odb::dbStringProperty_create $diode diode_pin $pin
    lappend taken [list $sx $sy [expr { $sx + $width }] [expr { $sy + $height }]]
    set worst [expr { max($worst, (abs($sx - $x) + abs($sy - $y)) / double($dbu)) }]
  }
  if { $taken eq {} } { return }
  global_connect
  puts [format "%d diodes fixed at pins, at most %.1f um from their points" [llength $taken] $worst]
}
# A buffer fixed beyond the keep-out of each SRAM pin named in
# MACRO_BUFFER_PINS drives that pin alone, so that the SRAM's gate sees only
# the few microns from the buffer and its own wiring, whatever layers the
# router takes. A diode alone does not serve there: in the clean run of
# 0a81eb2 the router joined A_BIST_ADDR[2]'s diode over Metal4, and the strict
# antenna check counted 153.5 of Metal3 (the top's route to the first Via3)
# over the SRAM's 69.9 of Metal1 and Metal2 without it (223.4 at the gate
# under that pin). The pin diodes go on the buffered side, and then the
# buffered nets are dont_touch, so that repair does not take a buffer out
# (unbuffer) or put another in front of the pin; sizing stays free. A
# dont_touch buffer stopped the timing-driven placement's repair (RSZ-3006:
# it could not buffer the input net before the buffer's pin).
proc fix_pin_buffers {} {
  if { ![info exists ::env(MACRO_BUFFER_PINS)] } { return }
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $::env(MACRO_PIN_BUFFER)]
  set width [$master getWidth]
  set offset [expr { round([lindex $::env(SRAM_HALO) 0] * $dbu) }]
  set buffers {}
  set taken {}
  set worst 0.0
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] ni $::env(SRAM_MASTERS) } { continue }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net eq "NULL" || [$net isSpecial] || ![$iterm isInputSignal] } { continue }
      set pin [[$iterm getMTerm] getName]
      set named 0
      foreach pattern $::env(MACRO_BUFFER_PINS) {
        if { [string match $pattern $pin] } { set named 1 }
      }
      if { !$named } { continue }
      lassign [outside_pin $iterm $offset [expr { $width / double($dbu) }]] x y
      lassign [free_site_near $x $y $width $taken] sx sy orient
      set name pin_buffer_[llength $buffers]
      set buffer [odb::dbInst_create $block $master $name]
      $buffer setOrient $orient
      $buffer setLocation $sx $sy
      $buffer setPlacementStatus FIRM
      set load [odb::dbNet_create $block ${name}_net]
      $iterm disconnect
      $iterm connect $load
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $load
      lappend buffers $buffer
      set box [$buffer getBBox]
      lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      set worst [expr { max($worst, (abs($sx - $x) + abs($sy - $y)) / double($dbu)) }]
    }
  }
  if { $buffers eq {} } {
    error "MACRO_BUFFER_PINS ($::env(MACRO_BUFFER_PINS)) names no connected input pin of $::env(SRAM_MASTERS)"
  }
  global_connect
  set ::pin_buffer_nets {}
  foreach buffer $buffers {
    lappend ::pin_buffer_nets [[$buffer findITerm X] getNet]
  }
  puts [format "%d buffers fixed at SRAM pins, at most %.1f um from their points" [llength $buffers] $worst]
}
fix_pin_buffers
fix_pin_diodes
if { [info exists ::pin_buffer_nets] } {
  foreach net $::pin_buffer_nets {
    $net setDoNotTouch 1
  }
}

# Place timing-driven at the channel's target density
utl::teeStringBegin
global_placement -density $::env(PLACE_DENSITY) -timing_driven
set log [utl::teeStringEnd]

# Keep the placer's final overflow for the stage figures
set overflow ""
foreach {match value} [regexp -all -inline {overflow:\s*([0-9.]+)} $log] {
  set overflow $value
}

# Clear the keep-outs and channels of cells that the placer left on them
evict_blocked_cells

# Stitch the scan chains now that the flops have places
source $::env(FLOW_DIR)/scripts/stitch.tcl

# Connect the supplies of the placer's buffers
global_connect

save_stage place $overflow
