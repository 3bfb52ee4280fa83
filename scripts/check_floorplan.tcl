# =============================================================================
# check_floorplan.tcl : placed design against floorplan and scan targets
# =============================================================================

source flow/settings.tcl
source flow/pin_order.tcl

set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$flow(build)/place/place.odb"}]
set pin_file [expr {[info exists ::env(CHECK_PINS)] ? $::env(CHECK_PINS) : $flow(pin_file)}]
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

proc pass {message} {
  puts "ok   $message"
}

proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc um_to_check_dbu {value} {
  global dbu
  return [expr {round($value * $dbu)}]
}

set die [$block getDieArea]
set core [$block getCoreArea]

# =============================================================================
# Outline and utilization
# =============================================================================

set aspect [expr {double([$die dx]) / [$die dy]}]
if {abs($aspect / (4.0 / 3.0) - 1) > 0.005} {
  fail [format "die aspect %.4f is not 4:3" $aspect]
} else {
  pass [format "die %.2f x %.2f um, aspect %.4f" [um [$die dx]] [um [$die dy]] $aspect]
}

set cell_area 0.0
set logic_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
    if {![string match sg13g2_buf_* [$master getName]]} {
      set logic_area [expr {$logic_area + $area}]
    }
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]

# The outline is the frozen one, sized from the netlist's cell area at the
# freeze, or sized from this netlist, which placement grows a little by
# resizing.
if {$flow(outline) eq "synthesis"} {
  set planned [expr {($logic_area + $macro_area) / $core_area}]
  set tolerance 0.02
} else {
  set planned [expr {($flow(cell_area_um2) + $macro_area) / $core_area}]
  set tolerance 0.01
  set frozen [concat 0 0 $flow(die_um) $flow(core_um)]
  set drawn [list [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]] \
    [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]
  set differs 0
  foreach want $frozen have $drawn {
    if {abs($want - $have) > 0.005} {
      set differs 1
    }
  }
  if {$differs} {
    fail "die and core $drawn differ from the frozen outline $frozen"
  } else {
    pass "die and core are the frozen outline"
  }
}
if {abs($planned - $flow(utilization)) > $tolerance} {
  fail [format "outline gives %.1f%% planned utilization, the target is %.1f%%" \
    [expr {100 * $planned}] [expr {100 * $flow(utilization)}]]
} else {
  pass [format "outline from the %s gives %.1f%% utilization" $flow(outline) [expr {100 * $planned}]]
}
if {$utilization > $flow(max_utilization)} {
  fail [format "placed utilization %.1f%% above %.1f%%" [expr {100 * $utilization}] [expr {100 * $flow(max_utilization)}]]
} else {
  pass [format "placed utilization %.1f%% (cells %.0f um2, macros %.0f um2)" \
    [expr {100 * $utilization}] $cell_area $macro_area]
}

# =============================================================================
# Macros
# =============================================================================

# unit, master, orientation, edge that the pins face, core edges it touches
set expected {
  u_ring0    RM_IHPSG13_1P_512x64_c2_bm_bist R0   south {north}
  u_ring1    RM_IHPSG13_1P_512x64_c2_bm_bist R0   south {north}
  u_ring2    RM_IHPSG13_1P_512x64_c2_bm_bist MX   north {}
  u_ring3    RM_IHPSG13_1P_512x64_c2_bm_bist MX   north {}
  u_log_low  RM_IHPSG13_1P_512x64_c2_bm_bist R0   south {}
  u_log_high RM_IHPSG13_1P_512x64_c2_bm_bist R0   south {}
  u_plan     RM_IHPSG13_1P_512x32_c2_bm_bist R270 west  {east}
}
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set row_height [um [[[lindex [$block getRows] 0] getSite] getHeight]]
set macros {}
foreach {unit master orient facing edges} $expected {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match "${unit}\[./\]*" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    fail "$unit: [llength $found] instances of $master"
    continue
  }
  set inst [lindex $found 0]
  dict set macros $unit $inst
  set box [$inst getBBox]
  if {[$inst getOrient] ne $orient} {
    fail "$unit: orientation [$inst getOrient], expected $orient"
  }
  if {![$inst isFixed]} {
    fail "$unit: placement status [$inst getPlacementStatus] is not fixed"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    fail "$unit: origin off the manufacturing grid"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "$unit: outside the core"
  }

  # Pin edge from the clock pin's place in the macro
  set pin [[$inst findITerm A_CLK] getBBox]
  set gaps [dict create \
    south [expr {[$pin yMin] - [$box yMin]}] north [expr {[$box yMax] - [$pin yMax]}] \
    west [expr {[$pin xMin] - [$box xMin]}] east [expr {[$box xMax] - [$pin xMax]}]]
  set nearest [lindex [lsort -stride 2 -index 1 -integer $gaps] 0]
  if {$nearest ne $facing} {
    fail "$unit: pins face $nearest, expected $facing"
  }

  # Core edges within one row
  foreach edge $edges {
    switch $edge {
      north { set gap [expr {[$core yMax] - [$box yMax]}] }
      south { set gap [expr {[$box yMin] - [$core yMin]}] }
      east  { set gap [expr {[$core xMax] - [$box xMax]}] }
      west  { set gap [expr {[$box xMin] - [$core xMin]}] }
    }
    if {[um $gap] >= $row_height} {
      fail [format "%s: %.2f um from the %s core edge" $unit [um $gap] $edge]
    }
  }
  pass [format "%-10s %-4s pins %-5s at %8.2f %8.2f" $unit [$inst getOrient] $facing [um [$box xMin]] [um [$box yMin]]]
}

# Rows and spine
if {[dict size $macros] == 7} {
  set ring0 [[dict get $macros u_ring0] getBBox]
  set ring1 [[dict get $macros u_ring1] getBBox]
  set ring2 [[dict get $macros u_ring2] getBBox]
  set log_low [[dict get $macros u_log_low] getBBox]
  set plan [[dict get $macros u_plan] getBBox]
  set spine [um [expr {[$ring1 xMin] - [$ring0 xMax]}]]
  if {$spine < 380 || $spine > 480} {
    fail [format "spine %.1f um wide, expected about 400" $spine]
  } else {
    pass [format "spine %.1f um wide" $spine]
  }
  set west_gap [expr {[$ring0 xMin] - [$core xMin]}]
  set east_gap [expr {[$core xMax] - [$ring1 xMax]}]
  if {abs($west_gap - $east_gap) > [um_to_check_dbu 1.0]} {
    fail [format "macro columns off centre: %.2f um west, %.2f um east" [um $west_gap] [um $east_gap]]
  }
  foreach {upper lower} {u_ring0 u_ring2 u_ring0 u_log_low u_ring1 u_ring3 u_ring1 u_log_high} {
    if {[[[dict get $macros $upper] getBBox] xMin] != [[[dict get $macros $lower] getBBox] xMin]} {
      fail "$lower is not aligned under $upper"
    }
  }
  if {[$ring2 yMin] < [$log_low yMax]} {
    fail "ring 2 is not above log_low"
  }
  if {[$plan yMin] < [$ring2 yMax] || [$plan yMax] > [$ring0 yMin]} {
    fail "u_plan is outside the engine band"
  }
  set names [dict keys $macros]
  for {set i 0} {$i < 7} {incr i} {
    for {set j [expr {$i + 1}]} {$j < 7} {incr j} {
      set a [[dict get $macros [lindex $names $i]] getBBox]
      set b [[dict get $macros [lindex $names $j]] getBBox]
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        fail "[lindex $names $i] overlaps [lindex $names $j]"
      }
    }
  }
}

# =============================================================================
# Keep-outs
# =============================================================================

set blockages {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} continue
  lappend blockages [$blockage getBBox]
}
dict for {unit inst} $macros {
  set box [$inst getBBox]
  set facing [lindex $expected [expr {[lsearch -exact $expected $unit] + 3}]]
  foreach edge {north south east west} {
    set margin($edge) [expr {$edge eq $facing ? $flow(pin_keepout_um) : $flow(edge_keepout_um)}]
  }
  set want_x0 [expr {max([$core xMin], [$box xMin] - round($margin(west) * $dbu))}]
  set want_y0 [expr {max([$core yMin], [$box yMin] - round($margin(south) * $dbu))}]
  set want_x1 [expr {min([$core xMax], [$box xMax] + round($margin(east) * $dbu))}]
  set want_y1 [expr {min([$core yMax], [$box yMax] + round($margin(north) * $dbu))}]
  set covered 0
  foreach area $blockages {
    if {[$area xMin] <= $want_x0 && [$area yMin] <= $want_y0 && [$area xMax] >= $want_x1 && [$area yMax] >= $want_y1} {
      set covered 1
    }
  }
  if {!$covered} {
    fail "$unit: no placement blockage covers its keep-out"
  }
}
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach area $blockages {
    if {[$box xMin] < [$area xMax] && [$area xMin] < [$box xMax] && [$box yMin] < [$area yMax] && [$area yMin] < [$box yMax]} {
      if {$intruders < 5} {
        puts "     [$inst getName] lies in a keep-out"
      }
      incr intruders
      break
    }
  }
}
if {$intruders} {
  fail "$intruders cells lie in macro keep-outs"
} else {
  pass "[llength $blockages] keep-outs, no cell inside"
}

# =============================================================================
# Pins
# =============================================================================

set order [read_pin_order $pin_file]
set ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    lappend ports [$bterm getName]
  }
}
if {[catch {check_pin_order $order $ports} message]} {
  fail $message
}

proc pin_box {name} {
  global block
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    return ""
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      return $box
    }
  }
  return ""
}

set band_y0 [expr {[dict exists $macros u_ring2] ? [[[dict get $macros u_ring2] getBBox] yMax] : [$core yMin]}]
set band_y1 [expr {[dict exists $macros u_ring0] ? [[[dict get $macros u_ring0] getBBox] yMin] : [$core yMax]}]
dict for {edge names} $order {
  set previous ""
  set misplaced 0
  foreach name $names {
    set box [pin_box $name]
    if {$box eq ""} {
      fail "$name has no placed pin"
      incr misplaced
      continue
    }
    set layer [[$box getTechLayer] getName]
    if {$layer ni {Metal2 Metal3 Metal4 Metal5}} {
      fail "$name is on $layer"
    }
    switch $edge {
      south {
        set on_edge [expr {[$box yMin] == [$die yMin]}]
        set position [$box xMin]
      }
      north {
        set on_edge [expr {[$box yMax] == [$die yMax]}]
        set position [$box xMin]
      }
      west {
        set on_edge [expr {[$box xMin] == [$die xMin] && [$box yMin] >= $band_y0 && [$box yMax] <= $band_y1}]
        set position [$box yMin]
      }
      east {
        set on_edge [expr {[$box xMax] == [$die xMax]}]
        set position [$box yMin]
      }
    }
    if {!$on_edge} {
      fail "$name is not on the $edge edge[expr {$edge eq "west" ? " within the engine band" : ""}]"
      incr misplaced
    }
    if {$previous ne "" && $position <= $previous} {
      fail "$name is out of order on the $edge edge"
      incr misplaced
    }
    set previous $position
  }
  if {[llength $names] && !$misplaced} {
    pass "[llength $names] pins on the $edge edge in the order of $pin_file"
  }
}

# =============================================================================
# Scan chains
# =============================================================================

# Follows a net through buffers, inverters and the delay cells of the hold
# repair to the pins that it drives.
proc scan_loads {net} {
  set loads {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp {^sg13g2_(buf|inv|dlygate\w*)_} [[$inst getMaster] getName]]} {
        lappend pending [[$inst findITerm [expr {[$inst findITerm X] ne "NULL" ? "X" : "Y"}]] getNet]
      } else {
        lappend loads $iterm
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend loads $bterm
      }
    }
  }
  return $loads
}

# The input port that a pin comes from, through buffers, inverters, delay
# cells and clock gates. The clock tree's balance puts delay cells on the
# clock nets.
proc source_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set next "NULL"
    foreach candidate [$net getITerms] {
      if {![$candidate isOutputSignal]} continue
      set inst [$candidate getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^sg13g2_s?lgcp} $master]} {
        set next [[$inst findITerm CLK] getNet]
      } elseif {[regexp {^sg13g2_(buf|inv|dlygate\w*)_} $master]} {
        set next [[$inst findITerm A] getNet]
      }
    }
    set net $next
  }
  return ""
}

set scan_registers 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
    incr scan_registers
  }
}
set chain_count [expr {$flow(scan_chains_clk) + $flow(scan_chains_axil_clk)}]
set stitched 0
for {set index 0} {$index < $chain_count} {incr index} {
  set expected_clock [expr {$index < $flow(scan_chains_clk) ? "clk" : "axil_clk"}]
  set port [$block findBTerm "scan_in\[$index\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    fail "chain $index: scan_in\[$index\] is not connected"
    continue
  }
  set net [$port getNet]
  set length 0
  set clocks {}
  set last ""
  set end ""
  while {$end eq ""} {
    set next ""
    foreach load [scan_loads $net] {
      if {[string match *dbBTerm* $load]} {
        if {[string match "scan_out*" [$load getName]]} {
          set end [$load getName]
        }
      } elseif {[[$load getMTerm] getName] eq "SCD"} {
        set next [$load getInst]
      }
    }
    if {$end ne "" || $next eq ""} break
    incr length
    dict set clocks [source_port [$next findITerm CLK]] 1
    set last $next
    set net [[$next findITerm Q] getNet]
    if {$length > $scan_registers} {
      fail "chain $index: loops"
      break
    }
  }
  incr stitched $length
  if {$end ne "scan_out\[$index\]"} {
    fail "chain $index: ends at '$end' after $length registers"
  }
  if {[dict keys $clocks] ne [list $expected_clock]} {
    fail "chain $index: clocks [dict keys $clocks], expected $expected_clock"
  }
  if {$last ne "" && [source_port [$last findITerm D]] in {rst_n axil_rst_n}} {
    fail "chain $index: ends on the synchronizer stage [$last getName]"
  }
  pass "chain $index: $length registers on [dict keys $clocks] to $end"
}
if {$stitched != $scan_registers} {
  fail "$stitched of $scan_registers scan registers are on a chain"
}

# =============================================================================
# Layers and supplies
# =============================================================================

if {$flow(signal_layers) ne "Metal2-Metal5" || $flow(top_signal_layer) ne "Metal5"} {
  fail "flow routes signals on $flow(signal_layers), top $flow(top_signal_layer)"
} else {
  pass "signals on $flow(signal_layers)"
}
# Routed layers by net, from OpenROAD's wire length report, on a routed
# database only
set routed 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
set high_wires 0
if {$routed} {
  set lengths [file join [file dirname $database] check_floorplan.wire_length.txt]
  report_wire_length -net * -detailed_route -verbose -file $lengths
  set channel [open $lengths]
  set lines [split [string trim [read $channel]] \n]
  close $channel
  set header [lindex $lines 0]
  set columns {}
  foreach layer {TopMetal1 TopMetal2} {
    set column [lsearch -exact $header ${layer}_wl]
    if {$column < 0} {
      fail "no column ${layer}_wl in $lengths"
    }
    lappend columns $column
  }
  set nets 0
  foreach line [lrange $lines 1 end] {
    if {[llength $line] != [llength $header] || [lindex $line 0] ne "drt:"} {
      fail "unparsed line in $lengths: $line"
      continue
    }
    incr nets
    foreach column $columns {
      if {$column >= 0 && [lindex $line $column] != 0} {
        incr high_wires
        break
      }
    }
  }
  if {$nets == 0} {
    fail "no routed net in $lengths"
  } elseif {!$high_wires} {
    pass "$nets routed nets, none on TopMetal1 or TopMetal2"
  }
}
if {$high_wires} {
  fail "$high_wires signal nets use TopMetal1 or TopMetal2"
}
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set layers {}
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        dict set layers [[$box getTechLayer] getName] 1
      }
    }
  }
  if {[dict keys $layers] ne "TopMetal1"} {
    fail "$name pins on [dict keys $layers], expected TopMetal1"
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "TopMetal2"} {
        fail "$name has TopMetal2 shapes"
        break
      }
    }
  }
}
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unconnected
    }
  }
}
if {$unconnected} {
  fail "$unconnected supply pins unconnected"
} else {
  pass "every supply pin connected"
}

if {$failures} {
  puts "check_floorplan: $failures failures"
  exit 1
}
puts "check_floorplan: passed"
