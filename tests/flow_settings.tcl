# Flow settings and port order

# Read 'export NAME = value' lines with continuations, and
# 'include FILE' lines with a path from the project's root
proc read_settings { path } {
  set settings {}
  set in [open $path]
  set text [string map [list "\\\n" " "] [read $in]]
  close $in
  foreach line [split $text \n] {
    if { [regexp {^\s*include\s+(\S+)\s*$} $line -> included] } {
      set settings [dict merge $settings [read_settings [file join $::root $included]]]
    } elseif { [regexp {^\s*(?:export\s+)?([A-Z_][A-Z0-9_]*)\s*[?:]?=\s*(.*?)\s*$} $line -> name value] } {
      dict set settings $name [regsub -all {\s+} $value " "]
    }
  }
  return $settings
}

# Expand an entry of PIN_ORDER to ports, a bus from bit 0 upwards and
# 'name[first:last]' as a range of bits. Needs ::block.
proc port_bits { name } {
  if { [regexp {^(\w+)\[(\d+):(\d+)\]$} $name -> bus first last] } {
    set bits {}
    foreach bterm [port_bits $bus] {
      regexp {\[(\d+)\]$} [$bterm getName] -> index
      if { $index >= $first && $index <= $last } {
        lappend bits $bterm
      }
    }
    return $bits
  }
  set bits {}
  foreach bterm [$::block getBTerms] {
    if { [$bterm getSigType] in {POWER GROUND} } { continue }
    set bterm_name [$bterm getName]
    if { $bterm_name eq $name } {
      return [list $bterm]
    }
    if { [regexp {^(\w+)\[(\d+)\]$} $bterm_name -> bus index] && $bus eq $name } {
      lappend bits [list $index $bterm]
    }
  }
  return [lmap bit [lsort -integer -index 0 $bits] { lindex $bit 1 }]
}
