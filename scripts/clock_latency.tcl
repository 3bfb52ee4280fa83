# =============================================================================
# clock_latency.tcl : clock latency by tree stage at the slow corner
# =============================================================================

source flow/settings.tcl

set database    [expr {[info exists ::env(LATENCY_DB)] ? $::env(LATENCY_DB) : "$flow(build)/final/final.odb"}]
set parasitics  [expr {[info exists ::env(LATENCY_SPEF)] ? $::env(LATENCY_SPEF) : "$flow(build)/final/$flow(design).slow.spef"}]
set constraints [expr {[info exists ::env(LATENCY_SDC)] ? $::env(LATENCY_SDC) : "constraints/func.sdc"}]
set failures 0

proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

# =============================================================================
# Release goals
# =============================================================================

# The clk register mean and spread, and the distance of the axil_clk
# register mean from clk's, all in ns. A bound that is no plain positive
# number stops the check before the database is read.
set bounds {}
foreach {variable default} {
  CLOCK_MEAN_MAX_NS   2.4
  CLOCK_SPREAD_MAX_NS 0.5
  CLOCK_OFFSET_MAX_NS 0.15
} {
  set value [expr {[info exists ::env($variable)] ? $::env($variable) : $default}]
  if {![regexp {^[0-9]*\.?[0-9]+$} $value] || $value <= 0} {
    puts "FAIL $variable is not a positive number of ns: \"$value\""
    exit 1
  }
  dict set bounds $variable $value
}

# =============================================================================
# Views
# =============================================================================

# Only the slow corner is loaded, so that no arrival mixes corners.
read_db $database
read_liberty $flow(slow_lib)
foreach macro $flow(macros) {
  read_liberty $flow(sram)/lib/${macro}_$flow(slow_macro_suffix).lib
}
read_spef $parasitics

# The parasitics are read first, so that the port budgets take their
# reference registers from the routed tree.
set ::clock_tree_built 1
read_sdc $constraints
if {![llength [all_clocks]]} {
  puts "FAIL $constraints declares no clock"
  exit 1
}
set_propagated_clock [all_clocks]
sta::worst_slack_cmd max

# =============================================================================
# Arrivals
# =============================================================================

# Arrival of the clock's rising edge at a pin in ns, midway between early and
# late as a sink's latency is taken at sign-off. Empty where the clock does
# not arrive propagated.
proc arrival {pin clock} {
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
    if {$path eq "" || $path eq "NULL"} {
      return ""
    }
    if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> name] || $name ne $clock} {
      return ""
    }
    lappend times [$path arrival]
  }
  set edge [[sta::find_clock $clock] time rise]
  return [expr {(([lindex $times 0] + [lindex $times 1]) / 2 - $edge) * 1e9}]
}

# =============================================================================
# Stages
# =============================================================================

# Each stage holds cell delay, wire delay and cell count. The wire after a
# cell belongs to the cell's stage, and the wire into the sink to the leaf.
set stages {port chain trunk gate standin gate_buffer leaf_buffer tap repair other leaf}
set stage_titles {
  port        "port and root"
  chain       "port delay chain"
  trunk       "center to twig"
  gate        "clock gate"
  standin     "ungated stand-in"
  gate_buffer "gate buffer"
  leaf_buffer "leaf buffer"
  tap         "SRAM tap"
  repair      "repair buffers"
  other       "other buffers"
  leaf        "final leaf wire"
}

proc blank_state {} {
  global stages
  set state {}
  foreach stage $stages {
    dict set state $stage {0.0 0.0 0}
  }
  return $state
}

# part: 0 cell delay, 1 wire delay, 2 cell count
proc add_to_stage {state stage part value} {
  set entry [dict get $state $stage]
  lset entry $part [expr {[lindex $entry $part] + $value}]
  dict set state $stage $entry
  return $state
}

# Buffers are told apart by the names that the clock tree script and the
# repairs give them. A buffer ahead of the tree's root is a port buffer.
proc buffer_stage {name root_net below rooted} {
  if {$name eq "${root_net}_root"} {
    return root
  }
  if {[string match ${root_net}_delay_* $name]} {
    return chain
  }
  if {!$rooted} {
    return ahead
  }
  foreach {pattern stage} [list "${root_net}_(center|branch|twig)_\\d+" trunk \
      "${root_net}_ungated_\\d+" standin "${root_net}_gate_buffer_\\d+" gate_buffer \
      "${root_net}_leaf_\\d+" leaf_buffer {sram_clock_tap_\d+} tap {eco_clock_\d+} repair] {
    if {[regexp "^${pattern}\$" $name]} {
      return $stage
    }
  }
  return other
}

# =============================================================================
# Clock networks
# =============================================================================

set block [ord::get_db_block]
set gate_masters {sg13g2_slgcp_1 sg13g2_lgcp_1}
set macro_clock_pins {A_CLK B_CLK}
set register_pins {}
foreach pin [sta::all_registers -clock_pins] {
  dict set register_pins $pin 1
}

# Walks the clock's net from its port through buffers and clock gates and
# returns its sinks, each as {kind name latency state}, and the cells of
# each stage.
proc walk_clock {clock} {
  global block gate_masters macro_clock_pins register_pins
  set sinks {}
  set cells {}
  foreach source [[sta::find_clock $clock] sources] {
    set port_name [sta::get_full_name $source]
    set bterm [$block findBTerm $port_name]
    if {![$source is_top_level_port] || $bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      fail "$clock source $port_name is not a connected port"
      continue
    }
    set root_net [[$bterm getNet] getName]
    set port_arrival [arrival $source $clock]
    if {$port_arrival eq ""} {
      fail "$clock does not arrive at its port $port_name"
      continue
    }
    set state [add_to_stage [blank_state] port 0 $port_arrival]

    # net, driver stage, driver output arrival, state there, below a gate,
    # past the root, buffers ahead of the root
    set queue [list [list [$bterm getNet] port $port_arrival $state 0 0 0]]
    set visited {}
    while {[llength $queue]} {
      lassign [lindex $queue 0] net driver_stage driver_arrival driver_state below rooted ahead
      set queue [lrange $queue 1 end]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set master_name [$master getName]
        set pin_name [[$iterm getMTerm] getName]
        set name [$inst getName]
        if {[$master getType] eq "CORE_ANTENNACELL"} continue
        set pin [sta::find_pin $name/$pin_name]
        if {$pin eq "NULL" || $pin eq ""} {
          fail "$clock reaches $name/$pin_name, which the timer does not know"
          continue
        }

        set kind ""
        if {[$master isBlock] && $pin_name in $macro_clock_pins} {
          set kind sram
        } elseif {$master_name in $gate_masters && $pin_name eq "CLK"} {
          set kind gate
        } elseif {[dict exists $register_pins $pin]} {
          set kind register
        }
        if {$kind ne ""} {
          set latency [arrival $pin $clock]
          if {$latency eq ""} {
            fail "$clock reaches $name/$pin_name without a propagated arrival"
            continue
          }
          if {$ahead && !$rooted} {
            fail "$clock reaches $name/$pin_name through buffers but no tree root"
            continue
          }
          set state [add_to_stage $driver_state leaf 1 [expr {$latency - $driver_arrival}]]
          lappend sinks [list $kind $name/$pin_name $latency $state]
          if {$kind ne "gate"} continue
        }

        set liberty [[$pin instance] liberty_cell]
        if {$kind eq "gate"} {
          set stage gate
        } elseif {$liberty ne "NULL" && [$liberty is_buffer] && $pin_name eq "A"} {
          set stage [buffer_stage $name $root_net $below $rooted]
        } else {
          fail "$clock reaches $name/$pin_name ($master_name), which is no buffer, clock gate or sink"
          continue
        }
        if {[dict exists $visited $name]} {
          fail "$clock reaches $name twice"
          continue
        }
        dict set visited $name 1

        set output ""
        foreach other [$inst getITerms] {
          if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
            set output $other
          }
        }
        if {$output eq ""} continue
        set input_arrival [arrival $pin $clock]
        set output_arrival [arrival [sta::find_pin $name/[[$output getMTerm] getName]] $clock]
        if {$input_arrival eq "" || $output_arrival eq ""} {
          fail "$clock does not arrive propagated through $name"
          continue
        }
        set next_rooted $rooted
        set next_ahead $ahead
        if {$stage eq "root"} {
          set stage port
          set next_rooted 1
        } elseif {$stage eq "ahead"} {
          set stage port
          set next_ahead 1
        }
        set state [add_to_stage $driver_state $driver_stage 1 [expr {$input_arrival - $driver_arrival}]]
        set state [add_to_stage $state $stage 0 [expr {$output_arrival - $input_arrival}]]
        set state [add_to_stage $state $stage 2 1]
        dict lappend cells $stage $master_name
        lappend queue [list [$output getNet] $stage $output_arrival $state \
          [expr {$below || $stage eq "gate"}] $next_rooted $next_ahead]
      }
    }
  }
  return [list $sinks $cells]
}

# =============================================================================
# Report
# =============================================================================

proc statistics {values} {
  set sorted [lsort -real $values]
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  return [list [expr {$sum / [llength $values]}] [lindex $sorted 0] [lindex $sorted end]]
}

proc report_summary {title sinks} {
  if {![llength $sinks]} {
    puts [format "  %-22s %6d" $title 0]
    return
  }
  lassign [statistics [lmap sink $sinks {lindex $sink 2}]] mean low high
  puts [format "  %-22s %6d %8.3f %8.3f %8.3f %8.3f" $title [llength $sinks] $mean $low $high [expr {$high - $low}]]
}

proc report_stages {title sinks cells} {
  global stages stage_titles
  if {![llength $sinks]} return
  set ordered [lsort -real -index 2 $sinks]
  set earliest [lindex $ordered 0 3]
  set latest [lindex $ordered end 3]
  puts ""
  puts [format "  %-20s %7s %7s %7s %7s %7s %8s %7s %7s %7s %7s" $title \
    mean min max cell wire earliest latest levels range buffers]
  set cell_total 0.0
  set wire_total 0.0
  set total 0.0
  foreach stage $stages {
    set delays {}
    set cell_delays {}
    set wire_delays {}
    set counts {}
    foreach sink $sinks {
      lassign [dict get [lindex $sink 3] $stage] cell wire count
      lappend delays [expr {$cell + $wire}]
      lappend cell_delays $cell
      lappend wire_delays $wire
      lappend counts $count
    }
    lassign [statistics $delays] mean low high
    lassign [statistics $cell_delays] cell_mean
    lassign [statistics $wire_delays] wire_mean
    lassign [statistics $counts] count_mean count_low count_high
    lassign [dict get $earliest $stage] early_cell early_wire
    lassign [dict get $latest $stage] late_cell late_wire
    set cell_total [expr {$cell_total + $cell_mean}]
    set wire_total [expr {$wire_total + $wire_mean}]
    set total [expr {$total + $mean}]
    if {$stage eq "leaf"} {
      set levels [format "%7s %7s %7s" - - -]
    } else {
      set distinct [expr {[dict exists $cells $stage] ? [llength [dict get $cells $stage]] : 0}]
      set levels [format "%7.2f %3d..%-2d %7d" $count_mean $count_low $count_high $distinct]
    }
    puts [format "  %-20s %7.3f %7.3f %7.3f %7.3f %7.3f %8.3f %7.3f %s" [dict get $stage_titles $stage] \
      $mean $low $high $cell_mean $wire_mean [expr {$early_cell + $early_wire}] [expr {$late_cell + $late_wire}] $levels]
  }
  puts [format "  %-20s %7.3f %7s %7s %7.3f %7.3f %8.3f %7.3f" total $total "" "" $cell_total $wire_total \
    [lindex $ordered 0 2] [lindex $ordered end 2]]
  puts [format "  cells %.0f%%, wires %.0f%%, earliest %s, latest %s" [expr {100 * $cell_total / $total}] \
    [expr {100 * $wire_total / $total}] [lindex $ordered 0 1] [lindex $ordered end 1]]
}

puts "clock latency at the slow corner in ns, $database"
set register_figures {}
foreach clock_object [all_clocks] {
  set clock [sta::get_name $clock_object]
  puts ""
  puts "============================================================================="
  puts "clock $clock"
  puts "============================================================================="
  if {![llength [$clock_object sources]]} {
    fail "$clock has no source port, so it reaches no sink"
    continue
  }
  lassign [walk_clock $clock] sinks cells
  set registers {}
  set gates {}
  set macros {}
  set ungated {}
  set gated {}
  foreach sink $sinks {
    switch [lindex $sink 0] {
      register {
        lappend registers $sink
        if {[lindex [dict get [lindex $sink 3] gate] 2]} {
          lappend gated $sink
        } else {
          lappend ungated $sink
        }
      }
      gate {
        lappend gates $sink
      }
      sram {
        lappend macros $sink
      }
    }
  }

  if {![llength $registers] && ![llength $gates] && ![llength $macros]} {
    fail "$clock reaches no register, clock gate or SRAM clock pin"
    continue
  }
  if {[llength $registers]} {
    dict set register_figures $clock [statistics [lmap sink $registers {lindex $sink 2}]]
  }
  puts [format "  %-22s %6s %8s %8s %8s %8s" sinks count mean min max spread]
  report_summary registers $registers
  report_summary "  without a gate" $ungated
  report_summary "  behind a gate" $gated
  report_summary "clock gates" $gates
  report_summary "SRAM clock pins" $macros
  set masters {}
  dict for {stage names} $cells {
    foreach name $names {
      dict incr masters $name
    }
  }
  puts "  cells: [join [lmap {name count} [lsort -stride 2 $masters] {format "%s %d" $name $count}] {, }]"
  puts "  cells by stage and size:"
  foreach stage $stages {
    if {![dict exists $cells $stage]} continue
    set counted {}
    foreach name [dict get $cells $stage] {
      dict incr counted [string map {sg13g2_ ""} $name]
    }
    puts [format "    %-20s %s" [dict get $stage_titles $stage] \
      [join [lmap {name count} [lsort -stride 2 $counted] {format "%s %d" $name $count}] {, }]]
  }
  report_stages registers $registers $cells
  report_stages "clock gates" $gates $cells
  report_stages "SRAM clock pins" $macros $cells
}

# =============================================================================
# Goals against the figures
# =============================================================================

proc judge {title figure bound {form %.3f}} {
  set text [format "%-24s %7s ns, bound %.3f ns" $title [format $form $figure] $bound]
  if {abs($figure) > $bound} {
    fail $text
  } else {
    puts "PASS $text"
  }
}

puts ""
puts "============================================================================="
puts "release goals"
puts "============================================================================="
if {[dict exists $register_figures clk]} {
  lassign [dict get $register_figures clk] clk_mean clk_low clk_high
  judge "clk register mean" $clk_mean [dict get $bounds CLOCK_MEAN_MAX_NS]
  judge "clk register spread" [expr {$clk_high - $clk_low}] [dict get $bounds CLOCK_SPREAD_MAX_NS]
} else {
  fail "clk register mean not measured"
  fail "clk register spread not measured"
}
if {[dict exists $register_figures clk] && [dict exists $register_figures axil_clk]} {
  set axil_mean [lindex [dict get $register_figures axil_clk] 0]
  judge "axil_clk mean after clk" [expr {$axil_mean - $clk_mean}] [dict get $bounds CLOCK_OFFSET_MAX_NS] %+.3f
} else {
  fail "axil_clk mean after clk not measured"
}

if {$failures} {
  puts "clock_latency: $failures failures"
  exit 1
}
