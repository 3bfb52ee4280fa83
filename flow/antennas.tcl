# =============================================================================
# antennas.tcl : antenna repair on the routed wires
# =============================================================================

# The router's antenna model reads up to 1.5% less than the GDS check of
# the routed layout (make check-antenna). The repair after routing therefore
# holds every ratio of the technology LEF to (100 - antenna_margin)% of its
# limit. The limits are scaled only inside the repair and restored after it,
# so that every report and saved database keeps the LEF's values.
proc antenna_rules_scale {factor} {
  global antenna_rules
  foreach layer [[ord::get_db_tech] getLayers] {
    if {![$layer hasDefaultAntennaRule]} continue
    set rule [$layer getDefaultAntennaRule]
    foreach kind {PAR CAR PSR CSR} {
      set value [$rule get$kind]
      if {$value <= 0} continue
      set key [$layer getName],$kind
      if {![info exists antenna_rules($key)]} {
        set antenna_rules($key) $value
      }
      $rule set$kind [expr {$antenna_rules($key) * $factor}]
    }
  }
  if {![array exists antenna_rules] || [array size antenna_rules] == 0} {
    error "antenna_rules_scale: the technology has no antenna ratio"
  }
}

# Diodes and jumpers where the routed wires come within the margin of a
# limit, and a reroute of the nets that they touch, for at most three rounds.
# Filler cells make way for the diodes: the caller places them again. The
# count of nets still within the margin is written to the report given.
proc antenna_repair_routed {route_args report} {
  global flow
  antenna_rules_scale [expr {1.0 - $flow(antenna_margin) / 100.0}]
  set round 0
  while {[set count [check_antennas]] && $round < 3} {
    remove_fillers
    repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin $flow(antenna_margin)
    detailed_placement
    global_connect
    detailed_route {*}$route_args
    incr round
  }
  antenna_rules_scale 1.0
  set channel [open $report w]
  puts $channel "antenna repair: $round rounds, $count nets within $flow(antenna_margin)% of a limit"
  close $channel
}
