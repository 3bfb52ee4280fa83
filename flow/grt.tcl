# =============================================================================
# grt.tcl : global routing, antennas and repair of chevrotain
# =============================================================================

source flow/lib.tcl
flow_begin grt cts
flow_read_sdc 1
set_dont_use $flow(dont_use)
source flow/diodes.tcl

# =============================================================================
# Diodes at the SRAM pins
# =============================================================================

pin_diodes grt_pin_diode
detailed_placement
global_connect

# =============================================================================
# Global routing
# =============================================================================

# Metal2 is held back most, since crowding it slows detailed routing.
set_routing_layers -signal $flow(signal_layers) -clock $flow(signal_layers)
foreach {layer adjustment} $flow(grt_adjustment) {
  set_global_routing_layer_adjustment $layer $adjustment
}

pin_access
global_route -congestion_iterations 50 -allow_congestion \
  -congestion_report_file $flow(dir)/congestion.rpt -verbose
estimate_parasitics -global_routing
flow_report_timing global_route
flow_report_clock_means global_route

# =============================================================================
# Repair
# =============================================================================

repair_design -slew_margin $flow(slew_margin_pct) -cap_margin $flow(cap_margin_pct) \
  -max_wire_length $flow(max_wire_um)
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion
estimate_parasitics -global_routing

repair_timing -setup -setup_margin $flow(setup_margin_ns) -repair_tns 100
repair_timing -hold -hold_margin $flow(hold_margin_ns)
global_route -start_incremental
pin_diodes grt_repair_pin_diode
detailed_placement
global_connect
global_route -end_incremental -allow_congestion \
  -congestion_report_file $flow(dir)/congestion_repaired.rpt

repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin $flow(antenna_margin)
check_placement -verbose
check_antennas -report_file $flow(dir)/antenna.rpt
pin_diodes_report $flow(dir)/pin_diodes.rpt

# =============================================================================
# Filler
# =============================================================================

# Filler cells without decap go in ahead of detailed routing.
filler_placement $flow(fill_cells)
global_connect
estimate_parasitics -global_routing

flow_report_design grt
flow_report_timing grt
flow_report_clock_means grt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $flow(dir)/grt.drv.rpt
flow_save
