# Clock tree figures, one corner and mode

source $::env(FLOW_DIR)/scripts/setup.tcl

# Bounds, each overridable from the environment. The SRAM lead is the
# design's minimum for the SRAM input hold. The skew and insertion bounds keep
# the registers within the port budgets' allowance and the top's tree within
# reach. The slew bounds keep the typical corner near sign-off's 150 ps.
set corner $::env(CLOCK_CORNER)
set mode $::env(CLOCK_MODE)
array set bound {
  slow,skew 0.40   fast,skew 0.25
  slow,insertion 3.0   fast,insertion 1.5
  slow,lead 1.0   fast,lead 0.45
  slow,slew 0.22   fast,slew 0.15
}
foreach quantity {skew insertion lead slew} {
  set name CLOCK_[string toupper $quantity]_[string toupper $corner]_NS
  if { [info exists ::env($name)] && $::env($name) ne "" } {
    set bound($corner,$quantity) $::env($name)
  }
}

# Load the database at this corner alone, with the mode's constraints
set ::env(CORNERS) $corner
read_corner_libraries
read_db $::env(CLOCK_DB)
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
source $::platform_dir/setRC.tcl

# Take parasitics from the routing where there is one
set block [ord::get_db_block]
set clock_net [$block findNet clk]
if { $clock_net eq "NULL" } {
  error "no clk net"
}
if { [$clock_net getWire] ne "NULL" } {
  # The timer takes the extraction in full only through a SPEF
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  set spef $::build/clock_${corner}_$mode.spef
  write_spef $spef
  read_spef $spef
  file delete $spef
  set parasitics "extracted"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

# Walk the tree from the port through buffers, inverters and clock gates
set tree_pins {}
set register_pins {}
set sram_pins {}
set nets [list $clock_net]
set seen {}
while { $nets ne {} } {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  if { [dict exists $seen [$net getName]] } { continue }
  dict set seen [$net getName] 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin_name [$inst getName]/[[$iterm getMTerm] getName]
    lappend tree_pins $pin_name
    if { [[$iterm getMTerm] getIoType] ne "INPUT" } { continue }
    if { [$master isBlock] } {
      lappend sram_pins $pin_name
    } elseif { [regexp {^sg13g2_s?df} [$master getName]] } {
      lappend register_pins $pin_name
    } else {
      foreach output [$inst getITerms] {
        if { [[$output getMTerm] getIoType] eq "OUTPUT" && [$output getNet] ne "NULL" } {
          lappend tree_pins [$inst getName]/[[$output getMTerm] getName]
          lappend nets [$output getNet]
        }
      }
    }
  }
}
if { [llength $register_pins] == 0 || [llength $sram_pins] == 0 } {
  error "found [llength $register_pins] register and [llength $sram_pins] SRAM clock pins"
}

# Late arrivals at this corner, with the constraints' derates
proc arrival { pin_name } {
  set value [get_property [get_pins $pin_name] arrival_max_rise]
  if { ![string is double -strict $value] } {
    error "no clock arrival at $pin_name"
  }
  return $value
}
set arrivals {}
foreach pin $register_pins {
  lappend arrivals [arrival $pin]
}
set arrivals [lsort -real $arrivals]
set earliest [lindex $arrivals 0]
set latest [lindex $arrivals end]
set mean [expr { [tcl::mathop::+ {*}$arrivals] / [llength $arrivals] }]
set skew [expr { $latest - $earliest }]
set sram_latest 0.0
foreach pin $sram_pins {
  set sram_latest [expr { max($sram_latest, [arrival $pin]) }]
}
set lead [expr { $mean - $sram_latest }]

# Slew at every pin of the tree
set slews {}
foreach pin [lsort -unique $tree_pins] {
  set slew [get_property [get_pins $pin] slew_max]
  if { ![string is double -strict $slew] } {
    error "no slew at $pin"
  }
  lappend slews [list $slew $pin]
}
set slews [lsort -real -decreasing -index 0 $slews]
lassign [lindex $slews 0] worst_slew worst_pin

# Write the report and judge each figure
set report [open $::env(CLOCK_REPORT) w]
proc line { text } {
  puts $::report $text
  puts $text
}
set misses 0
proc judge { name value limit sense } {
  set pass [expr { $sense eq "max" ? $value <= $limit : $value >= $limit }]
  set verdict [expr { $pass ? "ok" : "MISS" }]
  line [format "clock %-5s %-5s %-28s %7.3f ns  %s %.3f  %s" $::corner $::mode $name $value \
    [expr { $sense eq "max" ? "at most" : "at least" }] $limit $verdict]
  if { !$pass } { incr ::misses }
}
line "clock $corner $mode: [llength $register_pins] register and [llength $sram_pins] SRAM clock pins,\
  [llength [lsort -unique $tree_pins]] tree pins, $parasitics parasitics, [file tail $::env(CLOCK_DB)]"
line [format "clock %-5s %-5s registers' arrival             %7.3f to %.3f ns, mean %.3f" \
  $corner $mode $earliest $latest $mean]
line [format "clock %-5s %-5s latest SRAM clock pin           %7.3f ns" $corner $mode $sram_latest]
foreach entry [lrange $slews 0 4] {
  line [format "clock %-5s %-5s slew %.3f ns at %s" $corner $mode {*}$entry]
}
judge "skew at the registers" $skew $bound($corner,skew) max
judge "insertion delay (mean)" $mean $bound($corner,insertion) max
judge "SRAM lead over the mean" $lead $bound($corner,lead) min
judge "clock-tree pin slew" $worst_slew $bound($corner,slew) max
close $report
if { $misses } {
  puts "clock check $corner $mode: $misses misses"
  exit 1
}
puts "clock check $corner $mode: passed"
