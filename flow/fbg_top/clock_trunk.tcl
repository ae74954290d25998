# The top's clk trunk, planned from the floorplan
#
# The top's registers lie in a U: the band along the north edge and the two
# spines beside the partition columns. The tree builder's H-tree over the
# whole die puts its leaf buffers where its grid falls, often inside a
# partition, and legalizing moves them up to 1.4 mm from the registers they
# drive (top-16: 103 clock nets with a sink over 400 um from its driver).
#
# Instead, a trunk runs from the clk port along the band and down each
# spine, with a CLOCK_BRANCH_BUF repeater every CLOCK_TRUNK_DISTANCE um. The
# band is cut into CLOCK_BAND_TAPS stretches along x and each spine into
# CLOCK_SPINE_TAPS stretches along y. The registers, clock gates and SRAM
# clock pins of each stretch move to a tap buffer at their centre, fed from
# the trunk repeater nearest to it. The tree builder then builds only the
# local tree under each tap and the gated clocks' trees; a clock gate whose
# registers lie in more than one of the band and the spines gets a tap in
# each. Every clock net that drives no register pin is routed on
# CLOCK_ROUTING_LAYERS (grt.tcl), and the trees are sized here with that
# layer's resistance and capacitance.
#
# Sourced by cts.tcl after the partitions' clock pins are taken off clk;
# trunk_tree_nets returns the nets that the tree builder is to build on.

proc trunk_line { prefix input corners } {
  set step $::env(CLOCK_TRUNK_DISTANCE)
  set points {}
  set net $input
  set index 0
  foreach from [lrange $corners 0 end-1] to [lrange $corners 1 end] {
    lassign $from x0 y0
    lassign $to x1 y1
    set length [expr { abs($x1 - $x0) + abs($y1 - $y0) }]
    set count [expr { max(1, int(ceil($length / $step))) }]
    for { set i 1 } { $i <= $count } { incr i } {
      set fraction [expr { double($i) / $count }]
      set x [expr { $x0 + ($x1 - $x0) * $fraction }]
      set y [expr { $y0 + ($y1 - $y0) * $fraction }]
      incr index
      set net [clock_buffer ${prefix}_$index $::env(CLOCK_BRANCH_BUF) $x $y $net]
      lappend points [list $x $y $net]
    }
  }
  return $points
}

# Centre of sinks given as {iterm x y}
proc sinks_centre { members } {
  set cx 0.0
  set cy 0.0
  foreach member $members {
    set cx [expr { $cx + [lindex $member 1] / [llength $members] }]
    set cy [expr { $cy + [lindex $member 2] / [llength $members] }]
  }
  return [list $cx $cy]
}

# Move sinks given as {iterm x y} onto a net
proc move_sinks { members net } {
  foreach member $members {
    set iterm [lindex $member 0]
    $iterm disconnect
    $iterm connect $net
  }
}

# The band, or the spine on the partitions' west or east side
proc coarse_region { x y column_x0 column_x1 band_y0 } {
  if { $y > $band_y0 } { return band }
  if { $x < $column_x0 } { return west }
  if { $x > $column_x1 } { return east }
  error "clock sink at ($x, $y) lies between the partitions"
}

proc trunk_tree_nets {} {
  set block [ord::get_db_block]
  set clock_net [$block findNet clk]
  set core [$block getCoreArea]
  set core_x0 [expr { [$core xMin] / double($::dbu) }]
  set core_x1 [expr { [$core xMax] / double($::dbu) }]
  set core_y1 [expr { [$core yMax] / double($::dbu) }]

  # The partition columns and the band's lower edge
  set column_x0 1e9
  set column_x1 0
  set band_y0 0
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] ne $::env(PARTITION_MASTER) } { continue }
    set box [$inst getBBox]
    set column_x0 [expr { min($column_x0, [$box xMin] / double($::dbu)) }]
    set column_x1 [expr { max($column_x1, [$box xMax] / double($::dbu)) }]
    set band_y0 [expr { max($band_y0, [$box yMax] / double($::dbu)) }]
  }

  # A clock gate whose registers lie in more than one of the band and the
  # spines drives a CLOCK_BRANCH_BUF beside it, and that feeds a tap at the
  # centre of each part's registers (top-16's u_data_gate drove 62 registers
  # from the band to 1,000 um down the east spine through one tree)
  set gated_taps {}
  foreach inst [$block getInsts] {
    if { ![string match *lgcp* [[$inst getMaster] getName]] } { continue }
    set gated [[$inst findITerm GCLK] getNet]
    set parts [dict create]
    foreach iterm [$gated getITerms] {
      if { [$iterm isOutputSignal] } { continue }
      lassign [pin_centre $iterm] x y
      dict lappend parts [coarse_region $x $y $column_x0 $column_x1 $band_y0] [list $iterm $x $y]
    }
    if { [dict size $parts] < 2 } { continue }
    lassign [pin_centre [$inst findITerm GCLK]] gate_x gate_y
    set root [clock_buffer [$inst getName]_root $::env(CLOCK_BRANCH_BUF) $gate_x $gate_y $gated]
    dict for {part members} $parts {
      lassign [sinks_centre $members] cx cy
      set tap [clock_buffer [$inst getName]_tap_$part $::env(CLOCK_BRANCH_BUF) $cx $cy $root]
      move_sinks $members $tap
      lappend gated_taps [$tap getName]
      puts [format "clock gate %s: tap for %d registers in the %s part at (%.0f, %.0f)" \
        [$inst getName] [llength $members] $part $cx $cy]
    }
  }

  # Sort the sinks of clk into the band's stretches and the spines'
  set sinks [dict create]
  set spine_y0 1e9
  foreach iterm [$clock_net getITerms] {
    if { [$iterm isOutputSignal] } { continue }
    lassign [pin_centre $iterm] x y
    set region [coarse_region $x $y $column_x0 $column_x1 $band_y0]
    if { $region ne "band" } {
      set spine_y0 [expr { min($spine_y0, $y) }]
    }
    dict lappend sinks $region [list $iterm $x $y]
  }
  set band_taps $::env(CLOCK_BAND_TAPS)
  set spine_taps $::env(CLOCK_SPINE_TAPS)
  set groups [dict create]
  foreach region {band west east} {
    if { ![dict exists $sinks $region] } { continue }
    foreach sink [dict get $sinks $region] {
      lassign $sink iterm x y
      if { $region eq "band" } {
        set part [expr { min($band_taps - 1, int(($x - $core_x0) / ($core_x1 - $core_x0) * $band_taps)) }]
      } else {
        set part [expr { min($spine_taps - 1, int(($y - $spine_y0) / ($band_y0 - $spine_y0) * $spine_taps)) }]
      }
      dict lappend groups ${region}_$part $sink
    }
  }

  # The trunk: from a root beside the port, down to the band's register
  # line, then west and east along it to the spines and down each spine
  set port [lindex [$clock_net getBTerms] 0]
  set port_box [[lindex [$port getBPins] 0] getBBox]
  set port_x [expr { ([$port_box xMin] + [$port_box xMax]) / 2.0 / $::dbu }]
  set band_ys {}
  foreach sink [dict get $sinks band] {
    lappend band_ys [lindex $sink 2]
  }
  set trunk_y [expr { [tcl::mathop::+ {*}$band_ys] / [llength $band_ys] }]
  set west_x [expr { ($core_x0 + $column_x0) / 2.0 }]
  set east_x [expr { ($column_x1 + $core_x1) / 2.0 }]
  set root [clock_buffer clk_trunk_root $::env(CLOCK_BRANCH_BUF) $port_x [expr { $core_y1 - 10 }] $clock_net]
  set points [trunk_line clk_trunk_west $root \
    [list [list $port_x $trunk_y] [list $west_x $trunk_y] [list $west_x $spine_y0]]]
  lappend points {*}[trunk_line clk_trunk_east $root \
    [list [list $port_x $trunk_y] [list $east_x $trunk_y] [list $east_x $spine_y0]]]

  # A tap at the centre of each stretch, on the nearest trunk repeater
  set nets {}
  dict for {name members} $groups {
    lassign [sinks_centre $members] cx cy
    set best {}
    set best_distance 1e12
    foreach point $points {
      lassign $point x y net
      set distance [expr { abs($x - $cx) + abs($y - $cy) }]
      if { $distance < $best_distance } {
        set best_distance $distance
        set best $net
      }
    }
    set tap [clock_buffer clk_tap_$name $::env(CLOCK_BRANCH_BUF) $cx $cy $best]
    move_sinks $members $tap
    lappend nets [$tap getName]
    puts [format "tap %s: %d sinks at (%.0f, %.0f), %.0f um from the trunk" $name [llength $members] $cx $cy $best_distance]
  }
  puts "[llength $points] trunk repeaters, [llength $nets] taps"

  # The gated clocks under the taps, or their own taps, and axi_clk
  foreach inst [$block getInsts] {
    if { [string match *lgcp* [[$inst getMaster] getName]] } {
      if { [$block findInst [$inst getName]_root] eq "NULL" } {
        lappend nets [[[$inst findITerm GCLK] getNet] getName]
      }
    }
  }
  lappend nets {*}$gated_taps
  lappend nets axi_clk
  legalize
  if { [info exists ::env(CLOCK_TRUNK_LAYER)] } {
    set_wire_rc -clock -layer $::env(CLOCK_TRUNK_LAYER)
  }
  estimate_parasitics -placement
  return $nets
}
