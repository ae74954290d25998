# Subsystem top power grid

source $::env(FLOW_DIR)/scripts/setup.tcl
load_stage scan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Connect cell, SRAM and partition supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Cell rails, TopMetal1 straps and TopMetal2 straps, the TopMetal2 straps
# being the supply pins where the chip's grid feeds the subsystem
set step $::env(PDN_TOP_STRAP_SPACING)
set tm2_step $::env(PDN_TM2_STRAP_SPACING)
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width $::env(PDN_RAIL_WIDTH) -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $::env(PDN_TOP_STRAP_WIDTH) \
  -pitch [expr { 2 * $step }] -spacing [expr { $step - $::env(PDN_TOP_STRAP_WIDTH) }] -offset 10
add_pdn_stripe -grid core -layer TopMetal2 -width $::env(PDN_TM2_STRAP_WIDTH) \
  -pitch [expr { 2 * $tm2_step }] -spacing [expr { $tm2_step - $::env(PDN_TM2_STRAP_WIDTH) }] \
  -offset 10 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Cross the SRAMs' Metal4 supply pins with Metal5 straps
set sram_pitch $::env(PDN_SRAM_STRAP_PITCH)
set sram_width $::env(PDN_SRAM_STRAP_WIDTH)
define_pdn_grid -name sram -macro -cells $::env(SRAM_MASTERS) -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width $sram_width -pitch $sram_pitch \
  -spacing [expr { $sram_pitch / 2.0 - $sram_width }] -offset 2
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# Join the partitions' TopMetal1 supply pins from the TopMetal2 straps
define_pdn_grid -name partition -macro -cells $::env(PARTITION_MASTER) -voltage_domains CORE
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}

pdngen

save_stage pdn
