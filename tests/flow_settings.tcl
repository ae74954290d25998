# Flow settings reader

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
