# =============================================================================
# route.tcl : detailed routing of chevrotain
# =============================================================================

source flow/lib.tcl
source flow/antennas.tcl
flow_begin route grt
flow_read_sdc 1

set_routing_layers -signal $flow(signal_layers) -clock $flow(signal_layers)
set route_args [list -output_drc $flow(dir)/drc.rpt -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_args

# Diodes where the routed wires come near the antenna limits, then filler
# in the space that is left
antenna_repair_routed $route_args $flow(dir)/antenna_repair.rpt
filler_placement $flow(fill_cells)
global_connect
check_antennas -report_file $flow(dir)/antenna.rpt
flow_save
