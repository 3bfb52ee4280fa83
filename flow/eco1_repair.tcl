# =============================================================================
# eco1_repair.tcl : timing repair of change 1 on its extracted wires
# =============================================================================

source flow/lib.tcl
source flow/budgets.tcl
source flow/eco1_lib.tcl
flow_begin repair patch
flow_read_sdc 1
set_dont_use $flow(dont_use)

# Setup is repaired on the patch's own extraction (flow/eco1_extract.tcl).
# The rerouted wires slow some old paths too: on the sixth trial a clock
# gate enable of the scheduler went from +0.20 to +0.08 ns with no new pin
# on its nets. Cells on such paths are sized in place, and nothing is
# buffered, so the nets keep their pins. Hold is left as routed, since the
# patch moved the worst hold slack by 0.001 ns at most.
read_spef -corner slow $flow(dir)/patch_extracted.slow.spef
read_spef -corner fast $flow(dir)/patch_extracted.fast.spef
set flow(eco1_setup_margin_ns) 0.12
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set routed([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation]]
}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set pins_before([$net getName]) [lsort [lmap iterm [$net getITerms] {
    list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
}
flow_report_timing eco1_extracted

remove_fillers
global_route -start_incremental
flow_input_reference slow
repair_timing -setup -setup_margin $flow(eco1_setup_margin_ns) -repair_tns 100 -sequence "sizeup,swap"
flow_input_reference both

# Only new and resized cells move in legalization.
proc place_new_cells {} {
  global block routed
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![info exists routed($name)] || [lindex $routed($name) 0] ne [[$inst getMaster] getName]} continue
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}
place_new_cells
flow_report_timing eco1_repaired

# Nets whose pins were added, resized or moved are routed again.
set touched {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  set pins [lsort [lmap iterm [$net getITerms] {
    list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
  set changed [expr {![info exists pins_before($name)] || $pins_before($name) ne $pins}]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![info exists routed([$inst getName])] || $routed([$inst getName]) ne
        [list [[$inst getMaster] getName] [$inst getLocation]]} {
      set changed 1
    }
  }
  if {$changed} {
    dict set touched $name $net
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco1_repair: [dict size $touched] nets to route again"
global_route -end_incremental -allow_congestion

set_routing_layers -signal $flow(signal_layers) -clock $flow(signal_layers)
set route_args [list -output_drc $flow(dir)/drc.rpt -droute_end_iter 64 -verbose 1]
eco1_detailed_route {*}$route_args
set round 0
while {[check_antennas] && $round < 3} {
  repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin $flow(antenna_margin)
  place_new_cells
  global_connect
  eco1_detailed_route {*}$route_args
  incr round
}
check_antennas -report_file $flow(dir)/antenna.rpt
filler_placement $flow(fill_cells)
global_connect
check_placement -verbose
flow_report_design eco1_repair

# Cells resized here, for the record and the layout picture
set resized {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists routed($name)] && [lindex $routed($name) 0] ne [[$inst getMaster] getName]} {
    lappend resized $name
  }
}
set channel [open $flow(dir)/resized.txt w]
puts -nonewline $channel [join [lsort $resized] \n]
close $channel
puts "eco1_repair: [llength $resized] cells resized"
flow_save
