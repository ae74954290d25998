# Fiber partition floorplan

source $::env(FLOW_DIR)/scripts/setup.tcl

# Read the synthesized netlist
load_netlist

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um { value } { return [expr { round($value * $::dbu) }] }
proc snap_down { value pitch } { return [expr { floor($value / $pitch + 1e-9) * $pitch }] }
proc snap_up { value pitch } { return [expr { ceil($value / $pitch - 1e-9) * $pitch }] }

# Find the four SRAMs, in instance-name order
set srams {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq $::env(SRAM_MASTER) } {
    lappend srams $inst
  }
}
set srams [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $srams]
if { [llength $srams] != 4 } {
  error "expected 4 instances of $::env(SRAM_MASTER), found [llength $srams]"
}
set master [[lindex $srams 0] getMaster]
set sram_w [expr { [$master getWidth] / double($dbu) }]
set sram_h [expr { [$master getHeight] / double($dbu) }]

# Measure the cell area as it will be after scan replacement
set scan_master [[ord::get_db] findMaster $::env(SCAN_FLOP)]
set scan_area [expr { [$scan_master getWidth] * [$scan_master getHeight] / double($dbu) / $dbu }]
set area 0.0
foreach inst [$block getInsts] {
  set cell [$inst getMaster]
  if { [$cell isBlock] } { continue }
  set cell_area [expr { [$cell getWidth] * [$cell getHeight] / double($dbu) / $dbu }]
  if { [regexp {^sg13g2_dfrbpq?_[0-9]+$} [$cell getName]] } {
    set cell_area $scan_area
  }
  set area [expr { $area + $cell_area }]
}

# Size the outline. The width holds two SRAM columns; the height holds two SRAM
# rows and the channel that takes the cells at the target utilization and the
# pins at their pitch, unless DIE_HEIGHT fixes it.
lassign $::env(SRAM_HALO) pin_halo side_halo
set margin $::env(CORE_MARGIN)
set edge $::env(SRAM_EDGE_MARGIN)
set die_w $::env(DIE_WIDTH)
set row_w [expr { $die_w - 2 * $margin }]
set channel_h [expr { $area / ($::env(UTILIZATION_TARGET) / 100.0) / $row_w }]
set pin_span [expr { [llength [$block getBTerms]] * $::env(PIN_PITCH_TRACKS) * 0.42 }]
set channel_h [expr { max($channel_h, $pin_span) }]
set fitted_h [snap_up [expr { 2 * ($margin + $edge + $sram_h + $pin_halo) + $channel_h + 2 * 3.78 }] 3.78]
if { [info exists ::env(DIE_HEIGHT)] && $::env(DIE_HEIGHT) ne "" } {
  set die_h $::env(DIE_HEIGHT)
} else {
  set die_h $fitted_h
}
puts [format "cells after scan %.0f um2: a channel of %.0f um, an outline of %.0f x %.0f um (fitted height %.0f)" \
  $area $channel_h $die_w $die_h $fitted_h]

# Size die and core
set die_x0 0
set die_y0 0
set die_x1 $die_w
set die_y1 $die_h
initialize_floorplan -site CoreSite -die_area [list 0 0 $die_w $die_h] \
  -core_area [list $margin $margin [expr { $die_w - $margin }] [expr { $die_h - $margin }]]

# Lay out routing tracks on the cells' own grid
make_tracks Metal1 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks Metal2 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks Metal3 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks Metal4 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks Metal5 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Place the 2 x 2 array: upper row R0 and lower row MX, pin edges facing the channel
set core [$block getCoreArea]
set core_x0 [expr { [$core xMin] / double($dbu) }]
set core_y0 [expr { [$core yMin] / double($dbu) }]
set core_x1 [expr { [$core xMax] / double($dbu) }]
set core_y1 [expr { [$core yMax] / double($dbu) }]
set west_x [snap_up [expr { $core_x0 + $edge }] 0.48]
set east_x [snap_down [expr { $core_x1 - $edge - $sram_w }] 0.48]
set upper_y [snap_down [expr { $core_y1 - $edge - $sram_h }] 0.42]
set lower_y [snap_up [expr { $core_y0 + $edge }] 0.42]
set sites [list \
  [list $west_x $upper_y $::env(SRAM_UPPER_ORIENT)] \
  [list $east_x $upper_y $::env(SRAM_UPPER_ORIENT)] \
  [list $west_x $lower_y $::env(SRAM_LOWER_ORIENT)] \
  [list $east_x $lower_y $::env(SRAM_LOWER_ORIENT)]]
place_macros $srams $sites SRAM

# Remove rows under the SRAMs
cut_rows

# Keep the SRAM bands clear of cells, with the wider keep-out on the pin edge
set channel_y0 [expr { $lower_y + $sram_h + $pin_halo }]
set channel_y1 [expr { $upper_y - $pin_halo }]
odb::dbBlockage_create $block [um $core_x0] [um $core_y0] [um $core_x1] [um $channel_y0]
odb::dbBlockage_create $block [um $core_x0] [um $channel_y1] [um $core_x1] [um $core_y1]
puts "channel from $channel_y0 to $channel_y1 um, [format %.0f [expr { $channel_y1 - $channel_y0 }]] um high"

# Place the pins on the west edge at the channel mouth, north to south in interface order
set pins {}
foreach name $::env(PIN_ORDER) {
  lappend pins {*}[bus_bits $name]
}
if { [llength $pins] != [llength [$block getBTerms]] } {
  error "PIN_ORDER covers [llength $pins] of [llength [$block getBTerms]] ports"
}
set pitch [expr { $::env(PIN_PITCH_TRACKS) * 0.42 }]
set span [expr { ([llength $pins] - 1) * $pitch }]
if { $span > $channel_y1 - $channel_y0 } {
  error "[llength $pins] pins need $span um, the channel mouth has [expr { $channel_y1 - $channel_y0 }]"
}
set y [snap_down [expr { ($channel_y0 + $channel_y1 + $span) / 2.0 }] 0.42]
foreach bterm $pins {
  place_pin -pin_name [$bterm getName] -layer $::env(PIN_LAYER) \
    -location [list $die_x0 $y] -pin_size {1.0 0.2} -force_to_die_boundary
  set y [expr { $y - $pitch }]
}
puts "[llength $pins] pins on the west edge, from [format %.2f [expr { $y + $pitch }]] to [format %.2f [expr { $y + $pitch + $span }]] um"

# IHP needs no well taps
save_stage floorplan
