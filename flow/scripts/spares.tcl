# Spare cells

source $::env(FLOW_DIR)/scripts/setup.tcl
load_stage resize

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Count the standard cells
set cells 0
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } { incr cells }
}
set count [expr { int(ceil($cells * $::env(SPARE_FRACTION))) }]

# Find the channel: the rows that no hard blockage covers
set blockages {}
foreach blockage [$block getBlockages] {
  if { ![$blockage isSoft] } { lappend blockages [$blockage getBBox] }
}
set x0 {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  set covered 0
  foreach blocked $blockages {
    if { $x > [$blocked xMin] && $x < [$blocked xMax] && $y > [$blocked yMin] && $y < [$blocked yMax] } {
      set covered 1
    }
  }
  if { $covered } { continue }
  if { $x0 eq {} } {
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
  } else {
    set x0 [expr { min($x0, [$box xMin]) }]
    set y0 [expr { min($y0, [$box yMin]) }]
    set x1 [expr { max($x1, [$box xMax]) }]
    set y1 [expr { max($y1, [$box yMax]) }]
  }
}

# Lay the spares on an even grid over the channel
set columns [expr { int(ceil(sqrt($count * double($x1 - $x0) / ($y1 - $y0)))) }]
set lines [expr { int(ceil($count / double($columns))) }]
set masters $::env(SPARE_MASTERS)
set tie_master [$db findMaster sg13g2_tielo]
set spares {}
for { set index 0 } { $index < $count } { incr index } {
  set master_name [lindex $masters [expr { $index % [llength $masters] }]]
  set master [$db findMaster $master_name]
  set column [expr { $index % $columns }]
  set line [expr { $index / $columns }]
  set x [expr { round($x0 + ($column + 0.5) * ($x1 - $x0) / $columns) }]
  set y [expr { round($y0 + ($line + 0.5) * ($y1 - $y0) / $lines) }]

  # Create the spare and its own tie cell beside it
  set spare [odb::dbInst_create $block $master "spare_${index}_$master_name"]
  set tie [odb::dbInst_create $block $tie_master "spare_${index}_tie"]
  set net [odb::dbNet_create $block "spare_${index}_low"]
  [$tie findITerm L_LO] connect $net
  foreach iterm [$spare getITerms] {
    if { [$iterm isInputSignal] } {
      $iterm connect $net
    }
  }
  $spare setLocation $x $y
  $spare setPlacementStatus PLACED
  $tie setLocation [expr { $x + [$master getWidth] }] $y
  $tie setPlacementStatus PLACED
  lappend spares $spare $tie $net
}
puts "$count spare cells for $cells cells, on a $columns x $lines grid"

# Connect supplies before dont_touch, which global_connect skips
global_connect

# Keep repair off the spares; flops stay free for the clock tree builder
foreach {spare tie net} $spares {
  if { ![string match *df* [[$spare getMaster] getName]] } {
    $spare setDoNotTouch 1
  }
  $tie setDoNotTouch 1
  $net setDoNotTouch 1
}

# Legalize
detailed_placement
check_placement -verbose

save_stage spares
