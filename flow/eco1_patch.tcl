# =============================================================================
# eco1_patch.tcl : change 1 placed and routed into the final database
# =============================================================================

source flow/lib.tcl
source flow/budgets.tcl
source flow/eco1_lib.tcl
flow_begin patch base
flow_read_sdc 1
set_dont_use $flow(dont_use)

# The patch reads the cones that flow/eco1_diff.py wrote. Repairs hold the
# release goals of +0.10 ns setup and +0.04 ns hold with the margins of the
# base's repair after routing.
source $flow(dir)/cones.tcl
set flow(eco1_setup_margin_ns) 0.14
set flow(eco1_hold_margin_ns)  0.07
set block [ord::get_db_block]
set db [ord::get_db]

# Names from the netlist keep their brackets, which the database escapes.
proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
  }
  return $inst
}

proc net_sinks {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"} continue
    incr count
  }
  return $count
}

eco1_record_layout
remove_fillers
global_route -start_incremental

# =============================================================================
# Netlist
# =============================================================================

# Cells of the base's near-critical paths, as flow/eco1_slack.tcl listed them
set channel [open $flow(dir)/critical.txt]
foreach name [split [read $channel] \n] {
  if {$name ne ""} {
    dict set critical [string map {\\ ""} $name] 1
  }
}
close $channel

# A net of the layout and the nets that repeat it through buffers, leaving
# out the buffers of near-critical paths. On the fifth trial a tap on such a
# buffer took a clock gate enable from +0.20 to +0.08 ns.
proc buffer_family {net} {
  global critical
  set family [list $net]
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue next]
    foreach iterm [$next getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
      if {[dict exists $critical [string map {\\ ""} [$inst getName]]]} continue
      set output [[$inst findITerm X] getNet]
      if {$output ne "NULL" && [lsearch -exact $family $output] < 0} {
        lappend family $output
        lappend queue $output
      }
    }
  }
  return $family
}

# Inputs of the cones: nets of the layout found by their driver or port.
# New loads go first on the net of the driver's buffer tree that has the
# fewest loads.
set leaves {}
foreach entry $eco1_nets {
  lassign $entry name kind owner pin
  if {$kind eq "port"} {
    set bterm [$block findBTerm $owner]
    if {$bterm eq "NULL"} {
      set bterm [$block findBTerm [string map {[ \\[ ] \\]} $owner]]
    }
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      error "eco1_patch: no port $owner"
    }
    set patch_net($name) [$bterm getNet]
  } else {
    set inst [find_inst $owner]
    if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL" || [[$inst findITerm $pin] getNet] eq "NULL"} {
      error "eco1_patch: no net on $owner/$pin"
    }
    set best ""
    foreach net [buffer_family [[$inst findITerm $pin] getNet]] {
      set sinks [net_sinks $net]
      if {$best eq "" || $sinks < $best_sinks} {
        set best $net
        set best_sinks $sinks
      }
    }
    set patch_net($name) $best
    dict set leaves $name $best_sinks
  }
}

# New cells and the nets between them
set count 0
set new_cells {}
foreach entry $eco1_cells {
  lassign $entry name master connections
  set inst [odb::dbInst_create $block [$db findMaster $master] eco1_cell_[incr count]]
  lappend new_cells $inst
  foreach {pin net_name} $connections {
    if {![info exists patch_net($net_name)]} {
      set patch_net($net_name) [odb::dbNet_create $block eco1_net_[llength [array names patch_net]]]
    }
    [$inst findITerm $pin] connect $patch_net($net_name)
  }
}

# Changed ends move to the new cones. A clock gate's clones share its
# enable, so they move with it.
set old_nets {}
set moved 0
foreach entry $eco1_ends {
  lassign $entry owner pin net_name
  set inst [find_inst $owner]
  if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL"} {
    error "eco1_patch: no pin $owner/$pin"
  }
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  set iterms [list $iterm]
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    set originals 0
    foreach other [$old getITerms] {
      set other_inst [$other getInst]
      if {[[$other_inst getMaster] getName] ne "sg13g2_slgcp_1" || [[$other getMTerm] getName] ne "GATE"} continue
      if {[string match clock_gate_clone_* [$other_inst getName]]} {
        lappend iterms $other
      } else {
        incr originals
      }
    }
    if {$originals != 1} {
      error "eco1_patch: $originals clock gates share the enable of $owner"
    }
  }
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $patch_net($net_name)
    dict set end_pins $iterm 1
    incr moved
  }
  lappend old_nets $old
}
puts "eco1_patch: [llength $new_cells] cells added, $moved pins moved to them"

# Gates left without a load are swept, back to the registers. Antenna
# diodes on a swept net go with it. The nets are taken in name order: a
# sort of their Tcl handles, which spell the address, followed the length
# of the working folder's path, and the order of the deletions decides
# which table slots the new cells of the repairs take.
set removed {}
while {[llength $old_nets]} {
  set next {}
  foreach name [lsort -unique [lmap net $old_nets {$net getName}]] {
    set net [$block findNet $name]
    if {[net_sinks $net]} continue
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} continue
    set master [$driver getMaster]
    if {[$master isBlock] || [regexp {_(s?dfrbp|dll|dlh|s?lgcp)} [$master getName]]} continue
    set dead 1
    foreach iterm [$driver getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [net_sinks [$iterm getNet]]} {
        set dead 0
      }
    }
    if {!$dead} continue
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend next [$iterm getNet]
      }
    }
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      if {[$iterm isInputSignal] && [[$load getMaster] getName] eq "sg13g2_antennanp"} {
        lappend removed [$load getName]
        odb::dbInst_destroy $load
      }
    }
    lappend removed [$driver getName]
    odb::dbInst_destroy $driver
  }
  set old_nets $next
}
foreach net [$block getNets] {
  if {![$net isSpecial] && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
puts "eco1_patch: [llength $removed] cells swept"
global_connect

# =============================================================================
# Placement
# =============================================================================

# Each new cell starts at the mean of the new cells and changed ends that it
# connects to, so that a cone gathers at the registers that it feeds. Pins
# on the layout's own nets are left out: on a first trial they spread the
# cones over the wires to their inputs, and the unbuffered new nets missed
# setup by 0.7 ns once routed.
proc mean_of_new_neighbours {inst} {
  global place end_pins
  set x 0.0
  set y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst} continue
      if {[info exists place($other_inst)]} {
        if {![llength $place($other_inst)]} continue
        lassign $place($other_inst) other_x other_y
      } elseif {[dict exists $end_pins $other]} {
        lassign [$other getAvgXY] found other_x other_y
        if {!$found} continue
      } else {
        continue
      }
      set x [expr {$x + $other_x}]
      set y [expr {$y + $other_y}]
      incr count
    }
  }
  if {!$count} {
    return {}
  }
  return [list [expr {round($x / $count)}] [expr {round($y / $count)}]]
}

foreach inst $new_cells {
  set place($inst) {}
}
for {set pass 0} {$pass < 12} {incr pass} {
  foreach inst $new_cells {
    set position [mean_of_new_neighbours $inst]
    if {[llength $position]} {
      set place($inst) $position
    }
  }
}
foreach inst $new_cells {
  if {![llength $place($inst)]} {
    error "eco1_patch: [$inst getName] reaches no changed end"
  }
  $inst setLocation {*}$place($inst)
  $inst setPlacementStatus PLACED
}

# A layout net feeds its new loads through a buffer of its own beside the
# driver, unless it has one new load right beside the driver. The buffer's
# net is new, so the repair below may buffer it along its length, while the
# old loads keep their wire and see one small pin more. On the second trial
# five new loads on the net of an sg13g2_inv_1 took an old path to
# u_axil.response_data[11] from above +0.35 to +0.06 ns, and on the third
# one load 90 um away took it to -0.24 ns.
set flow(eco1_fanout)      8
set flow(eco1_tap_span_um) 20
set flow(eco1_tap_buffer)  sg13g2_buf_1
set taps 0
set tap_cells {}
dict for {name sinks} $leaves {
  set net $patch_net($name)
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[info exists place([$iterm getInst])] || [dict exists $end_pins $iterm]} {
      lappend loads $iterm
    }
  }
  if {$driver eq "" || ![llength $loads]} continue
  lassign [$driver getAvgXY] found driver_x driver_y
  set span 0.0
  foreach iterm $loads {
    set inst [$iterm getInst]
    if {[info exists place($inst)]} {
      lassign $place($inst) x y
    } else {
      lassign [$iterm getAvgXY] found x y
    }
    set span [expr {max($span, [dbu_to_um [expr {abs($x - $driver_x) + abs($y - $driver_y)}]])}]
  }
  if {[llength $loads] == 1 && $span <= $flow(eco1_tap_span_um) && $sinks < $flow(eco1_fanout)} continue
  if {$sinks >= $flow(eco1_fanout)} {
    error "eco1_patch: the net of $name already has $flow(eco1_fanout) loads"
  }
  set tap [odb::dbInst_create $block [$db findMaster $flow(eco1_tap_buffer)] eco1_tap_[incr taps]]
  set tap_net [odb::dbNet_create $block eco1_tap_${taps}_net]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $tap_net
  }
  [$tap findITerm A] connect $net
  [$tap findITerm X] connect $tap_net
  $tap setLocation $driver_x $driver_y
  $tap setPlacementStatus PLACED
  lappend tap_cells $tap
}
set new_cells [concat $tap_cells $new_cells]
global_connect
puts "eco1_patch: $taps taps on layout nets"

eco1_place_new_cells

# =============================================================================
# Repair
# =============================================================================

write_db $flow(dir)/edited.odb

# The base's extracted wires time every net that they hold, and the new
# nets are estimated from placement. Without the extraction, the estimate
# read the clk tree 0.75 ns slower than sign-off.
estimate_parasitics -placement
read_spef -corner slow $flow(build)/base/base.slow.spef
read_spef -corner fast $flow(build)/base/base.fast.spef
flow_report_timing eco1_edited

# Repairs may size and buffer only the new nets and the cells on them, so
# that the rest of the block keeps the cells and wires that were signed
# off. The resizer buffers no net whose loads it may not touch, so the old
# cells on new nets stay free.
set held_insts {}
set held_nets {}
set free_insts {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] eq "CLOCK"} continue
  set new 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [info exists routed([[$iterm getInst] getName])]} {
      set new 0
    }
  }
  if {$new} {
    foreach iterm [$net getITerms] {
      dict set free_insts [[$iterm getInst] getName] 1
    }
  } else {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
foreach inst [$block getInsts] {
  if {![info exists routed([$inst getName])] || [dict exists $free_insts [$inst getName]]} continue
  $inst setDoNotTouch 1
  lappend held_insts $inst
}

repair_design -slew_margin $flow(slew_margin_pct) -cap_margin $flow(cap_margin_pct) \
  -max_wire_length $flow(max_wire_um)
foreach net $held_nets {
  $net setDoNotTouch 0
}

# Timing is repaired on the base's extraction for the old nets and on
# estimates for the new ones: repair_design above estimated every net, and
# on those estimates the old paths read 1.5 ns short where the extraction
# left them 0.14 ns to spare. Only new cells are sized, since sizing a cell
# on a held net stops the resizer (ODB-0372), and the new nets were
# buffered above.
read_spef -corner slow $flow(build)/base/base.slow.spef
read_spef -corner fast $flow(build)/base/base.fast.spef
flow_input_reference slow
repair_timing -setup -setup_margin $flow(eco1_setup_margin_ns) -sequence "sizeup,swap"
flow_input_reference both
repair_timing -hold -hold_margin $flow(eco1_hold_margin_ns) -skip_buffer_removal -skip_gate_cloning
foreach inst $held_insts {
  $inst setDoNotTouch 0
}
eco1_place_new_cells
flow_report_timing eco1_placed
write_db $flow(dir)/placed.odb

# =============================================================================
# Routing
# =============================================================================

set touched [eco1_clear_touched_nets]
set channel [open $flow(dir)/rerouted.txt w]
puts $channel [join $touched \n]
close $channel
puts "eco1_patch: [llength [array names routed]] cells before, [llength [$block getInsts]] after, [llength $touched] nets to route again"
eco1_route
flow_report_design eco1_patch

# Cells added, removed and resized, filler aside, for the record and the
# layout picture
set lists {added {} removed {} resized {}}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_fill_* $master]} continue
  if {![info exists routed($name)]} {
    dict lappend lists added $name
  } elseif {[lindex $routed($name) 0] ne $master} {
    dict lappend lists resized $name
  }
}
foreach name [array names routed] {
  if {[string match sg13g2_fill_* [lindex $routed($name) 0]]} continue
  if {[$block findInst $name] eq "NULL"} {
    dict lappend lists removed $name
  }
}
dict for {kind names} $lists {
  set channel [open $flow(dir)/$kind.txt w]
  puts -nonewline $channel [join [lsort $names] \n]
  close $channel
  puts "eco1_patch: [llength $names] cells $kind"
}
write_db $flow(dir)/patch.odb
