# =============================================================================
# eco1_extract.tcl : parasitics of the routed patch for its repair
# =============================================================================

# The extraction runs in a session of its own, since it drops the router's
# patches from the database that it reads.
source flow/lib.tcl
source flow/parasitics.tcl
flow_begin repair patch
flow_read_sdc 1
flow_extract $flow(dir)/patch_extracted
flow_report_timing patch_extracted
