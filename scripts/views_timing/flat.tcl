# =============================================================================
# flat.tcl : port slacks of the final database at one corner and mode
# =============================================================================

source flow/views_lib.tcl
source scripts/views_timing/slacks.tcl

set corner [views_env TIMING_CORNER {slow fast}]
set mode [views_env TIMING_MODE {func shift capture}]
set constraints [views_env TIMING_CONSTRAINTS {committed handoff}]
views_read_corner $corner

if {$constraints eq "committed"} {
  views_read_mode $mode
} else {
  set ::chevrotain_corner $corner
  read_sdc $flow(views)/$flow(design).$mode.sdc
}
write_port_slacks $::env(TIMING_OUT)
