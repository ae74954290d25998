# BIST timing of a routed level, one corner

# Read the settings
foreach name {BIST_LEVEL BIST_CORNER BIST_DB BIST_SPEF BIST_SDC BIST_WORK} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    puts "MISS: $name is not set"
    exit 1
  }
}
set level $::env(BIST_LEVEL)
set corner $::env(BIST_CORNER)
set work $::env(BIST_WORK)
set extra_libs {}
if { [info exists ::env(BIST_LIBS)] } {
  set extra_libs $::env(BIST_LIBS)
}
file mkdir $work
puts "BIST timing of $level at the $corner corner"

# Check every input before the long steps
set platform_lib $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
switch $corner {
  slow {
    set cell_corner slow_1p08V_125C
    set sram_corner slow_1p08V_125C
  }
  fast {
    set cell_corner fast_1p32V_m40C
    set sram_corner fast_1p32V_m55C
  }
  default {
    puts "MISS: unknown corner $corner"
    exit 1
  }
}
switch $level {
  fbg_fiber { set srams {RM_IHPSG13_1P_2048x64_c2_bm_bist} }
  fbg_top { set srams {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist} }
  default {
    puts "MISS: unknown level $level"
    exit 1
  }
}
set missing {}
foreach file [list $::env(BIST_DB) $::env(BIST_SPEF) {*}$::env(BIST_SDC) {*}$extra_libs] {
  if { ![file readable $file] } {
    lappend missing $file
  }
}
if { $missing ne {} } {
  puts "MISS: missing inputs (parasitics are required): [join $missing {, }]"
  exit 1
}

# Correct the SRAM views' A_DOUT max_capacitance, 6.4e-14 in a 1 pF library
file mkdir $work/lib
set libs [list $platform_lib/sg13g2_stdcell_$cell_corner.lib]
foreach sram $srams {
  set in [open $platform_lib/${sram}_$sram_corner.lib]
  set text [read $in]
  close $in
  if { [regsub -all {max_capacitance\s*:\s*"6.4e-14"} $text {max_capacitance : 0.064} text] == 0 } {
    puts "MISS: $sram $sram_corner has no max_capacitance 6.4e-14 to correct"
    exit 1
  }
  set copy $work/lib/${sram}_$sram_corner.lib
  set out [open $copy w]
  puts -nonewline $out $text
  close $out
  lappend libs $copy
}
lappend libs {*}$extra_libs

# Load the level
foreach lib $libs {
  read_liberty $lib
}
if { [string match *.odb $::env(BIST_DB)] } {
  read_db $::env(BIST_DB)
} else {
  read_verilog $::env(BIST_DB)
  link_design $level
}
puts "read $::env(BIST_DB)"

# Read the parasitics and count the drivers with loads that they leave out.
# Drivers without a net or a load (unused Q_N pins, clock tree dummy loads) are
# listed too and need none.
read_spef $::env(BIST_SPEF)
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [split [sta::redirect_string_end] \n]
if { ![regexp {^Found (\d+) unannotated drivers} [lindex $annotation 0] -> listed] } {
  puts "MISS: unparsed parasitic annotation report: [lindex $annotation 0]"
  exit 1
}
set unannotated {}
set partial -1
foreach line [lrange $annotation 1 end] {
  set name [string trim $line]
  if { [regexp {^Found (\d+) partially unannotated drivers} $name -> partial] } {
    break
  }
  set pin [get_pins -quiet $name]
  if { $pin ne "" } {
    set net [$pin net]
  } else {
    set net [get_nets -quiet $name]
  }
  if { $net eq "" || $net eq "NULL" } {
    continue
  }
  if { [get_pins -quiet -of_objects $net -filter "direction == input"] ne ""
       || [get_ports -quiet -of_objects $net -filter "direction == output"] ne "" } {
    lappend unannotated $name
  }
}
if { $partial < 0 } {
  puts "MISS: the parasitic annotation report has no count of partially annotated drivers"
  exit 1
}
puts "parasitics: [llength $unannotated] drivers with loads unannotated ($listed unannotated in all),\
  $partial partially annotated"

# Constrain with propagated clocks
set ::clock_tree_built 1
set view ""
if { [info exists ::env(BIST_VIEW)] } {
  set view $::env(BIST_VIEW)
}
foreach sdc $::env(BIST_SDC) {
  if { $view eq "" } {
    read_sdc $sdc
    puts "read $sdc"
    continue
  }

  # Drop set_driving_cell from a view's constraints, which write_timing_model
  # would count into every arc
  set in [open $sdc]
  set lines [split [read $in] \n]
  close $in
  set copy $work/view_[file tail $sdc]
  set out [open $copy w]
  foreach line $lines {
    if { ![string match "set_driving_cell *" [string trim $line]] } {
      puts $out $line
    }
  }
  close $out
  read_sdc $copy
  puts "read $sdc without its driving cell"
}

# Write the level's timing view with the BIST checks, without source latency
if { $view ne "" } {
  set_clock_latency -source 0 [all_clocks]
  write_timing_model -library_name ${level}_bist_$corner $view
  puts "wrote the BIST timing view $view"
  exit 0
}

# Collect the SRAMs' checked BIST pins, the BIST pins of hard partitions and
# the handover pins
set sram_pins {}
set enable_pins {}
set partition_pins {}
foreach cell [get_cells -hierarchical *] {
  set master [get_property $cell ref_name]
  if { [lsearch -exact $srams $master] >= 0 } {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      set name [get_property $pin lib_pin_name]
      if { $name eq "A_BIST_EN" } {
        lappend enable_pins $pin
      } elseif { [string match A_BIST_* $name] && $name ne "A_BIST_CLK" } {
        lappend sram_pins $pin
      }
    }
  } elseif { $master eq "fbg_fiber" } {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      set name [get_property $pin lib_pin_name]
      if { [string match mbist_en* $name] } {
        lappend enable_pins $pin
      } elseif { [string match mbist_* $name] } {
        lappend partition_pins $pin
      }
    }
  }
}
set bist_inputs [get_ports -quiet mbist_* -filter "direction == input"]
set bist_outputs [get_ports -quiet mbist_* -filter "direction == output"]
puts "BIST sinks: [llength $sram_pins] SRAM pins, [llength $partition_pins] partition pins,\
  [llength $enable_pins] handover pins; ports: [llength $bist_inputs] in, [llength $bist_outputs] out"
if { [llength $bist_inputs] == 0 || [llength $bist_outputs] == 0 || [llength $sram_pins] == 0 } {
  puts "MISS: the level has no mbist_ ports or no SRAM BIST pins"
  exit 1
}

# Find the worst path to every endpoint that starts or ends on the BIST side
foreach side {max min} {
  set worst($side) {}
  set start($side) {}
  set sinks [concat $sram_pins $partition_pins]
  foreach selection [list [list -from $bist_inputs] [list -to $sinks] [list -to $bist_outputs]] {
    foreach path [find_timing_paths {*}$selection -path_delay $side -group_path_count 1000000 \
                    -endpoint_path_count 1 -unique_paths_to_endpoint] {
      set endpoint [get_full_name [get_property $path endpoint]]
      set slack [get_property $path slack]
      if { ![dict exists $worst($side) $endpoint] || $slack < [dict get $worst($side) $endpoint] } {
        dict set worst($side) $endpoint $slack
      }
      dict set start($side) [get_full_name [get_property $path startpoint]] 1
    }
  }
}
set endpoints [lsort -unique [concat [dict keys $worst(max)] [dict keys $worst(min)]]]
puts "BIST endpoints: [llength $endpoints]"
if { [llength $endpoints] == 0 } {
  puts "MISS: no BIST path found"
  exit 1
}

# Require a setup and a hold path to every SRAM and partition BIST pin and
# every BIST output
set misses {}
foreach {label pins} [list "SRAM BIST pins" $sram_pins "partition BIST pins" $partition_pins \
                        "mbist_ outputs" $bist_outputs] {
  foreach side {max min} {
    set untimed {}
    foreach pin $pins {
      if { ![dict exists $worst($side) [get_full_name $pin]] } {
        lappend untimed [get_full_name $pin]
      }
    }
    if { [llength $untimed] == [llength $pins] && $pins ne {} } {
      lappend misses "no BIST path found to any of the [llength $pins] $label ($side),\
        which a case analysis, a missing budget or a view without checks would cause"
    } elseif { $untimed ne {} } {
      lappend misses "[llength $untimed] of [llength $pins] $label have no $side path, first [lindex $untimed 0]"
    }
  }
}

# Require a setup and a hold path from every BIST input except the handover
set idle {}
set silent {}
foreach port $bist_inputs {
  set name [get_full_name $port]
  if { [dict exists $start(max) $name] && [dict exists $start(min) $name] } {
    continue
  }
  if { [string match mbist_en* $name] } {
    lappend idle $name
  } else {
    lappend silent $name
  }
}
if { $silent ne {} } {
  lappend misses "[llength $silent] mbist_ inputs start no timed path, first [lindex $silent 0]"
}
if { $idle ne {} } {
  puts "not timed: [llength $idle] mbist_en ports, whose sinks ([llength $enable_pins] handover pins) have no check in their views"
}

# Report the worst slack and the misses on each side, in all and by kind of endpoint
set kinds {}
foreach pin $sram_pins {
  dict set kinds [get_full_name $pin] "SRAM BIST pins"
}
foreach pin $partition_pins {
  dict set kinds [get_full_name $pin] "partition BIST pins"
}
foreach port $bist_outputs {
  dict set kinds [get_full_name $port] "mbist_ outputs"
}
foreach side {max min} check {setup hold} {
  set by_kind {}
  dict for {endpoint slack} $worst($side) {
    set kind "registers after mbist_ inputs"
    if { [dict exists $kinds $endpoint] } {
      set kind [dict get $kinds $endpoint]
    }
    dict lappend by_kind $kind [list $slack $endpoint]
    dict lappend by_kind all [list $slack $endpoint]
  }
  foreach kind [concat all [lsort [dict keys [dict remove $by_kind all]]]] {
    set ranked [lsort -real -index 0 [dict get $by_kind $kind]]
    set failing 0
    foreach entry $ranked {
      if { [lindex $entry 0] < 0.0 } {
        incr failing
      }
    }
    lassign [lindex $ranked 0] worst_slack worst_endpoint
    puts [format "%-6s %-30s worst %8.3f ns at %s, %d of %d below 0" $check $kind $worst_slack $worst_endpoint \
            $failing [llength $ranked]]
    if { $kind eq "all" && $failing > 0 } {
      lappend misses [format "%d BIST endpoints miss %s, worst %.3f ns at %s" $failing $check $worst_slack $worst_endpoint]
    }
  }
}

# Report the worst path of each side
set report $work/paths.rpt
set objects [concat $bist_inputs $sram_pins $partition_pins $bist_outputs]
report_checks -path_delay max -through $objects -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $report
report_checks -path_delay min -through $objects -format full_clock_expanded -fields {slew cap fanout} -digits 3 >> $report
puts "worst paths in $report"

# Check the constraints for unconstrained endpoints, unclocked registers and
# loops. The spare registers' clock pins are tied low and need no clock.
sta::redirect_string_begin
check_setup -verbose
set setup_report [split [string trim [sta::redirect_string_end]] \n]
set section ""
set findings {}
set tied {}
foreach line $setup_report {
  if { [regexp {^(?:Warning|Error): (.*?)\.?$} $line -> section] } {
    dict set findings $section {}
    dict set tied $section 0
    continue
  }
  set name [string trim $line]
  if { $name eq "" } {
    continue
  }
  if { $section eq "" } {
    lappend misses "unparsed check_setup line: $line"
    continue
  }
  set pin [get_pins -quiet $name]
  if { [string match "*unclocked register*" $section] && $pin ne "" && [$pin net] ne "NULL" } {
    set constant 0
    foreach driver [get_pins -quiet -of_objects [$pin net] -filter "direction == output"] {
      if { [string match sg13g2_tie* [get_property [get_cells -of_objects $driver] ref_name]] } {
        set constant 1
      }
    }
    if { $constant } {
      dict incr tied $section
      continue
    }
  }
  dict lappend findings $section $name
}
dict for {section names} $findings {
  if { $names eq {} && [dict get $tied $section] > 0 } {
    puts "check_setup: [string tolower $section 0], all tied to a constant"
    continue
  }
  puts "check_setup: $section"
  foreach name [lrange $names 0 9] {
    puts "  $name"
  }
  lappend misses "check_setup: $section (first [lindex $names 0])"
}
if { [dict size $findings] == 0 } {
  puts "check_setup: no unconstrained endpoint, unclocked register or loop"
}

# Require parasitics on every driver with a load
if { $unannotated ne {} || $partial > 0 } {
  lappend misses "[llength $unannotated] drivers with loads have no parasitics and $partial only partial ones,\
    first [lindex $unannotated 0]"
}

foreach miss $misses {
  puts "MISS: $miss"
}
if { $misses ne {} } {
  puts "FAIL: BIST timing of $level at the $corner corner, [llength $misses] misses"
  exit 1
}
puts "PASS: BIST timing of $level at the $corner corner"
