# =============================================================================
# extract.tcl : parasitics of the routed wires for the repair after routing
# =============================================================================

# The extraction runs in a session of its own, since it drops the router's
# patches from the database that it reads.
source flow/lib.tcl
source flow/parasitics.tcl
set from [expr {[info exists ::env(ECO_FROM)] ? $::env(ECO_FROM) : "route"}]
flow_begin eco $from
flow_read_sdc 1
flow_extract $flow(dir)/${from}_extracted
flow_report_timing ${from}_extracted
flow_report_clock_means ${from}_extracted
report_check_types -max_slew -max_capacitance -max_fanout -violators > $flow(dir)/${from}_extracted.drv.rpt
