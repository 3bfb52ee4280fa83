# =============================================================================
# block_capture.tcl : netlist with one flip-flop holding its value
# =============================================================================

read_db $::env(SCAN_DB)
set block [ord::get_db_block]
set name $::env(SCAN_BLOCKED_FLOP)

set flop "NULL"
foreach inst [$block getInsts] {
  if {[string map {\\ {}} [$inst getName]] eq $name} {
    set flop $inst
  }
}
if {$flop eq "NULL" || [[$flop getMaster] findMTerm SCD] eq "NULL"} {
  error "block_capture: no scan flip-flop $name"
}

# D joins the flip-flop's own Q, so that a capture keeps the loaded bit while
# the chain still shifts through SCD.
set d [$flop findITerm D]
set q_net [[$flop findITerm Q] getNet]
$d disconnect
$d connect $q_net
puts "block_capture: D of $name joins its Q net [$q_net getName]"

write_verilog $::env(SCAN_NETLIST)
