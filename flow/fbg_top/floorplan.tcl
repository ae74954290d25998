# Subsystem top floorplan

source $::env(FLOW_DIR)/scripts/setup.tcl

# Read the synthesized netlist
load_netlist

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um { value } { return [expr { round($value * $::dbu) }] }
proc microns { value } { return [expr { $value / double($::dbu) }] }
proc snap_down { value pitch } { return [expr { floor($value / $pitch + 1e-9) * $pitch }] }
proc snap_up { value pitch } { return [expr { ceil($value / $pitch - 1e-9) * $pitch }] }
proc by_name { instances } {
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $instances]
}

# Find the partitions and the SRAMs
set partitions {}
set srams {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { $master eq $::env(PARTITION_MASTER) } {
    lappend partitions $inst
  } elseif { $master in $::env(SRAM_MASTERS) } {
    lappend srams $inst
  }
}
set partitions [by_name $partitions]
if { [llength $partitions] != 4 || [llength $srams] != 2 } {
  error "expected 4 partitions and 2 SRAMs, found [llength $partitions] and [llength $srams]"
}
set partition_master [[lindex $partitions 0] getMaster]
set partition_w [microns [$partition_master getWidth]]
set partition_h [microns [$partition_master getHeight]]

# Size the die from the partition: two columns and two rows with channels
# between them, a spine on each side and the band along the north edge
set margin $::env(CORE_MARGIN)
set channel $::env(PARTITION_CHANNEL)
set spine $::env(SPINE_WIDTH)
set die_w [snap_up [expr { 2 * ($margin + $spine + $partition_w) + $channel }] 0.48]
set die_h [snap_up [expr { 2 * ($margin + $partition_h) + $channel + $::env(BAND_HEIGHT) }] 3.78]
initialize_floorplan -site CoreSite -die_area [list 0 0 $die_w $die_h] \
  -core_area [list $margin $margin [expr { $die_w - $margin }] [expr { $die_h - $margin }]]
puts [format "die %.2f x %.2f um from a %.2f x %.2f um partition" $die_w $die_h $partition_w $partition_h]

# Lay out routing tracks on the cells' own grid
make_tracks Metal1 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks Metal2 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks Metal3 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks Metal4 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks Metal5 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Place the partitions in two columns between the spines: u_fiber0 and
# u_fiber1 west in R0, u_fiber2 and u_fiber3 east in MY, so that each
# partition's pin edge faces its own spine
set core [$block getCoreArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_x1 [microns [$core xMax]]
set core_y1 [microns [$core yMax]]
set west_x [snap_up [expr { $core_x0 + $spine }] 0.48]

# Snap the east column and the upper row down, so that no channel exceeds 40 um
set east_x [snap_down [expr { $west_x + $partition_w + $channel }] 0.48]
set lower_y [snap_up $core_y0 0.42]
set upper_y [snap_down [expr { $lower_y + $partition_h + $channel }] 0.42]
set sites [list \
  [list $west_x $upper_y $::env(FIBER_WEST_ORIENT)] \
  [list $west_x $lower_y $::env(FIBER_WEST_ORIENT)] \
  [list $east_x $upper_y $::env(FIBER_EAST_ORIENT)] \
  [list $east_x $lower_y $::env(FIBER_EAST_ORIENT)]]
place_macros $partitions $sites partition
set band_y [expr { $upper_y + $partition_h }]

# Place the SRAMs near the foot of the band in MX, pin edges north to the logic,
# the gate table centred over the west column and the result buffer over the
# east one. Side by side in the middle they left the band's middle too little
# room for the north pins and the turns of both spines' buses.
lassign $::env(SRAM_HALO) pin_halo side_halo
set centre [expr { $die_w / 2.0 }]
set sram_y [snap_up [expr { $band_y + $::env(SRAM_BAND_GAP) }] 0.42]
foreach inst $srams {
  set master [$inst getMaster]
  set width [microns [$master getWidth]]
  if { [$master getName] eq [lindex $::env(SRAM_MASTERS) 0] } {
    set x [snap_down [expr { $west_x + ($partition_w - $width) / 2.0 }] 0.48]
  } else {
    set x [snap_down [expr { $east_x + ($partition_w - $width) / 2.0 }] 0.48]
  }
  $inst setOrient $::env(SRAM_ORIENT)
  $inst setLocation [um $x] [um $sram_y]
  $inst setPlacementStatus FIRM
  puts "SRAM [$inst getName] at $x $sram_y $::env(SRAM_ORIENT)"
}

# Remove rows under the macros
cut_rows

# Keep cells off the partition array and its channels, and out of the SRAM keep-outs
set halo $::env(PARTITION_HALO)
odb::dbBlockage_create $block [um [expr { $west_x - $halo }]] [um $core_y0] \
  [um [expr { $east_x + $partition_w + $halo }]] [um [expr { $band_y + $halo }]]
foreach inst $srams {
  set box [$inst getBBox]
  odb::dbBlockage_create $block \
    [expr { [$box xMin] - [um $side_halo] }] [expr { [$box yMin] - [um $side_halo] }] \
    [expr { [$box xMax] + [um $side_halo] }] [expr { [$box yMax] + [um $pin_halo] }]
}

# Place every port on the north edge, west to east in interface order
set pins {}
foreach name $::env(PIN_ORDER) {
  lappend pins {*}[bus_bits $name]
}
set signal_ports 0
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] ni {POWER GROUND} } { incr signal_ports }
}
if { [llength [lsort -unique $pins]] != $signal_ports || [llength $pins] != $signal_ports } {
  error "PIN_ORDER covers [llength $pins] pins of $signal_ports ports"
}
set pitch [snap_down [expr { ($core_x1 - $core_x0) / [llength $pins] }] 0.48]
set x [snap_up [expr { $centre - $pitch * ([llength $pins] - 1) / 2.0 }] 0.48]
foreach bterm $pins {
  place_pin -pin_name [$bterm getName] -layer $::env(PIN_LAYER) \
    -location [list $x $die_h] -pin_size {0.2 1.0} -force_to_die_boundary
  set x [expr { $x + $pitch }]
}
puts "[llength $pins] pins on the north edge at a pitch of $pitch um"

# IHP needs no well taps
save_stage floorplan
