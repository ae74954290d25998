# Antenna repair on routed wires

# Number of the flow's diode cells in the block
proc diode_count {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] eq $::env(ANTENNA_DIODE) } { incr count }
  }
  return $count
}

# Add diodes where the routed wires break the antenna ratios, or come within
# ANTENNA_STRICT_MARGIN percent of them, and route again, until a round adds
# no diode or ANTENNA_ROUTE_ROUNDS have run. The router's check reads the
# gate areas of the LEFs, and the kit's deck the drawn gates, which put
# sg13g2_dlygate4sd3_1 and SRAM address inputs that the router's check reads
# at 196.8 to 198.9 over 200 (release 1.0), so a net within the margin gets
# its diode too. Returns the number of rounds.
proc repair_routed_antennas { route_args } {
  set margin $::env(ANTENNA_MARGIN)
  if { [info exists ::env(ANTENNA_STRICT_MARGIN)] } {
    set margin [expr { max($margin, $::env(ANTENNA_STRICT_MARGIN)) }]
  }
  set rounds 0
  while { $rounds < $::env(ANTENNA_ROUTE_ROUNDS) } {
    set before [diode_count]
    repair_antennas $::env(ANTENNA_DIODE) -ratio_margin $margin
    set added [expr { [diode_count] - $before }]
    puts "antenna round [expr { $rounds + 1 }]: $added diodes at a $margin% margin"
    if { $added == 0 } { break }
    global_connect
    detailed_route {*}$route_args
    incr rounds
  }
  return $rounds
}
