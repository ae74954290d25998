# Scan replacement

source $::env(FLOW_DIR)/scripts/setup.tcl
load_stage floorplan

set block [ord::get_db_block]
set scan_master [[ord::get_db] findMaster $::env(SCAN_FLOP)]
set scan_enable [$block findNet scan_en]
if { $scan_enable eq "NULL" } {
  error "no scan_en net"
}

# Swap every flop for the scan flop, keeping its connections.
# The masters differ in their pins, so each flop is rebuilt under its own name.
set replaced 0
foreach inst [$block getInsts] {
  if { ![regexp {^sg13g2_dfrbpq?_[0-9]+$} [[$inst getMaster] getName]] } { continue }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [$net getSigType] ni {POWER GROUND} } {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  $inst rename "${name}_unscanned"
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  odb::dbInst_destroy $inst
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SCE] connect $scan_enable
  incr replaced
}
puts "replaced $replaced flops with $::env(SCAN_FLOP)"

# Stop on any flop or latch left without scan
set plain 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [regexp {^sg13g2_(df|dl[hl])} $master] } {
    puts "not a scan flop: [$inst getName] ($master)"
    incr plain
  }
}
if { $plain > 0 } {
  error "$plain registers without scan"
}

# Supplies of the new cells
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

save_stage scan
