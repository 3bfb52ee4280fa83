# =============================================================================
# clock_repair.tcl : clock balance on the extracted wires
# =============================================================================

# Sourced by eco.tcl once the extracted parasitics are read. The tree stage
# balances on estimated wires; this repair balances on the routed ones, as
# the loads end. It resizes the gate buffers and leaf buffers of the early
# and late groups of clk registers, and it sets the delay chain at the
# clock ports so that the means of axil_clk and clk agree. Nets whose pins
# it rewires without resizing a cell go to clock_repair_nets, so that the
# repair stage routes them again.

set clock_repair_nets {}

# The driver of a register clock pin's net, or NULL
proc clock_repair_driver {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || $iterm eq ""} {
    return NULL
  }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return NULL
  }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      return [$other getInst]
    }
  }
  return NULL
}

proc clock_repair_input_driver {inst} {
  set net [[$inst findITerm A] getNet]
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      return [$other getInst]
    }
  }
  return NULL
}

# {driver {arrivals}} of clk's registers at the slow corner in ns, with the
# registers' mean
proc clock_repair_groups {} {
  lassign [::clock_arrival::measure clk] name pins means
  if {![dict exists $means slow]} {
    error "clock_repair: no slow corner arrival of clk"
  }
  set mean [expr {[dict get $means slow] * 1e9}]
  set groups {}
  dict for {pin corners} $pins {
    set driver [clock_repair_driver $pin]
    if {$driver eq "NULL"} continue
    dict lappend groups $driver [expr {[dict get $corners slow] * 1e9}]
  }
  return [list $mean $groups]
}

# One size step of a buffer, held back where its output slew would pass the
# limit. Returns 1 if the buffer changed.
proc clock_repair_step {inst step} {
  global flow
  set sizes $flow(cts_balance_sizes)
  set old [[$inst getMaster] getName]
  set index [lsearch $sizes $old]
  if {$index < 0} {
    return 0
  }
  set index [expr {$index + $step}]
  if {$index < 0 || $index >= [llength $sizes]} {
    return 0
  }
  replace_cell [$inst getName] [lindex $sizes $index]
  sta::worst_slack_cmd max
  if {$step < 0 && [get_property [get_pins [$inst getName]/X] slew_max] > $flow(cts_balance_slew_ns)} {
    replace_cell [$inst getName] $old
    return 0
  }
  return 1
}

proc clock_repair_mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# =============================================================================
# Spread
# =============================================================================

# Three rounds, each first at the gate buffers, which move all the groups
# below them, and then at the leaves. A gate buffer whose registers' mean
# lies more than half the window from clk's mean takes one size step; a
# leaf takes one where its latest register lies past the window while its
# earliest does not, or the other way round.
proc clock_repair_spread {channel} {
  global flow
  set window $flow(clock_repair_window_ns)
  set changes 0
  foreach round {1 2 3} {
    set moves 0
    lassign [clock_repair_groups] mean groups
    set upper {}
    dict for {leaf values} $groups {
      set parent [clock_repair_input_driver $leaf]
      if {$parent eq "NULL"} continue
      dict lappend upper $parent {*}$values
    }
    dict for {parent values} $upper {
      if {![string match *_gate_buffer_* [$parent getName]]} continue
      set offset [expr {[clock_repair_mean $values] - $mean}]
      if {abs($offset) < $window / 2} continue
      incr moves [clock_repair_step $parent [expr {$offset > 0 ? 1 : -1}]]
    }
    lassign [clock_repair_groups] mean groups
    dict for {leaf values} $groups {
      set late  [expr {[tcl::mathfunc::max {*}$values] - $mean}]
      set early [expr {[tcl::mathfunc::min {*}$values] - $mean}]
      if {$late > $window && $early > -$window + 0.05} {
        incr moves [clock_repair_step $leaf 1]
      } elseif {$early < -$window && $late < $window - 0.05} {
        incr moves [clock_repair_step $leaf -1]
      }
    }
    lassign [flow_clock_figures clk] figure least greatest
    puts $channel [format "spread round %d: %d size steps, clk mean %.3f ns, least %.3f ns, greatest %.3f ns" \
      $round $moves $figure $least $greatest]
    incr changes $moves
    if {$moves == 0} break
  }
  return $changes
}

# =============================================================================
# Means
# =============================================================================

# A buffer of the chain at a clock port comes out, its loads joining the
# net that fed it.
proc clock_repair_unchain {inst} {
  global clock_repair_nets
  set block [ord::get_db_block]
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm X] getNet]
  set loads {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  odb::dbInst_destroy $inst
  foreach iterm $loads {
    $iterm connect $input
  }
  odb::dbNet_destroy $output
  lappend clock_repair_nets [$input getName]
}

# The chain buffers at a clock's port, nearest the port first
proc clock_repair_chain {clock} {
  set block [ord::get_db_block]
  set chain {}
  set net [[$block findBTerm $clock] getNet]
  while {1} {
    set next ""
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match ${clock}_delay_* [$inst getName]]} {
        set next $inst
      }
    }
    if {$next eq ""} break
    lappend chain $next
    set net [[$next findITerm X] getNet]
  }
  return $chain
}

# axil_clk's delay chain is made shorter or longer by buffers of about
# 0.13 ns at the slow corner until its mean lies within the offset of
# clk's. Where axil_clk is late with no chain left, clk gets one.
proc clock_repair_means {channel} {
  global flow
  set block [ord::get_db_block]
  foreach step {0 1 2 3} {
    sta::worst_slack_cmd max
    set clk_mean [lindex [flow_clock_figures clk] 0]
    set axil_mean [lindex [flow_clock_figures axil_clk] 0]
    set difference [expr {$axil_mean - $clk_mean}]
    puts $channel [format "means step %d: clk %.3f ns, axil_clk %.3f ns, axil_clk - clk %+.3f ns" \
      $step $clk_mean $axil_mean $difference]
    if {abs($difference) <= $flow(clock_repair_offset_ns)} break
    set count [expr {max(1, int(round(abs($difference) / 0.13)))}]
    if {$difference > 0} {
      set chain [clock_repair_chain axil_clk]
      for {set index 0} {$index < $count} {incr index} {
        if {$index < [llength $chain]} {
          clock_repair_unchain [lindex $chain $index]
        } else {
          clock_repair_delay clk
        }
      }
    } else {
      set chain [clock_repair_chain clk]
      for {set index 0} {$index < $count} {incr index} {
        if {$index < [llength $chain]} {
          clock_repair_unchain [lindex $chain $index]
        } else {
          clock_repair_delay axil_clk
        }
      }
    }
  }
}

# One more buffer at the head of a clock's chain, beside the port
proc clock_repair_delay {clock} {
  set block [ord::get_db_block]
  set port [$block findBTerm $clock]
  set index 0
  while {[$block findInst ${clock}_delay_$index] ne "NULL"} {
    incr index
  }
  insert_net_buffer [$port getNet] sg13g2_buf_4 ${clock}_delay_$index \
    [expr {[[$port getBBox] xMax] + [um_to_dbu 20]}] [[$port getBBox] yMin]
}
