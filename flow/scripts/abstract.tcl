# Abstract of the level

source $::env(FLOW_DIR)/scripts/setup.tcl
read_db $::build/$::env(VIEW_STAGE).odb
set lef $::env(VIEW_DIR)/$::env(DESIGN_NAME).lef
write_abstract_lef -bloat_occupied_layers $lef

# The antenna gate area of each master pin, summed over its antenna models'
# ANTENNAGATEAREA lines, read from the LEFs that the flow reads
proc pin_gate_areas {} {
  set areas {}
  foreach file [concat $::platform_dir/lef/sg13g2_stdcell.lef $::env(ADDITIONAL_LEFS)] {
    if { [file tail $file] eq "$::env(DESIGN_NAME).lef" } { continue }
    set in [open $file]
    set macro ""
    set pin ""
    foreach line [split [read $in] \n] {
      if { [regexp {^\s*MACRO\s+(\S+)} $line -> macro] } {
        set pin ""
      } elseif { [regexp {^\s*PIN\s+(\S+)} $line -> pin] } {
      } elseif { [regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin } {
        set pin ""
      } elseif { $pin ne "" && [regexp {^\s*ANTENNAGATEAREA\s+([0-9.eE+-]+)} $line -> area] } {
        if { [dict exists $areas $macro/$pin] } {
          set area [expr { [dict get $areas $macro/$pin] + $area }]
        }
        dict set areas $macro/$pin $area
      }
    }
    close $in
  }
  return $areas
}

# Give each input pin of the abstract the gate area that it reaches inside
# the level, so that the parent's antenna check and repair judge the wires
# that join it (the deck counts the partition's gates with the parent's
# metal). Output pins get no diffusion area: the parent then treats their
# nets as unprotected, which is the safe side.
set areas [pin_gate_areas]
set block [ord::get_db_block]
set gate_area {}
foreach bterm [$block getBTerms] {
  if { [$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL" } { continue }
  set net [$bterm getNet]
  if { $net eq "NULL" } { continue }
  set area 0.0
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } { continue }
    set key [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
    if { [dict exists $areas $key] } {
      set area [expr { $area + [dict get $areas $key] }]
    }
  }
  if { $area > 0 } {
    dict set gate_area [$bterm getName] $area
  }
}
set in [open $lef]
set text [read $in]
close $in
set out [open $lef w]
set pin ""
set marked 0
foreach line [split [string trimright $text \n] \n] {
  puts $out $line
  if { [regexp {^\s*PIN\s+(\S+)} $line -> pin] } { continue }
  if { $pin ne "" && [regexp {^\s*USE\s+SIGNAL\s*;} $line] && [dict exists $gate_area $pin] } {
    puts $out "    ANTENNAMODEL OXIDE1 ;"
    puts $out [format "      ANTENNAGATEAREA %.4f ;" [dict get $gate_area $pin]]
    incr marked
    set pin ""
  }
}
close $out
puts "antenna gate area on $marked of [dict size $gate_area] input pins with gates"
if { $marked != [dict size $gate_area] } {
  error "antenna gate area written on $marked input pins, [dict size $gate_area] have gates"
}
puts "\[stage\] abstract $lef"
