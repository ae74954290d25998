# Global placement

source $::env(FLOW_DIR)/scripts/setup.tcl
load_stage pdn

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
