# Subsystem top clock trees

source $::env(FLOW_DIR)/scripts/setup.tcl
source $::env(FLOW_DIR)/scripts/clock_tree.tcl
load_stage placed

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_net [$block findNet clk]

# Buffer the held ports, tie cells and repair ahead of the tree
buffer_held_ports
repair_before_tree

# Take the partitions' clock pins off clk. They get a branch of their own
# that reaches them ahead of the top's registers by the partition's own
# insertion delay.
set partition_pins {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne $::env(PARTITION_MASTER) } { continue }
  set iterm [$inst findITerm clk]
  if { [$iterm getNet] ne $clock_net } {
    error "[$inst getName]/clk is not on clk"
  }
  $iterm disconnect
  lappend partition_pins $iterm
}
puts "[llength $partition_pins] partition clock pins taken off clk"

# Build the register trees of clk and axi_clk within the kit's fanout limit:
# the tree builder's own H-tree over the die, or, with CLOCK_TRUNK_DISTANCE
# set, local trees under the taps of the planned trunk (clock_trunk.tcl)
proc build_trees { nets } {
  set args {}
  if { $nets ne {} } {
    # A string of the database's names: a Tcl list would brace the escaped ones
    set args [list -clk_nets [join $nets " "]]
  }
  clock_tree_synthesis {*}$args -root_buf $::env(CTS_ROOT_BUF) -buf_list $::env(CTS_BUF_LIST) \
    -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
    -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
    -distance_between_buffers $::env(CTS_BUF_DISTANCE) -apply_ndr none -repair_clock_nets
}
if { [info exists ::env(CLOCK_TRUNK_DISTANCE)] } {
  source $::env(FLOW_DIR)/fbg_top/clock_trunk.tcl
  build_trees [trunk_tree_nets]
} else {
  build_trees {}
}

# Lay a buffered line from one point to another, across then down, with a
# repeater every CLOCK_REPEAT_DISTANCE um, and end it with a buffer
proc clock_line { prefix input x0 y0 x1 y1 } {
  set step $::env(CLOCK_REPEAT_DISTANCE)
  set length [expr { abs($x1 - $x0) + abs($y1 - $y0) }]
  set count [expr { max(1, int(ceil($length / $step))) }]
  set net $input
  for { set index 1 } { $index <= $count } { incr index } {
    set along [expr { $length * $index / $count }]
    set across [expr { abs($x1 - $x0) }]
    if { $along <= $across } {
      set x [expr { $x0 + ($x1 > $x0 ? $along : -$along) }]
      set y $y0
    } else {
      set x $x1
      set y [expr { $y0 + ($y1 > $y0 ? 1 : -1) * ($along - $across) }]
    }
    set net [clock_buffer ${prefix}_$index $::env(CLOCK_BRANCH_BUF) $x $y $net]
  }
  return $net
}

# Legalize the new buffers before each measurement, since their first
# places overlap and stand on keep-outs
proc settle {} {
  legalize
  estimate_parasitics -placement
}

# Mean arrival over pins: the slow corner's late one, or the fast corner's early one
proc mean_arrival { pins side } {
  set sum 0.0
  foreach pin $pins {
    set sum [expr { $sum + [get_property $pin arrival_${side}_rise] }]
  }
  return [expr { $sum / [llength $pins] }]
}

# Find the spines, the band and the port
set core [$block getCoreArea]
set port [lindex [$clock_net getBTerms] 0]
set port_box [[lindex [$port getBPins] 0] getBBox]
set port_x [expr { ([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu }]
set band_y [expr { [$core yMax] / double($dbu) - 10 }]
set partition_x0 1e9
set partition_x1 0
foreach iterm $partition_pins {
  set box [[$iterm getInst] getBBox]
  set partition_x0 [expr { min($partition_x0, [$box xMin] / double($dbu)) }]
  set partition_x1 [expr { max($partition_x1, [$box xMax] / double($dbu)) }]
}
set west_x [expr { ([$core xMin] / double($dbu) + $partition_x0) / 2.0 }]
set east_x [expr { ([$core xMax] / double($dbu) + $partition_x1) / 2.0 }]
set halo [expr { $::env(PARTITION_HALO) + 10 }]

# Branch to the partitions: a root at the port, a trunk along the band to
# each spine and down it to a hub level with the middle of its partitions,
# and a leg from the hub to a buffer beside each partition's clock pin
set branch_root [clock_buffer partition_clk_root $::env(CLOCK_BRANCH_BUF) $port_x $band_y $clock_net]
set leaves {}
foreach side {west east} spine_x [list $west_x $east_x] {
  set mine {}
  set hub_y 0.0
  foreach iterm $partition_pins {
    lassign [pin_centre $iterm] x y
    if { ($side eq "west") == ($x < ($partition_x0 + $partition_x1) / 2.0) } {
      lappend mine $iterm
      set hub_y [expr { $hub_y + $y }]
    }
  }
  set hub_y [expr { $hub_y / [llength $mine] }]
  set hub [clock_line partition_clk_$side $branch_root $port_x $band_y $spine_x $hub_y]
  foreach iterm $mine {
    set name [[$iterm getInst] getName]
    lassign [pin_centre $iterm] x y
    set leaf_x [expr { $side eq "west" ? $x - $halo : $x + $halo }]
    set leg [clock_line ${name}_clk_leg $hub $spine_x $hub_y $leaf_x $y]
    $iterm connect $leg
    dict set leaves $name $iterm
  }
}
global_connect

# Clock pins of the partitions and of the registers of each clock
proc partition_clock_pins {} {
  set pins {}
  foreach iterm $::partition_pins {
    lappend pins [get_pins [[$iterm getInst] getName]/clk]
  }
  return $pins
}
proc register_pins { clock } {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![regexp {^sg13g2_s?df} [[$inst getMaster] getName]] } { continue }
    set pin [get_pins [$inst getName]/CLK]
    foreach found [get_property $pin clocks] {
      if { [get_name $found] eq $clock } {
        lappend pins $pin
      }
    }
  }
  if { $pins eq {} } {
    error "no register clock pins on $clock"
  }
  return $pins
}
set_propagated_clock [all_clocks]
set clk_registers [register_pins clk]
set axi_registers [register_pins axi_clk]

# Balance the partitions' pins: a delay buffer in front of the leg's last
# buffer of every pin that the others trail by more than half a buffer
proc leaf_arrivals {} {
  settle
  set arrivals {}
  foreach pin [partition_clock_pins] {
    dict set arrivals [get_name [get_cells -of_objects $pin]] [get_property $pin arrival_max_rise]
  }
  return $arrivals
}
# Put a delay cell in front of a buffer's or a register's clock input
proc clock_input { inst } {
  foreach name {A CLK} {
    set iterm [$inst findITerm $name]
    if { $iterm ne "NULL" } { return $iterm }
  }
  return "NULL"
}
proc delay_before { inst name master } {
  set iterm [clock_input $inst]
  set input [$iterm getNet]
  $iterm disconnect
  lassign [$inst getLocation] x y
  set delayed [clock_buffer $name $master [expr { $x / double($::dbu) }] [expr { $y / double($::dbu) }] $input]
  $iterm connect $delayed
}
set step $::env(CLOCK_BALANCE_STEP_NS)
for { set round 0 } { $round < $::env(CLOCK_DELAY_MAX_BUFFERS) } { incr round } {
  set arrivals [leaf_arrivals]
  set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
  set early {}
  dict for {name arrival} $arrivals {
    if { $latest - $arrival > $step / 2.0 } { lappend early $name }
  }
  if { $early eq {} } { break }
  foreach name $early {
    set leg [[[dict get $leaves $name] getNet] getFirstOutput]
    delay_before [$leg getInst] ${name}_clk_delay_$round $::env(CLOCK_BALANCE_BUF)
  }
}
dict for {name arrival} [leaf_arrivals] {
  puts [format "%s/clk arrives at %.3f ns (slow)" $name $arrival]
}

# Targets: the registers of clk trail the partition pins by the partition's
# mean register arrival from its views, and those of axi_clk match clk
proc view_latency { corner } {
  set in [open $::env(FIBER_VIEWS)/$::env(PARTITION_MASTER)_${corner}_latency.txt]
  lassign [read $in] late early
  close $in
  return [expr { $corner eq "slow" ? $late : $early }]
}
set partition_latency [dict create slow [view_latency slow] fast [view_latency fast]]
puts "partition insertion delay [dict get $partition_latency slow] ns slow, [dict get $partition_latency fast] ns fast"

# Delay a tree at its root, one cell at a time at the port end of the chain,
# the chain spread evenly from the port to the tree's first buffers. Delay
# cells take the bulk and buffers the last steps.
proc delay_master { gap } {
  return [expr { $gap > $::env(CLOCK_DELAY_CELL_NS) ? $::env(CLOCK_DELAY_CELL) : $::env(CLOCK_BALANCE_BUF) }]
}
proc root_loads { net skip } {
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } { continue }
    if { [[$iterm getInst] getName] ne $skip } {
      lappend loads $iterm
    }
  }
  return $loads
}
proc delay_root { chain_name loads_name prefix master } {
  upvar #0 $chain_name chain $loads_name loads
  set net [[lindex $loads 0] getNet]
  set bterm [lindex [$net getBTerms] 0]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set from_x [expr { ([$box xMin] + [$box xMax]) / 2.0 / $::dbu }]
  set from_y [expr { [[[ord::get_db_block] getCoreArea] yMax] / double($::dbu) - 10 }]
  foreach iterm $loads {
    $iterm disconnect
  }
  set name ${prefix}_[llength $chain]
  set delayed [clock_buffer $name $master $from_x $from_y $net]
  foreach iterm $loads {
    $iterm connect $delayed
  }
  set buffer [[ord::get_db_block] findInst $name]
  if { $chain eq {} } {
    set ::${prefix}_target [tree_centre $loads]
  }
  lappend chain $buffer
  set loads [list [$buffer findITerm A]]
  lassign [set ::${prefix}_target] to_x to_y
  set count [llength $chain]
  foreach buffer $chain step [lsearch -all $chain *] {
    set fraction [expr { double($count - $step) / ($count + 1) }]
    $buffer setLocation [expr { round(($from_x + ($to_x - $from_x) * $fraction) * $::dbu) }] \
      [expr { round(($from_y + ($to_y - $from_y) * $fraction) * $::dbu) }]
  }
}
proc tree_centre { loads } {
  set x 0.0
  set y 0.0
  foreach iterm $loads {
    lassign [pin_centre $iterm] px py
    set x [expr { $x + $px / [llength $loads] }]
    set y [expr { $y + $py / [llength $loads] }]
  }
  return [list $x $y]
}

# Balance the clk register tree. The tree builder leaves the registers spread
# over more than 1 ns at the slow corner, with the gated branches and the far
# ends of the spines late. Each round puts a delay in front of the highest
# tree cells whose registers all lead the target, so that few cells are added.
proc tree_loads { net } {
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK" } {
      if { ![$iterm isOutputSignal] } { lappend loads $iterm }
    }
  }
  return $loads
}
# Latest register arrival under a net, and the tree cells and registers under
# it that lead the target, highest first
proc early_cells { net target } {
  set latest -1e9
  set found {}
  set cells {}
  foreach iterm [tree_loads $net] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if { [regexp {^sg13g2_s?df} $master] } {
      set arrival [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
      set latest [expr { max($latest, $arrival) }]
      if { $target - $arrival > $::step / 2.0 } {
        lappend cells [list $inst [expr { $target - $arrival }]]
      }
      continue
    }
    set output ""
    foreach candidate [$inst getITerms] {
      if { [$candidate isOutputSignal] && [$candidate getNet] ne "NULL" } { set output [$candidate getNet] }
    }
    if { $output eq "" || [$inst getName] eq "partition_clk_root" || [clock_input $inst] eq "NULL" } { continue }
    lassign [early_cells $output $target] below below_cells
    set latest [expr { max($latest, $below) }]
    if { $below > -1e9 && $target - $below > $::step / 2.0 } {
      lappend cells [list $inst [expr { $target - $below }]]
    } else {
      lappend found {*}$below_cells
    }
  }
  return [list $latest [concat $cells $found]]
}
set tree_delays 0
for { set round 0 } { $round < $::env(CLOCK_TREE_ROUNDS) } { incr round } {
  settle
  set arrivals [lsort -real [lmap pin $clk_registers { get_property $pin arrival_max_rise }]]
  set target [lindex $arrivals [expr { ([llength $arrivals] - 1) * $::env(CLOCK_TREE_PERCENTILE) / 100 }]]
  lassign [early_cells $clock_net $target] latest early
  puts [format "tree round %d: clk registers %.3f to %.3f ns (slow), target %.3f ns, %d cells early" \
    $round [lindex $arrivals 0] [lindex $arrivals end] $target [llength $early]]
  if { $early eq {} } { break }
  # A gap of several steps gets several buffers at once
  foreach entry $early {
    lassign $entry inst gap
    if { $gap > $::env(CLOCK_DELAY_CELL_NS) } {
      delay_before $inst clk_tree_delay_$tree_delays $::env(CLOCK_DELAY_CELL)
      incr tree_delays
      continue
    }
    for { set count [expr { max(1, int($gap / $step / 1.5)) }] } { $count > 0 } { incr count -1 } {
      delay_before $inst clk_tree_delay_$tree_delays $::env(CLOCK_BALANCE_BUF)
      incr tree_delays
    }
  }
}
puts "$tree_delays delay cells in the clk register tree"

# Delay the clk registers' tree until it trails the partition pins by the
# partition's insertion delay at the slow corner
set clk_chain {}
set clk_loads [root_loads $clock_net partition_clk_root]
for { set round 0 } { $round < $::env(CLOCK_DELAY_MAX_BUFFERS) } { incr round } {
  settle
  set pins_slow [mean_arrival [partition_clock_pins] max]
  set trail [expr { [mean_arrival $clk_registers max] - $pins_slow }]
  puts [format "clk registers trail the partition pins by %.3f ns (slow), target %.3f ns" \
    $trail [dict get $partition_latency slow]]
  set gap [expr { [dict get $partition_latency slow] - $trail }]
  if { $gap <= $step / 2.0 } { break }
  delay_root clk_chain clk_loads clk_delay [delay_master $gap]
}

# Delay whichever of clk and axi_clk leads, so that their registers' mean
# arrivals match at the slow corner
set axi_net [$block findNet axi_clk]
set axi_chain {}
set axi_loads [root_loads $axi_net ""]
for { set round 0 } { $round < $::env(CLOCK_DELAY_MAX_BUFFERS) } { incr round } {
  settle
  set gap [expr { [mean_arrival $clk_registers max] - [mean_arrival $axi_registers max] }]
  puts [format "axi_clk registers lead the clk registers by %.3f ns (slow)" $gap]
  if { $gap <= $step / 2.0 } { break }
  delay_root axi_chain axi_loads axi_delay [delay_master $gap]
}
puts "[llength $clk_chain] delay buffers at the clk tree's root, [llength $axi_chain] at axi_clk's"

# Legalize the tree, read the constraints again and repair
repair_after_tree

# Report the clock and the worst paths at both corners
estimate_parasitics -placement
foreach {corner side} {slow max fast min} {
  set pins [mean_arrival [partition_clock_pins] $side]
  puts [format "%s corner: partition pins %.3f ns, clk registers %.3f ns, axi_clk registers %.3f ns, partition insertion %.3f ns" \
    $corner $pins [mean_arrival $clk_registers $side] [mean_arrival $axi_registers $side] \
    [dict get $partition_latency $corner]]
}
report_after_tree
save_stage cts
