# =============================================================================
# cts.tcl : clock trees and timing repair of chevrotain
# =============================================================================

source flow/lib.tcl
flow_begin cts place
flow_read_sdc
set_dont_use $flow(dont_use)
set_routing_layers -signal $flow(signal_layers)
flow_set_clock_rc
estimate_parasitics -placement

set block [ord::get_db_block]
set register_pins {}
foreach pin [sta::all_registers -clock_pins] {
  dict set register_pins $pin 1
}

proc is_register_pin {iterm} {
  global register_pins
  set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  return [expr {$pin ne "NULL" && $pin ne "" && [dict exists $register_pins $pin]}]
}

# =============================================================================
# Procedures
# =============================================================================

# Items are lists {iterm x y}, with the place in dbu.
proc pin_item {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $iterm $x $y]
}

# Groups of at most capacity items, split further where a group's box has a
# half perimeter over the span.
proc groups_of {items capacity span} {
  set count [expr {([llength $items] + $capacity - 1) / $capacity}]
  if {$count == 1 && [llength $items] > 1 && [half_perimeter $items] > [um_to_dbu $span]} {
    set count 2
  }
  set groups {}
  foreach group [split_by_place $items $count] {
    if {$count > 1 && [llength $group] > 1 && [half_perimeter $group] > [um_to_dbu $span]} {
      lappend groups {*}[groups_of $group $capacity $span]
    } else {
      lappend groups $group
    }
  }
  return $groups
}

proc half_perimeter {items} {
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

proc centroid {items} {
  set sum_x 0
  set sum_y 0
  foreach item $items {
    incr sum_x [lindex $item 1]
    incr sum_y [lindex $item 2]
  }
  return [list [expr {$sum_x / [llength $items]}] [expr {$sum_y / [llength $items]}]]
}

proc clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

proc move_items {items net} {
  foreach item $items {
    set iterm [lindex $item 0]
    $iterm disconnect
    $iterm connect $net
  }
}

# Places a buffer at the center of the items it drives and returns it as an
# item of the level above.
proc drive_items {master name items} {
  set buffer [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  move_items $items [clock_net ${name}_net]
  [$buffer findITerm X] connect [[lindex $items 0 0] getNet]
  lassign [centroid $items] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return [list [$buffer findITerm A] $x $y]
}

# =============================================================================
# SRAM clock pins
# =============================================================================

# The SRAM clock pins leave the tree while it is built and are tapped from
# its upper levels afterwards, ahead of the registers.
set sram_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set iterm [$inst findITerm A_CLK]
  lappend sram_pins [list $iterm [$iterm getNet]]
  $iterm disconnect
}

# =============================================================================
# Trees
# =============================================================================

# Every register sits exactly seven cells below its clock port: root,
# center, branch, twig, a clock gate or its ungated stand-in, the gate's
# buffer and a leaf buffer. The kit's clock gate with a test enable has a
# drive of one, so each gate drives only the buffer beside it. A gate whose
# registers lie apart is cloned by place, one clone for each gate buffer.
set clones 0
foreach clock {clk axil_clk} {
  set port [$block findBTerm $clock]
  set port_net [$port getNet]
  set gates {}
  set ungated {}
  foreach iterm [$port_net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {$master eq "sg13g2_slgcp_1"} {
      lappend gates $inst
    } elseif {[is_register_pin $iterm]} {
      lappend ungated [pin_item $iterm]
    } else {
      error "cts: $clock drives [$inst getName] ($master), which is neither a gate nor a register"
    }
  }
  set leaf_count 0
  set buffer_count 0

  # Clock gates and their clones
  set gate_items {}
  foreach gate $gates {
    set gated_net [[$gate findITerm GCLK] getNet]
    set registers {}
    foreach iterm [$gated_net getITerms] {
      if {![$iterm isInputSignal]} continue
      if {![is_register_pin $iterm]} {
        error "cts: the gate [$gate getName] drives [[$iterm getInst] getName], which is not a register"
      }
      lappend registers [pin_item $iterm]
    }
    set leaves {}
    foreach group [groups_of $registers $flow(cts_leaf_registers) $flow(cts_leaf_span_um)] {
      lappend leaves [drive_items $flow(cts_leaf_buffer) ${clock}_leaf_$leaf_count $group]
      incr leaf_count
    }
    set index 0
    foreach group [groups_of $leaves $flow(cts_gate_leaves) $flow(cts_gate_span_um)] {
      set buffer [drive_items $flow(cts_gate_buffer) ${clock}_gate_buffer_$buffer_count $group]
      incr buffer_count
      if {$index == 0} {
        set cell $gate
        move_items [list $buffer] $gated_net
      } else {
        set cell [odb::dbInst_create $block [$gate getMaster] clock_gate_clone_$clones]
        foreach pin {GATE SCE} {
          [$cell findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        move_items [list $buffer] [clock_net clock_gate_clone_${clones}_gclk]
        [$cell findITerm GCLK] connect [[lindex $buffer 0] getNet]
        incr clones
      }
      lassign $buffer - x y
      $cell setLocation $x $y
      $cell setPlacementStatus PLACED
      lappend gate_items [list [$cell findITerm CLK] $x $y]
      incr index
    }
  }

  # Ungated registers, behind a buffer in the place of a gate
  set leaves {}
  foreach group [groups_of $ungated $flow(cts_leaf_registers) $flow(cts_leaf_span_um)] {
    lappend leaves [drive_items $flow(cts_leaf_buffer) ${clock}_leaf_$leaf_count $group]
    incr leaf_count
  }
  set index 0
  foreach group [groups_of $leaves $flow(cts_gate_leaves) $flow(cts_gate_span_um)] {
    set buffer [drive_items $flow(cts_gate_buffer) ${clock}_gate_buffer_$buffer_count $group]
    incr buffer_count
    lappend gate_items [drive_items $flow(cts_ungated_buffer) ${clock}_ungated_$index [list $buffer]]
    incr index
  }

  # Twigs, branches and centers. Branches take one load fewer than the
  # limit, so that every branch can tap an SRAM.
  set items $gate_items
  foreach {level capacity span master} $flow(cts_levels) {
    set next {}
    set index 0
    foreach group [groups_of $items $capacity $span] {
      lappend next [drive_items $master ${clock}_${level}_$index $group]
      incr index
    }
    set items $next
  }
  if {[llength $items] > 8} {
    error "cts: $clock has [llength $items] centers"
  }

  # The root stands beside the port and drives the trunk to the centers.
  set root [odb::dbInst_create $block [[ord::get_db] findMaster $flow(cts_root_buffer)] ${clock}_root]
  move_items $items [clock_net ${clock}_root_net]
  [$root findITerm X] connect [[lindex $items 0 0] getNet]
  [$root findITerm A] connect $port_net
  set box [$port getBBox]
  $root setLocation [expr {[$box xMax] + [um_to_dbu $flow(cts_root_offset_um)]}] [$box yMin]
  $root setPlacementStatus PLACED
  puts [format "cts: %s tree, %d centers, %d gates and stand-ins, %d leaves, %d ungated registers" \
    $clock [llength $items] [llength $gate_items] $leaf_count [llength $ungated]]
}
puts "cts: $clones gate clones"

# The trunk nets are routed like every other net, at the layers' own width
# and spacing on Metal2 to Metal5. On run r13 a rule of double width and
# spacing on them stopped the second repair round with DRT-0206, and the
# extraction read clk 0.35 ns faster than the global route, which estimates
# every wire at the layer's own width (specification, section 5.4).

# The scan enable tree is built again over the gates and their clones, so
# that no clone hangs on a leaf of the tree built at placement.
source flow/scan_enable.tcl

global_connect
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set ::clock_tree_built 1

# =============================================================================
# Latencies
# =============================================================================

proc mean_latency {clock} {
  return [mean_clock_arrival $clock slow]
}

# Clock latency at a pin at the slow corner, in ns, midway between early and
# late.
proc pin_latency {pin_name clock} {
  sta::worst_slack_cmd max
  set vertex [lindex [[get_pins $pin_name] vertices] 0]
  set times [::clock_arrival::at_vertex $vertex rise 1]
  if {![dict exists $times $clock slow]} {
    return ""
  }
  return [sta::time_sta_ui [dict get $times $clock slow]]
}

# =============================================================================
# SRAM taps
# =============================================================================

# Each SRAM clock pin gets a buffer beside it, fed from the nearest branch or
# twig with room for one more load whose latency lies the set amount ahead of
# the registers' mean.
set channel [open $flow(dir)/latency.rpt w]
set target [expr {[mean_latency clk] - $flow(sram_clock_early_ns)}]
set candidates {}
foreach inst [$block getInsts] {
  if {![regexp {^clk_(branch|twig)_\d+$} [$inst getName]]} continue
  set net [[$inst findITerm X] getNet]
  set latency [pin_latency [$inst getName]/X clk]
  lappend candidates [list $inst $net $latency]
}
puts $channel [format "SRAM target %.3f ns, %d tree nets" $target [llength $candidates]]

# Picks the nearest tree net whose latency lies the given amount ahead of
# the target and that has room for one more load.
proc pick_tap {candidates pin_x pin_y wanted} {
  set best ""
  set best_cost 1e30
  foreach candidate $candidates {
    lassign $candidate driver net latency
    if {[llength [$net getITerms]] > 8} continue
    set ahead [expr {$wanted - $latency}]
    if {$ahead < 0.0 || $ahead > 0.6} continue
    set box [$driver getBBox]
    set distance [dbu_to_um [expr {abs([$box xMin] - $pin_x) + abs([$box yMin] - $pin_y)}]]
    set cost [expr {$distance + 400 * abs($ahead - 0.2)}]
    if {$cost < $best_cost} {
      set best $candidate
      set best_cost $cost
    }
  }
  return $best
}

set taps {}
set tap_index 0
foreach entry $sram_pins {
  lassign $entry iterm old_net
  set inst [$iterm getInst]
  set box [$iterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best [pick_tap $candidates $pin_x $pin_y $target]
  if {$best eq ""} {
    error "cts: no tree net for the clock of [$inst getName]"
  }
  set name sram_clock_tap_$tap_index
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $flow(cts_sram_buffer)] $name]
  set tap_net [clock_net ${name}_net]
  [$buffer findITerm A] connect [lindex $best 1]
  [$buffer findITerm X] connect $tap_net
  $iterm connect $tap_net
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  if {[llength [$old_net getITerms]] == 0 && [llength [$old_net getBTerms]] == 0} {
    odb::dbNet_destroy $old_net
  }
  lappend taps [list $iterm $buffer $pin_x $pin_y [lindex $best 2]]
  incr tap_index
}
global_connect
detailed_placement
estimate_parasitics -placement

# One correction per tap: the tap moves to a tree net earlier or later by
# the error that the first choice left.
foreach tap $taps {
  lassign $tap iterm buffer pin_x pin_y chosen
  set name [[$iterm getInst] getName]/A_CLK
  set error [expr {[pin_latency $name clk] - $target}]
  if {abs($error) < 0.08} continue
  set best [pick_tap $candidates $pin_x $pin_y [expr {$chosen - $error + 0.2}]]
  if {$best eq ""} continue
  set input [$buffer findITerm A]
  $input disconnect
  $input connect [lindex $best 1]
}
estimate_parasitics -placement

# =============================================================================
# Balance
# =============================================================================

# Each level is balanced by size from the top down, against a target at the
# level's upper quartile of output arrivals. A buffer whose output clock
# arrives early is made one size smaller, so that early groups are delayed
# rather than late ones driven harder: on run r13 a median target and free
# upsizing made 1,093 of the 2,303 leaf buffers sg13g2_buf_16. A late buffer
# may grow one size above the level's own, and a buffer is grown again where
# its output slew passes the limit. A buffer that drives an SRAM tap is not
# made smaller, since the tap's latency was set against it. The SRAM taps
# are on the tree by then, so their loads count.
# Late clock arrival at a pin in ns, quicker to read than pin_latency
proc late_arrival {pin_name} {
  set vertex [lindex [[get_pins $pin_name] vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
  if {$path eq "" || $path eq "NULL"} {
    error "late_arrival: no clock arrives at $pin_name"
  }
  return [sta::time_sta_ui [$path arrival]]
}

proc drives_tap {inst} {
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    if {[string match sram_clock_tap_* [[$iterm getInst] getName]]} {
      return 1
    }
  }
  return 0
}

proc balance_level {clock level} {
  global flow
  set sizes $flow(cts_balance_sizes)
  set block [ord::get_db_block]
  set buffers {}
  foreach inst [$block getInsts] {
    if {[regexp "^${clock}_${level}_\\d+\$" [$inst getName]]} {
      lappend buffers $inst
    }
  }
  if {![llength $buffers]} {
    return 0
  }
  set largest [expr {min([lsearch $sizes [[[lindex $buffers 0] getMaster] getName]] + 1, [llength $sizes] - 1)}]
  set changed 0
  set target ""
  foreach round {1 2 3} {
    sta::worst_slack_cmd max
    set arrivals {}
    foreach inst $buffers {
      lappend arrivals [late_arrival [$inst getName]/X]
    }
    if {$target eq ""} {
      set sorted [lsort -real $arrivals]
      set target [lindex $sorted [expr {(3 * [llength $sorted]) / 4}]]
    }
    set moves 0
    foreach inst $buffers arrival $arrivals {
      set offset [expr {$arrival - $target}]
      if {abs($offset) < $flow(cts_balance_tolerance_ns)} continue
      set old [[$inst getMaster] getName]
      set index [expr {[lsearch $sizes $old] + ($offset < 0 ? -1 : 1)}]
      if {$index < 0 || $index > $largest} continue
      if {$offset < 0 && [drives_tap $inst]} continue
      replace_cell [$inst getName] [lindex $sizes $index]
      incr moves
    }
    sta::worst_slack_cmd max
    foreach inst $buffers {
      set master [[$inst getMaster] getName]
      set index [lsearch $sizes $master]
      while {[get_property [get_pins [$inst getName]/X] slew_max] > $flow(cts_balance_slew_ns) \
          && $index < [llength $sizes] - 1} {
        incr index
        replace_cell [$inst getName] [lindex $sizes $index]
        sta::worst_slack_cmd max
      }
    }
    incr changed $moves
    if {$moves == 0} break
  }
  return $changed
}

foreach clock {clk axil_clk} {
  foreach level {center branch twig gate_buffer leaf} {
    puts "cts: $clock [balance_level $clock $level] size changes on level $level"
  }
}

# =============================================================================
# Insertion delays
# =============================================================================

flow_match_clock_means $channel $flow(axil_clk_offset_ns)

foreach entry $sram_pins {
  set iterm [lindex $entry 0]
  set name [[$iterm getInst] getName]/A_CLK
  puts $channel [format "%-36s %.3f ns" $name [pin_latency $name clk]]
}
puts $channel [format "final    clk %.3f ns  axil_clk %.3f ns" [mean_latency clk] [mean_latency axil_clk]]
close $channel
puts [exec cat $flow(dir)/latency.rpt]
flow_report_clock_means trees
flow_save trees

# =============================================================================
# Timing repair
# =============================================================================

# The constraints are read again with the tree built, so that the port
# budgets count from the registers' mean clock arrival.
flow_read_sdc 1
flow_set_clock_rc
estimate_parasitics -placement
flow_report_timing before_repair

repair_design -slew_margin $flow(slew_margin_pct) -cap_margin $flow(cap_margin_pct) \
  -max_wire_length $flow(max_wire_um)
repair_timing -setup -setup_margin $flow(setup_margin_ns) -repair_tns 100 -verbose
repair_timing -hold -hold_margin $flow(hold_margin_ns) -verbose
global_connect
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_clock_skew > $flow(dir)/cts.skew.rpt
flow_report_design cts
flow_report_timing cts
flow_report_clock_means cts
report_check_types -max_slew -max_capacitance -max_fanout -violators > $flow(dir)/cts.drv.rpt
flow_save
