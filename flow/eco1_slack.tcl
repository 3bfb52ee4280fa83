# =============================================================================
# eco1_slack.tcl : cells on the base's near-critical paths
# =============================================================================

source flow/lib.tcl
source flow/budgets.tcl
flow_begin patch base
flow_read_sdc 1
read_spef -corner slow $flow(build)/base/base.slow.spef
read_spef -corner fast $flow(build)/base/base.fast.spef
flow_input_reference slow

# A new load on a net of these cells would slow a path that has little to
# spare, so the cones copy these cells instead of reading their nets.
set flow(eco1_critical_ns) 0.35
set names {}
foreach pin [get_pins -hierarchical -filter "direction == output"] {
  set slack [get_property $pin slack_max]
  if {![string is double -strict $slack] || $slack > $flow(eco1_critical_ns)} continue
  lappend names [get_full_name [get_cells -of_objects $pin]]
}
set names [lsort -unique $names]
if {![llength $names]} {
  error "eco1_slack: no cell within $flow(eco1_critical_ns) ns of failing"
}
set channel [open $flow(dir)/critical.txt w]
puts $channel [join $names \n]
close $channel
puts "eco1_slack: [llength $names] cells within $flow(eco1_critical_ns) ns of failing"
