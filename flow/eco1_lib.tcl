# =============================================================================
# eco1_lib.tcl : shared steps of change 1's stages
# =============================================================================

# The stages of change 1 edit a routed database, and the resizer, the
# legalizer and the incremental router visit cells and nets in the order of
# their table slots. Everything the scripts order is therefore ordered by
# name, never by a Tcl handle, since a handle spells the object's address,
# which follows the process's environment and the length of its working
# folder's path. The sessions also run with the kernel's address
# randomization off and a fixed environment (the Makefile's ECO1_OPENROAD).
# Everything but detailed routing runs on one thread, so that no helper
# thread's use of memory can move the addresses. Detailed routing keeps the
# flow's thread count, on which its result depends. This file is sourced
# ahead of flow_begin, which sets the thread count.
set flow(route_threads) $flow(threads)
set flow(threads) 1

proc eco1_detailed_route {args} {
  global flow
  set_thread_count $flow(route_threads)
  detailed_route {*}$args
  set_thread_count $flow(threads)
}

# =============================================================================
# Layout before the edits
# =============================================================================

# Master and place of every cell, and the pins of every net, as routed
proc eco1_record_layout {} {
  global routed pins_before
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    set routed([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set pins_before([$net getName]) [lsort [lmap iterm [$net getITerms] {
      list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
  }
}

# =============================================================================
# Legalization
# =============================================================================

# Only new and resized cells move in legalization.
proc eco1_place_new_cells {} {
  global routed
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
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

# =============================================================================
# Routing
# =============================================================================

# Nets whose pins were added, removed, resized or moved lose their wires,
# and their names are returned in order.
proc eco1_clear_touched_nets {} {
  global routed pins_before
  set touched {}
  foreach net [[ord::get_db_block] getNets] {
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
  return [lsort [dict keys $touched]]
}

# Global and detailed routing of the cleared nets, antenna repair and fill
proc eco1_route {} {
  global flow
  global_route -end_incremental -allow_congestion

  set_routing_layers -signal $flow(signal_layers) -clock $flow(signal_layers)
  set route_args [list -output_drc $flow(dir)/drc.rpt -droute_end_iter 64 -verbose 1]
  eco1_detailed_route {*}$route_args

  set round 0
  while {[check_antennas] && $round < 3} {
    repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin $flow(antenna_margin)
    eco1_place_new_cells
    global_connect
    eco1_detailed_route {*}$route_args
    incr round
  }
  check_antennas -report_file $flow(dir)/antenna.rpt

  filler_placement $flow(fill_cells)
  global_connect
  check_placement -verbose
}
