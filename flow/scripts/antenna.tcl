# Antenna repair on routed wires

# Number of the flow's diode cells in the block
proc diode_count {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] eq $::env(ANTENNA_DIODE) } { incr count }
  }
  return $count
}

# Scale every layer's antenna ratio limits (PAR, CAR, PSR, CSR, where the
# LEF gives one) by FACTOR, and return what they were
proc scale_antenna_limits { factor } {
  set saved {}
  foreach layer [[ord::get_db_tech] getLayers] {
    if { ![$layer hasDefaultAntennaRule] } { continue }
    set rule [$layer getDefaultAntennaRule]
    set limits {}
    foreach kind {PAR CAR PSR CSR} {
      set value [$rule get$kind]
      if { $value > 0 } {
        $rule set$kind [expr { $value * $factor }]
        lappend limits $kind $value
      }
    }
    dict set saved [$layer getName] $limits
  }
  return $saved
}

proc restore_antenna_limits { saved } {
  dict for {name limits} $saved {
    set rule [[[ord::get_db_tech] findLayer $name] getDefaultAntennaRule]
    foreach {kind value} $limits {
      $rule set$kind $value
    }
  }
}

# The factor on the antenna limits that the margin (in percent) in the
# setting MARGIN_SETTING asks for, 1.0 where it is not set
proc antenna_limit_factor { margin_setting } {
  if { ![info exists ::env($margin_setting)] } { return 1.0 }
  return [expr { 1.0 - $::env($margin_setting) / 100.0 }]
}

# repair_antennas with ARGS against the tech's limits scaled by FACTOR,
# which are restored after it
proc repair_antennas_scaled { factor args } {
  set saved [scale_antenna_limits $factor]
  repair_antennas $::env(ANTENNA_DIODE) {*}$args
  restore_antenna_limits $saved
}

# One set of rounds against the tech's limits scaled by FACTOR, at most
# LIMIT of them, each named LABEL in the log; a round that adds diodes is
# routed again. Returns how many rounds routed.
proc antenna_rounds { route_args factor limit label } {
  set rounds 0
  while { $rounds < $limit } {
    set before [diode_count]
    repair_antennas_scaled $factor -ratio_margin $::env(ANTENNA_MARGIN)
    set added [expr { [diode_count] - $before }]
    puts [format "antenna %s %d: %d diodes against limits scaled by %.2f" $label [expr { $rounds + 1 }] $added $factor]
    if { $added == 0 } { break }
    global_connect
    detailed_route {*}$route_args
    incr rounds
  }
  return $rounds
}

# Add diodes where the routed wires break the antenna ratios, and route
# again, until a round adds no diode or ANTENNA_ROUTE_ROUNDS have run.
# With ANTENNA_STRICT_MARGIN, a round judges the nets against limits that
# much lower (in percent), and the tech's limits are restored after it. The
# router's check reads the LEFs' gate areas and the kit's deck the drawn
# gates: release 1.0's strict markers were on nets that the router's check
# read at 196.8 to 198.9 against 200. repair_antennas' own -ratio_margin
# only sets how far below the limit its diodes bring a net; it finds the
# same nets. Returns the number of rounds.
proc repair_routed_antennas { route_args } {
  set factor [antenna_limit_factor ANTENNA_STRICT_MARGIN]
  set rounds [antenna_rounds $route_args $factor $::env(ANTENNA_ROUTE_ROUNDS) round]

  # With ANTENNA_FINAL_MARGIN, one last round against limits that much lower
  # (in percent) gives a diode to the nets that the kit's deck, counting the
  # drawn gates and no driver that only a higher metal joins, may still put
  # over the limit (top-33: 50 strict markers on 6 gates after the rounds at
  # the kit's limits). Rounds at the usual limits follow its reroute until
  # one adds no diode: in trial top-37 a single such round, whose reroute
  # went unchecked, left net16616 at 206.01 against 200 at sign-off. No
  # level's configuration sets it.
  if { [info exists ::env(ANTENNA_FINAL_MARGIN)] } {
    set final [antenna_rounds $route_args [antenna_limit_factor ANTENNA_FINAL_MARGIN] 1 "final round"]
    if { $final > 0 } {
      incr rounds $final
      incr rounds [antenna_rounds $route_args $factor $::env(ANTENNA_ROUTE_ROUNDS) "round after the final round"]
    }
  }
  return $rounds
}
