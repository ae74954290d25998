# Clock tree figures, one corner and mode

source $::env(FLOW_DIR)/scripts/setup.tcl

# Bounds, each overridable from the environment. The SRAM lead is the
# partition's minimum for the SRAM input hold. The skew and insertion bounds
# keep the registers within the port budgets' allowance and the top's tree
# within reach. The typical corner's slew bound is sign-off's 150 ps; its
# other bounds are the slow corner's, and the SRAM lead's the fast corner's
# (that lead serves the SRAM input hold, which is judged at the fast corner).
# At the top, the registers must trail each partition's clock pin by the
# partition's insertion delay, and those of axi_clk match those of clk.
set corner $::env(CLOCK_CORNER)
set mode $::env(CLOCK_MODE)
set top [expr { $::env(LEVEL) eq "fbg_top" }]
if { $top } {
  array set bound {
    slow,skew 0.60   fast,skew 0.35
    slow,insertion 7.0   fast,insertion 3.5
    slow,align 0.30   fast,align 0.30
    slow,slew 0.22   fast,slew 0.15
  }
} else {
  array set bound {
    slow,skew 0.40   fast,skew 0.25
    slow,insertion 3.0   fast,insertion 1.5
    slow,lead 1.0   fast,lead 0.45
    slow,slew 0.22   fast,slew 0.15
  }
}
# The typical corner, as the comment above gives it
foreach quantity {skew insertion align} {
  if { [info exists bound(slow,$quantity)] } { set bound(typ,$quantity) $bound(slow,$quantity) }
}
if { [info exists bound(fast,lead)] } { set bound(typ,lead) $bound(fast,lead) }
set bound(typ,slew) 0.15
foreach quantity {skew insertion lead align slew} {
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
  extract_corners $::build/clock_$mode
  file delete $::build/clock_${mode}_$corner.spef
  set parasitics "extracted"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

# Walk each tree from its port through buffers, inverters and clock gates
set tree_pins {}
set register_pins {}
set sram_pins {}
set partition_pins {}
proc walk_tree { clock_net clock } {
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
      lappend ::tree_pins $pin_name
      if { [[$iterm getMTerm] getIoType] ne "INPUT" } { continue }
      if { [$master getName] eq "fbg_fiber" } {
        lappend ::partition_pins $pin_name
      } elseif { [$master isBlock] } {
        lappend ::sram_pins $pin_name
      } elseif { [regexp {^sg13g2_s?df} [$master getName]] } {
        dict lappend ::register_pins $clock $pin_name
      } else {
        foreach output [$inst getITerms] {
          if { [[$output getMTerm] getIoType] eq "OUTPUT" && [$output getNet] ne "NULL" } {
            lappend ::tree_pins [$inst getName]/[[$output getMTerm] getName]
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
}
set clocks [expr { $top ? {clk axi_clk} : {clk} }]
foreach clock $clocks {
  walk_tree [$block findNet $clock] $clock
  if { ![dict exists $register_pins $clock] } {
    error "no register clock pins on $clock"
  }
}
if { [llength $sram_pins] == 0 || ($top && [llength $partition_pins] != 4) } {
  error "found [llength $sram_pins] SRAM and [llength $partition_pins] partition clock pins"
}

# Late arrivals at this corner, with the constraints' derates
proc arrival { pin_name } {
  set value [get_property [get_pins $pin_name] arrival_max_rise]
  if { ![string is double -strict $value] } {
    error "no clock arrival at $pin_name"
  }
  return $value
}
proc mean { values } {
  return [expr { [tcl::mathop::+ {*}$values] / [llength $values] }]
}
set figures {}
foreach clock $clocks {
  set arrivals {}
  foreach pin [dict get $register_pins $clock] {
    lappend arrivals [arrival $pin]
  }
  set arrivals [lsort -real $arrivals]
  dict set figures $clock [list [lindex $arrivals 0] [lindex $arrivals end] [mean $arrivals]]
}
lassign [dict get $figures clk] earliest latest clk_mean
set sram_latest 0.0
foreach pin $sram_pins {
  set sram_latest [expr { max($sram_latest, [arrival $pin]) }]
}
set lead [expr { $clk_mean - $sram_latest }]

# The partition's own insertion delay, from its views
if { $top } {
  set in [open $::env(FIBER_VIEWS)/fbg_fiber_${corner}_latency.txt]
  lassign [read $in] late early
  close $in
  set partition_latency [expr { $corner eq "fast" ? $early : $late }]
}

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
set registers 0
foreach clock $clocks {
  incr registers [llength [dict get $register_pins $clock]]
}
line "clock $corner $mode: $registers register, [llength $sram_pins] SRAM and [llength $partition_pins] partition\
  clock pins, [llength [lsort -unique $tree_pins]] tree pins, $parasitics parasitics, [file tail $::env(CLOCK_DB)]"
foreach clock $clocks {
  lassign [dict get $figures $clock] first last average
  line [format "clock %-5s %-5s %-7s registers' arrival    %7.3f to %.3f ns, mean %.3f" \
    $corner $mode $clock $first $last $average]
}
line [format "clock %-5s %-5s latest SRAM clock pin           %7.3f ns" $corner $mode $sram_latest]
foreach entry [lrange $slews 0 4] {
  line [format "clock %-5s %-5s slew %.3f ns at %s" $corner $mode {*}$entry]
}
foreach clock $clocks {
  lassign [dict get $figures $clock] first last average
  judge "$clock skew at the registers" [expr { $last - $first }] $bound($corner,skew) max
  judge "$clock insertion delay (mean)" $average $bound($corner,insertion) max
}
if { $top } {
  line [format "clock %-5s %-5s partition insertion delay      %7.3f ns" $corner $mode $partition_latency]
  foreach pin $partition_pins {
    set trail [expr { $clk_mean - [arrival $pin] }]
    line [format "clock %-5s %-5s %s at %.3f ns, registers trail by %.3f ns" $corner $mode $pin [arrival $pin] $trail]
    judge "$pin alignment error" [expr { abs($trail - $partition_latency) }] $bound($corner,align) max
  }
  judge "axi_clk against clk (mean)" [expr { abs([lindex [dict get $figures axi_clk] 2] - $clk_mean) }] \
    $bound($corner,align) max
  line [format "clock %-5s %-5s SRAM lead over the mean         %7.3f ns (no lead planned at the top)" $corner $mode $lead]
} else {
  judge "SRAM lead over the mean" $lead $bound($corner,lead) min
}
judge "clock-tree pin slew" $worst_slew $bound($corner,slew) max
close $report
if { $misses } {
  puts "clock check $corner $mode: $misses misses"
  exit 1
}
puts "clock check $corner $mode: passed"
