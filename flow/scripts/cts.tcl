# Clock tree and post-tree repair

source $::env(FLOW_DIR)/scripts/setup.tcl
source $::env(FLOW_DIR)/scripts/clock_tree.tcl
load_stage placed

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_net [$block findNet clk]

# Buffer the held ports, tie cells and repair ahead of the tree
buffer_held_ports
repair_before_tree

# Take the SRAM clock pins off the net, so that the tree builder balances
# the registers alone. The SRAMs get their own shorter branch below.
set srams {}
set sram_pins {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne $::env(SRAM_MASTER) } { continue }
  lappend srams $inst
  foreach pin $::env(SRAM_CLOCK_PINS) {
    set iterm [$inst findITerm $pin]
    if { [$iterm getNet] ne $clock_net } {
      error "[$inst getName]/$pin is not on clk"
    }
    $iterm disconnect
    lappend sram_pins $iterm
  }
}
puts "[llength $sram_pins] SRAM clock pins taken off clk"

# Build the register tree within the kit's fanout limit
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUF) -buf_list $::env(CTS_BUF_LIST) \
  -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE) -apply_ndr none -repair_clock_nets

# Find the SRAMs' clock pins, by column, and the port
set port [lindex [$clock_net getBTerms] 0]
set port_box [[lindex [$port getBPins] 0] getBBox]
set port_x [expr { [$port_box xMax] / double($dbu) + 5 }]
set port_y [expr { ([$port_box yMin] + [$port_box yMax]) / 2.0 / $dbu }]
set columns {}
foreach iterm $sram_pins {
  lassign [pin_centre $iterm] x y
  dict lappend columns [expr { round($x / 100.0) }] $iterm
}

# Branch the SRAMs off at the port: a root buffer, one buffer in the middle of
# the channel for each column, and one beside each SRAM's clock pins. Long
# trunk legs get a repeater, so that no leg is over about 450 um.
set sram_root [clock_buffer sram_clk_root $::env(SRAM_CLOCK_BUF) $port_x $port_y $clock_net]
set trunk $sram_root
set trunk_x $port_x
set leaf 0
foreach column [lsort -integer [dict keys $columns]] {
  set iterms [dict get $columns $column]
  lassign [pin_centre [lindex $iterms 0]] column_x
  while { $column_x - $trunk_x > 450 } {
    set trunk_x [expr { $trunk_x + 420 }]
    set trunk [clock_buffer sram_clk_repeat_[expr { round($trunk_x) }] $::env(SRAM_CLOCK_BUF) $trunk_x $port_y $trunk]
  }
  set column_net [clock_buffer sram_clk_column_$column $::env(SRAM_CLOCK_BUF) $column_x $port_y $trunk]
  foreach inst $srams {
    set mine {}
    foreach iterm $iterms {
      if { [$iterm getInst] eq $inst } { lappend mine $iterm }
    }
    if { $mine eq {} } { continue }
    lassign [pin_centre [lindex $mine 0]] x y
    # Stand just inside the channel, clear of the keep-out
    set y [expr { $y > $port_y ? $y - [lindex $::env(SRAM_HALO) 0] - 4 : $y + [lindex $::env(SRAM_HALO) 0] + 1 }]
    set leaf_net [clock_buffer sram_clk_leaf_$leaf $::env(SRAM_CLOCK_BUF) $x $y $column_net]
    foreach iterm $mine {
      $iterm connect $leaf_net
    }
    incr leaf
  }
}
global_connect

# Find the SRAM clock pins and the registers' clock pins
set sram_clock_pins {}
foreach iterm $sram_pins {
  lappend sram_clock_pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}
set register_pins {}
foreach inst [$block getInsts] {
  if { ![regexp {^sg13g2_s?df} [[$inst getMaster] getName]] } { continue }
  set pin [get_pins [$inst getName]/CLK]
  if { [llength [get_property $pin clocks]] > 0 } {
    lappend register_pins $pin
  }
}
if { [llength $register_pins] == 0 } {
  error "no register clock pins found"
}

# Measure the lead of the SRAM clock over the registers' mean arrival. With
# both corners loaded, the late arrival is the slow corner's and the early one
# the fast corner's.
proc sram_lead {} {
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set lead {}
  foreach {corner side} {slow max fast min} {
    set sum 0.0
    foreach pin $::register_pins {
      set sum [expr { $sum + [get_property $pin arrival_${side}_rise] }]
    }
    set mean [expr { $sum / [llength $::register_pins] }]
    set latest 0.0
    foreach pin $::sram_clock_pins {
      set latest [expr { max($latest, [get_property $pin arrival_${side}_rise]) }]
    }
    dict set lead $corner [expr { $mean - $latest }]
    puts [format "%s corner: registers' mean arrival %.3f ns, latest SRAM pin %.3f ns, lead %.3f ns" \
      $corner $mean $latest [expr { $mean - $latest }]]
  }
  return $lead
}

# Delay the register tree at its root until the lead holds at both corners.
# The delay buffers are spread evenly from the port to the tree's root, where
# they also repeat the long wire between the two.
set root_loads {}
foreach iterm [$clock_net getITerms] {
  if { [[$iterm getInst] getName] ne "sram_clk_root" } {
    lappend root_loads $iterm
  }
}
set root_x 0.0
set root_y 0.0
foreach iterm $root_loads {
  lassign [pin_centre $iterm] x y
  set root_x [expr { $root_x + $x / [llength $root_loads] }]
  set root_y [expr { $root_y + $y / [llength $root_loads] }]
}
lassign $::env(SRAM_CLOCK_LEAD) slow_lead fast_lead
set margin $::env(SRAM_CLOCK_LEAD_MARGIN)
set lead [sram_lead]
set chain {}
while { [dict get $lead slow] < $slow_lead + $margin || [dict get $lead fast] < $fast_lead + $margin } {
  if { [llength $chain] >= $::env(SRAM_CLOCK_LEAD_MAX_BUFFERS) } {
    puts "lead still short after [llength $chain] delay buffers; hold repair makes up the rest"
    break
  }

  # Insert the next buffer at the port end of the chain
  set net [[lindex $root_loads 0] getNet]
  foreach iterm $root_loads {
    $iterm disconnect
  }
  set name clk_delay_[llength $chain]
  set delayed [clock_buffer $name $::env(SRAM_CLOCK_DELAY_BUF) $port_x $port_y $net]
  foreach iterm $root_loads {
    $iterm connect $delayed
  }
  set buffer [$block findInst $name]
  lappend chain $buffer
  set root_loads [list [$buffer findITerm A]]

  # Space the chain evenly, its first buffer nearest the tree's root
  set count [llength $chain]
  foreach buffer $chain step [lsearch -all $chain *] {
    set fraction [expr { double($count - $step) / ($count + 1) }]
    $buffer setLocation [expr { round(($port_x + ($root_x - $port_x) * $fraction) * $dbu) }] \
      [expr { round(($port_y + ($root_y - $port_y) * $fraction) * $dbu) }]
  }
  set lead [sram_lead]
}
set added [llength $chain]
puts "$added delay buffers at the register tree's root"

# Legalize the tree, read the constraints again and repair
repair_after_tree

# Report the clock and the worst paths at both corners
set lead [sram_lead]
report_after_tree
save_stage cts
