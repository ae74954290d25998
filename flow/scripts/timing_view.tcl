# Timing view of the level, one corner

source $::env(FLOW_DIR)/scripts/setup.tcl

# Load one corner only, so that each view keeps its own clock-to-output
set corner $::env(VIEW_CORNER)
set ::env(CORNERS) $corner
read_corner_libraries
read_db $::build/$::env(VIEW_STAGE).odb
set routed [expr { $::env(VIEW_STAGE) eq "final" }]
# The slow and fast views take the extraction at their corner's RC, the
# typical view the nominal one
if { $routed } {
  if { $corner eq "typ" } {
    read_spef $::build/final.spef
  } else {
    read_spef $::build/final_$corner.spef
  }
}

# Drop set_driving_cell, which write_timing_model would count into every arc
set in [open $::env(SDC_FILE)]
set constraints [read $in]
close $in
set view_sdc $::env(VIEW_DIR)/view_$corner.sdc
set out [open $view_sdc w]
foreach line [split $constraints \n] {
  if { ![string match "set_driving_cell *" [string trim $line]] } {
    puts $out $line
  }
}
close $out
set ::clock_tree_built $routed
read_sdc $view_sdc
if { !$routed } {
  source $::platform_dir/setRC.tcl
  estimate_parasitics -placement
}

# Record the registers' mean clock arrival, which the top's tree must lead
# the partition's clock pin by
set view $::env(VIEW_DIR)/$::env(DESIGN_NAME)_$corner
set late 0.0
set early 0.0
set count 0
foreach pin [get_pins -hierarchical */CLK] {
  if { [llength [get_property $pin clocks]] == 0 } { continue }
  if { ![string match sg13g2_*df* [get_property [get_cells -of_objects $pin] ref_name]] } { continue }
  set late [expr { $late + [get_property $pin arrival_max_rise] }]
  set early [expr { $early + [get_property $pin arrival_min_rise] }]
  incr count
}
if { $count == 0 } {
  error "no register clock pins"
}
set out [open ${view}_latency.txt w]
puts $out [format "%.4f %.4f" [expr { $late / $count }] [expr { $early / $count }]]
close $out
puts [format "mean clock arrival at %d registers: late %.3f ns, early %.3f ns" $count \
  [expr { $late / $count }] [expr { $early / $count }]]

# Write the model without source latency
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name $::env(DESIGN_NAME)_$corner $view.lib
puts "\[stage\] timing view $view.lib"
