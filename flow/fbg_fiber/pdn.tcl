# Fiber partition power grid

source $::env(FLOW_DIR)/scripts/setup.tcl
load_stage scan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Connect cell and SRAM supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Find the vertical centre line and the core's west edge
set die [$block getDieArea]
set core [$block getCoreArea]
set centre [expr { ([$die xMin] + [$die xMax]) / 2.0 / $dbu }]
set core_x0 [expr { [$core xMin] / double($dbu) }]

# Cell rails, and TopMetal1 straps that become the partition's supply pins.
# VDD straps sit on the centre line and every second step out from it, VSS
# straps in between, so that the pins are the same in an MY copy. The
# offsets give the straps' centres.
set width $::env(PDN_TOP_STRAP_WIDTH)
set step $::env(PDN_TOP_STRAP_SPACING)
set vdd_offset [expr { fmod($centre - $core_x0, 2 * $step) }]
set vss_offset [expr { fmod($vdd_offset + $step, 2 * $step) }]
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer Metal1 -width $::env(PDN_RAIL_WIDTH) -followpins
add_pdn_stripe -grid core -layer TopMetal1 -nets VDD -width $width \
  -pitch [expr { 2 * $step }] -offset $vdd_offset -extend_to_boundary
add_pdn_stripe -grid core -layer TopMetal1 -nets VSS -width $width \
  -pitch [expr { 2 * $step }] -offset $vss_offset -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Cross the SRAMs' Metal4 supply pins with Metal5 straps
set sram_pitch $::env(PDN_SRAM_STRAP_PITCH)
set sram_width $::env(PDN_SRAM_STRAP_WIDTH)
define_pdn_grid -name sram -macro -cells $::env(SRAM_MASTER) -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width $sram_width -pitch $sram_pitch \
  -spacing [expr { $sram_pitch / 2.0 - $sram_width }] -offset 2
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# Make the full-height TopMetal1 straps the supply pins, and stop unless they
# mirror about the centre line
set core_height [expr { [$core dy] / double($dbu) }]
set layer [[ord::get_db_tech] findLayer TopMetal1]
set pins {}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set bterm [$block findBTerm $net_name]
  if { $bterm eq "NULL" } {
    set bterm [odb::dbBTerm_create $net $net_name]
  }
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  $bterm setSigType [$net getSigType]
  $bterm setIoType INOUT
  set bpin [odb::dbBPin_create $bterm]
  $bpin setPlacementStatus FIRM
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] || [$box getTechLayer] ne $layer } { continue }
      if { [$box getDY] / double($dbu) < 0.95 * $core_height } { continue }
      odb::dbBox_create $bpin $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      lappend pins [list $net_name [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }]]
    }
  }
}
foreach pin $pins {
  lassign $pin net_name x
  set found 0
  foreach other $pins {
    if { [lindex $other 0] eq $net_name && abs([lindex $other 1] + $x - 2 * $centre) < 0.01 } {
      set found 1
    }
  }
  if { !$found } {
    error "$net_name pin at $x um has no mirror about $centre um"
  }
}
puts "[llength $pins] TopMetal1 supply pins, symmetric about x = $centre um"

save_stage pdn
