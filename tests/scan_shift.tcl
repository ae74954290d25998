# Netlist of a database

foreach name {SCAN_DB SCAN_NETLIST} {
  if { ![info exists ::env($name)] } {
    puts "ERROR: $name is not set"
    exit 2
  }
}

read_db $::env(SCAN_DB)
write_verilog $::env(SCAN_NETLIST)
puts "wrote $::env(SCAN_NETLIST) from $::env(SCAN_DB)"
