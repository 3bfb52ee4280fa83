# =============================================================================
# eco.tcl : hold and electrical repair on the routed database
# =============================================================================

source flow/lib.tcl
source flow/budgets.tcl
source flow/diodes.tcl
source flow/antennas.tcl
set from [expr {[info exists ::env(ECO_FROM)] ? $::env(ECO_FROM) : "route"}]
flow_begin eco $from
flow_read_sdc 1
set_dont_use $flow(dont_use)

read_spef -corner slow $flow(dir)/${from}_extracted.slow.spef
read_spef -corner fast $flow(dir)/${from}_extracted.fast.spef

# Repairs read the extracted wires here. The margins hold the release
# goals of +0.10 ns setup and +0.04 ns hold at sign-off: on run r11 a setup
# margin of 0.06 ns ended at +0.029 ns and a hold margin of 0.04 ns at
# +0.039 ns. The SRAM inputs' slew limit is 0.595 ns at the slow corner.
set flow(eco_setup_margin_ns) 0.14
set flow(eco_hold_margin_ns)  0.07
set flow(eco_sram_slew_ns)    0.55
set flow(eco_sram_load_pf)    0.058
set flow(eco_sram_buffer)     sg13g2_buf_4

# The design's fanout and slew limits (constraints/func.sdc)
set flow(eco_max_fanout)      8
set flow(eco_max_slew_ns)     1.0

# Sign-off holds the clock pins to 150 ps at the typical corner, which was
# 0.72 times the slow corner's slew on run r07.
set flow(eco_clock_slew_ns)   0.17
set flow(eco_clock_buffer)    sg13g2_buf_8

proc net_load {name} {
  sta::with_output_to_variable report [list report_net -digits 4 $name]
  if {![regexp {Total capacitance: ([0-9.]+)(-([0-9.]+))?} $report -> low - high]} {
    error "net_load: no capacitance in the report of $name"
  }
  return [expr {$high eq "" ? $low : $high}]
}

# =============================================================================
# Repair
# =============================================================================

# Master and place of every cell as routed
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set routed([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation]]
}

remove_fillers
global_route -start_incremental

# Clock balance on the extracted wires, ahead of every other repair
source flow/clock_repair.tcl
set channel [open $flow(dir)/${from}_clock_repair.rpt w]
puts $channel "clock repair: [clock_repair_spread $channel] size steps"
clock_repair_means $channel
close $channel
puts [exec cat $flow(dir)/${from}_clock_repair.rpt]
flow_report_clock_means ${from}_clock_repair

# Register clock pins that see too slow an edge get a buffer of their own at
# the centre of those pins, so that the rest of their net keeps its timing.
# On run r07 two gated leaves were driven from about 450 um.
set slow_sinks {}
set slow_pins {}
foreach pin [sta::all_registers -clock_pins] {
  if {[get_property $pin slew_max] < $flow(eco_clock_slew_ns)} continue
  set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
  dict lappend slow_sinks [$net getName] [sta::sta_to_db_pin $pin]
  dict lappend slow_pins [$net getName] $pin
}
set count 0
dict for {name sinks} $slow_sinks {
  set x 0.0
  set y 0.0
  foreach iterm $sinks {
    lassign [$iterm getAvgXY] ok pin_x pin_y
    set x [expr {$x + $pin_x}]
    set y [expr {$y + $pin_y}]
  }
  set x [dbu_to_um [expr {$x / [llength $sinks]}]]
  set y [dbu_to_um [expr {$y / [llength $sinks]}]]
  incr count
  # insert_buffer appends a number to the names that it is given.
  insert_buffer -buffer_cell $flow(eco_clock_buffer) -load_pins [dict get $slow_pins $name] \
    -location [list $x $y] -buffer_name eco_clock_$count -net_name eco_clock_${count}_net
  set leaf [[lindex $sinks 0] getNet]
  if {[$leaf getName] eq $name} {
    error "eco: insert_buffer left the sinks of $name on their net"
  }
  $leaf setSigType CLOCK
  puts [format "eco: clock net %s, %d sinks, buffer at %.1f %.1f um" $name [llength $sinks] $x $y]
}

# An SRAM input whose extracted slew comes near the macro's limit gets its
# own buffer just outside the keep-out of the pin edge, and so does an SRAM
# output whose load comes near its limit of 64 fF. On run r07 a 233 um wire
# on Metal2 loaded an output with 71 fF.
set count 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] isSpecial]} continue
    set name [$inst getName]/[[$iterm getMTerm] getName]
    if {[$iterm isInputSignal]} {
      set figure [get_property [get_pins $name] slew_max]
      if {$figure < $flow(eco_sram_slew_ns)} continue
      set loads [list -load_pins [get_pins $name]]
    } elseif {[$iterm isOutputSignal]} {
      set figure [net_load [get_full_name [get_nets -of_objects [get_pins $name]]]]
      if {$figure < $flow(eco_sram_load_pf)} continue
      set loads {}
    } else {
      continue
    }
    # Out from the macro edge nearest the pin
    lassign [pin_outside_point $iterm [expr {$flow(pin_keepout_um) + 2.0}]] x y
    incr count
    insert_buffer -buffer_cell $flow(eco_sram_buffer) -net [get_nets -of_objects [get_pins $name]] \
      {*}$loads -location [list $x $y] -buffer_name eco_sram_$count -net_name eco_sram_${count}_net
    puts [format "eco: %s at %.3f, buffer at %.1f %.1f um" $name $figure $x $y]
  }
}

# Slew, capacitance and fanout are repaired on the extracted wires, which
# can run longer than the global route that the last repair read. Long wires
# need no repeater of their own here, since their slew is known. The wires
# that the repairs add have no estimate in this session: the second round,
# on wires extracted again, repairs what the first round's buffers left.
# The timer counts an antenna diode in a net's fanout and sign-off does not.
# A net over the fanout limit only through its diodes, with every pin's
# slew inside the margin, is held from this repair, which would otherwise
# split it with buffers that the setup repair after it cannot time.
set held {}
foreach diode [get_cells -filter "ref_name == $flow(pin_diode)"] {
  set net [get_nets -of_objects [get_pins -of_objects $diode]]
  if {$net eq "" || [dict exists $held [get_full_name $net]]} continue
  set loads 0
  set diodes 0
  set slew 0.0
  foreach pin [get_pins -of_objects $net] {
    set slew [expr {max($slew, [get_property $pin slew_max])}]
    if {[get_property $pin direction] ne "input"} continue
    if {[get_property [get_cells -of_objects $pin] ref_name] eq $flow(pin_diode)} {
      incr diodes
    } else {
      incr loads
    }
  }
  if {$loads > $flow(eco_max_fanout) || $loads + $diodes <= $flow(eco_max_fanout)} continue
  if {$slew > (1.0 - $flow(slew_margin_pct) / 100.0) * $flow(eco_max_slew_ns)} continue
  dict set held [get_full_name $net] $net
}
if {[dict size $held]} {
  set_dont_touch [dict values $held]
}
puts "eco: [dict size $held] nets over the fanout limit only through their diodes held from repair_design"
repair_design -slew_margin $flow(slew_margin_pct) -cap_margin $flow(cap_margin_pct)
if {[dict size $held]} {
  unset_dont_touch [dict values $held]
}

# Setup is repaired with the input budgets counted as sign-off counts them
# at the slow corner, and hold with the budgets of both corners.
flow_input_reference slow
repair_timing -setup -setup_margin $flow(eco_setup_margin_ns) -repair_tns 100 -verbose
flow_input_reference both

repair_timing -hold -hold_margin $flow(eco_hold_margin_ns) -verbose

# SRAM pins whose nets the repairs split get their diodes again.
pin_diodes ${from}_pin_diode

# Only new and resized cells move in legalization.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists routed($name)]} continue
  if {[lindex $routed($name) 0] ne [[$inst getMaster] getName]} continue
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Wires of every net whose pins were added, resized or moved are routed again.
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists routed($name)] && $routed($name) eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    dict set touched [$net getName] $net
  }
}
# Nets that the clock repair rewired without changing a cell on them
foreach name $clock_repair_nets {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    dict set touched $name $net
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [llength [array names routed]] cells before, [llength [$block getInsts]] after, [dict size $touched] nets to route again"
global_route -end_incremental -allow_congestion

# =============================================================================
# Routing
# =============================================================================

set_routing_layers -signal $flow(signal_layers) -clock $flow(signal_layers)
set route_args [list -output_drc $flow(dir)/${from}_drc.rpt -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_args

antenna_repair_routed $route_args $flow(dir)/${from}_antenna_repair.rpt
check_antennas -report_file $flow(dir)/${from}_antenna.rpt

filler_placement $flow(fill_cells)
global_connect
check_placement -verbose
pin_diodes_report $flow(dir)/${from}_pin_diodes.rpt
flow_report_design eco
flow_save
