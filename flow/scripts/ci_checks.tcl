# Placement checks for CI

source $::env(FLOW_DIR)/scripts/setup.tcl
read_corner_libraries
read_db $::env(CHECK_DB)
source $::platform_dir/setRC.tcl

set failures 0
proc fail { message } {
  puts "FAIL: $message"
  incr ::failures
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Read the constraints, where any warning means a command matched nothing
puts "checking constraints"
utl::teeStringBegin
read_sdc $::env(SDC_FILE)
set log [utl::teeStringEnd]
foreach line [split $log \n] {
  if { [regexp {WARNING|ERROR} $line] } {
    fail "constraints: $line"
  }
}

# Look for unconstrained endpoints and unclocked registers
puts "checking endpoints"
estimate_parasitics -placement
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
set report [sta::redirect_string_end]
puts $report
foreach line [split $report \n] {
  if { [regexp {^Warning: There (is|are) (\d+)} $line -> verb count] && $count > 0 } {
    fail "timing setup: $line"
  }
}
set violations [sta::endpoint_violation_count max]
puts "setup violations at placement: $violations (not judged here)"

# Check that every macro is placed, inside the core, on grid and alone
puts "checking macros"
set core [$block getCoreArea]
set grid [expr { round([[ord::get_db_tech] getManufacturingGrid]) }]
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  }
}
if { $macros eq {} } {
  fail "no macros found"
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if { [$inst getPlacementStatus] ni {FIRM LOCKED COVER} } {
    fail "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
       [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    fail "macro $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if { $x % $grid || $y % $grid } {
    fail "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    if { $other eq $inst } { continue }
    set other_box [$other getBBox]
    if { [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
         [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax] } {
      fail "macro $name overlaps [$other getName]"
    }
  }
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if { [$box xMin] < [$row_box xMax] && [$row_box xMin] < [$box xMax] &&
         [$box yMin] < [$row_box yMax] && [$row_box yMin] < [$box yMax] } {
      fail "macro $name overlaps row [$row getName]"
      break
    }
  }
}
puts "[llength $macros] macros checked"

# Check that every supply pin is on a supply net and the grid reaches it
puts "checking supplies"
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] ni {POWER GROUND} } { continue }
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] ni {POWER GROUND} } {
      if { $open_supplies < 20 } {
        fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a supply net"
      }
      incr open_supplies
    }
  }
}
if { $open_supplies >= 20 } {
  fail "$open_supplies supply pins in all are not on a supply net"
}
# Cells lie on the rails only once legal, so legalize in this session alone
legalize
foreach net_name {VDD VSS} {
  utl::teeStringBegin
  set status [catch { check_power_grid -net $net_name } message]
  set log [utl::teeStringEnd]
  if { $status } {
    fail "power grid $net_name: $message"
  }
  foreach line [split $log \n] {
    if { [regexp {WARNING|ERROR} $line] } {
      fail "power grid $net_name: $line"
    }
  }
}

if { $failures } {
  puts "CI placement checks: $failures failures"
  exit 1
}
puts "CI placement checks passed"
