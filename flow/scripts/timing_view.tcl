# Timing view of the placed level, one corner

source $::env(FLOW_DIR)/scripts/setup.tcl

# Load one corner only, so that each view keeps its own clock-to-output
set corner $::env(VIEW_CORNER)
set ::env(CORNERS) $corner
read_corner_libraries
read_db $::build/placed.odb

# Drop set_driving_cell, which write_timing_model would count into every arc
set in [open $::env(SDC_FILE)]
set constraints [read $in]
close $in
set out [open $::build/view_$corner.sdc w]
foreach line [split $constraints \n] {
  if { ![string match "set_driving_cell *" [string trim $line]] } {
    puts $out $line
  }
}
close $out
read_sdc $::build/view_$corner.sdc
source $::platform_dir/setRC.tcl
estimate_parasitics -placement

# Write the model without source latency
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name $::env(DESIGN_NAME)_$corner $::build/$::env(DESIGN_NAME)_$corner.lib
puts "\[stage\] timing view $::build/$::env(DESIGN_NAME)_$corner.lib"
