# Scan chains by location

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set scan_inputs [bus_bits scan_in]
set scan_outputs [bus_bits scan_out]
set chain_clocks $::env(SCAN_CHAIN_CLOCKS)
set column_width [expr { $::env(SCAN_COLUMN_WIDTH) * $dbu }]

# Sort the scan flops by the clock that reaches them. The timing-driven
# placer may have sized some up, so any drive strength counts.
set scan_family [regsub {_\d+$} $::env(SCAN_FLOP) ""]
set by_clock {}
foreach inst [$block getInsts] {
  if { [regsub {_\d+$} [[$inst getMaster] getName] ""] ne $scan_family } { continue }
  set clocks [get_property [get_pins [$inst getName]/CLK] clocks]
  if { [llength $clocks] != 1 } {
    error "scan flop [$inst getName] has [llength $clocks] clocks"
  }
  dict lappend by_clock [get_name $clocks] $inst
}

# Stitch each clock's flops into its chains, from scan_in to scan_out
foreach clock [lsort -unique $chain_clocks] {
  set chains [lsearch -all -exact $chain_clocks $clock]
  set flops {}
  if { [dict exists $by_clock $clock] } {
    foreach inst [dict get $by_clock $clock] {
      # Order in columns, up one and down the next
      lassign [$inst getLocation] x y
      set column [expr { $x / $column_width }]
      lappend flops [list $column [expr { $column % 2 ? -$y : $y }] $inst]
    }
  }
  set flops [lsort -integer -index 0 [lsort -integer -index 1 $flops]]
  set length [expr { int(ceil([llength $flops] / double([llength $chains]))) }]
  foreach chain $chains part [lsearch -all $chains *] {
    set members [lrange $flops [expr { $part * $length }] [expr { ($part + 1) * $length - 1 }]]
    if { $members eq {} } {
      error "chain $chain on $clock has no flops"
    }

    # End no chain on a reset synchronizer's first stage
    set last [lindex $members end 2]
    if { [string match $::env(SCAN_AVOID_LAST) [$last getName]] } {
      set members [linsert [lrange $members 0 end-1] end-1 [lindex $members end]]
    }

    set previous [[lindex $scan_inputs $chain] getNet]
    foreach member $members {
      set flop [lindex $member 2]
      [$flop findITerm SCD] connect $previous
      set output [$flop findITerm Q]
      set previous [$output getNet]
      if { $previous eq "NULL" } {
        set previous [odb::dbNet_create $block "scan_chain${chain}_[$flop getId]"]
        $output connect $previous
      }
    }

    # Move the scan_out pin from its tie cell to the last flop
    set port [lindex $scan_outputs $chain]
    set tied [$port getNet]
    $port disconnect
    $port connect $previous
    if { [llength [$tied getBTerms]] == 0 && [llength [$tied getITerms]] == 1 } {
      set tie [[lindex [$tied getITerms] 0] getInst]
      if { [string match sg13g2_tie* [[$tie getMaster] getName]] } {
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $tied
      }
    }
    puts "scan chain $chain on $clock: [llength $members] flops from [[lindex $scan_inputs $chain] getName] to [$port getName]"
  }
}
