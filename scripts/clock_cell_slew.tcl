# =============================================================================
# clock_cell_slew.tcl : clock pin slew and derate by clock cell
# =============================================================================

source flow/settings.tcl

set database    [expr {[info exists ::env(CLOCK_SLEW_DB)] ? $::env(CLOCK_SLEW_DB) : "$flow(build)/final/final.odb"}]
set parasitics  [expr {[info exists ::env(CLOCK_SLEW_SPEF)] ? $::env(CLOCK_SLEW_SPEF) : "[file dirname $database]/$flow(design).slow.spef"}]
set constraints [expr {[info exists ::env(CLOCK_SLEW_SDC)] ? $::env(CLOCK_SLEW_SDC) : "constraints/func.sdc"}]
set failures 0

proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

# Sign-off holds the clock pins to 150 ps at the typical corner. The repair
# after routing takes that as 0.17 ns at the slow corner.
set signoff_slew_ns 0.17

# =============================================================================
# Views
# =============================================================================

read_db $database
read_liberty $flow(slow_lib)
foreach macro $flow(macros) {
  read_liberty $flow(sram)/lib/${macro}_$flow(slow_macro_suffix).lib
}
read_spef $parasitics

set ::clock_tree_built 1
read_sdc $constraints
if {![llength [all_clocks]]} {
  puts "FAIL $constraints declares no clock"
  exit 1
}
set_propagated_clock [all_clocks]
sta::worst_slack_cmd max

# Least slew limit of the slow Liberty
set channel [open $flow(slow_lib)]
set liberty_limits {}
foreach {line value} [regexp -all -inline {max_transition\s*:\s*([0-9.]+)} [read $channel]] {
  lappend liberty_limits $value
}
close $channel
if {![llength $liberty_limits]} {
  puts "FAIL no max_transition in $flow(slow_lib)"
  exit 1
}
set liberty_limit [tcl::mathfunc::min {*}$liberty_limits]

# =============================================================================
# Clock cells
# =============================================================================

# Clock whose rising edge arrives propagated at a pin, and its early and
# late arrival in ns, or empty
proc clock_arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set clock ""
  set times {}
  foreach side {min max} {
    set path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
    if {$path eq "" || $path eq "NULL"} {
      return ""
    }
    if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> name]} {
      return ""
    }
    set clock $name
    lappend times [expr {[$path arrival] * 1e9}]
  }
  return [list $clock {*}$times]
}

set register_pins {}
foreach pin [sta::all_registers -clock_pins] {
  dict set register_pins $pin 1
}
set gate_masters {sg13g2_slgcp_1 sg13g2_lgcp_1}
set macro_clock_pins {A_CLK B_CLK}

# Each clock cell is a buffer or clock gate whose clock input carries a
# propagated clock. Keyed by clock and master, delays holds each cell's early
# and late delay, and loads each load pin as {kind slew pin}.
set masters {}
set delays {}
set loads {}
set buffer_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {![dict exists $buffer_masters $master_name]} {
    set liberty [sta::find_liberty_cell $master_name]
    dict set buffer_masters $master_name [expr {$liberty ne "NULL" && $liberty ne "" && [$liberty is_buffer]}]
  }
  if {$master_name in $gate_masters} {
    set input_name CLK
    set output_name GCLK
  } elseif {[dict get $buffer_masters $master_name]} {
    set input_name A
    set output_name X
  } else {
    continue
  }
  set name [$inst getName]
  set input [sta::find_pin $name/$input_name]
  set output [sta::find_pin $name/$output_name]
  if {$input eq "NULL" || $output eq "NULL"} continue
  set input_arrival [clock_arrival $input]
  if {$input_arrival eq ""} continue
  lassign $input_arrival clock input_early input_late
  set output_arrival [clock_arrival $output]
  if {$output_arrival eq ""} {
    fail "$clock does not arrive propagated at $name/$output_name"
    continue
  }
  lassign $output_arrival - output_early output_late
  dict set masters $clock $master_name 1
  dict lappend delays [list $clock $master_name] \
    [list [expr {$output_early - $input_early}] [expr {$output_late - $input_late}]]

  set net [[$inst findITerm $output_name] getNet]
  if {$net eq "NULL"} continue
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set load [$iterm getInst]
    if {[[$load getMaster] getType] eq "CORE_ANTENNACELL"} continue
    set pin_name [[$iterm getMTerm] getName]
    set pin [sta::find_pin [$load getName]/$pin_name]
    if {$pin eq "NULL" || $pin eq ""} {
      fail "$name drives [$load getName]/$pin_name, which the timer does not know"
      continue
    }
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} {
      fail "no slew at [$load getName]/$pin_name"
      continue
    }
    set load_master [[$load getMaster] getName]
    if {[dict exists $register_pins $pin]} {
      set kind register
    } elseif {$load_master in $gate_masters} {
      set kind gate
    } elseif {[[$load getMaster] isBlock] && $pin_name in $macro_clock_pins} {
      set kind sram
    } else {
      set kind tree
    }
    dict lappend loads [list $clock $master_name] [list $kind $slew $pin]
  }
}

# =============================================================================
# Report
# =============================================================================

proc statistics {values} {
  set sorted [lsort -real $values]
  set count [llength $sorted]
  set middle [expr {$count / 2}]
  if {$count % 2} {
    set median [lindex $sorted $middle]
  } else {
    set median [expr {([lindex $sorted [expr {$middle - 1}]] + [lindex $sorted $middle]) / 2}]
  }
  return [list [expr {[tcl::mathop::+ {*}$values] / $count}] $median [lindex $sorted end]]
}

# Slew limit that the timer applies at a pin, from its own check
proc timer_limit {pin} {
  sta::with_output_to_variable report [list report_check_types -max_slew -digits 3 -no_line_splits \
    -net [get_nets -of_objects $pin] -max_count 1000]
  foreach line [split $report \n] {
    if {[regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-?[0-9.]+)} $line -> name limit] \
        && $name eq [get_full_name $pin]} {
      return $limit
    }
  }
  return ""
}

puts "clock pin slew at the slow corner in ns, $database"
puts [format "sign-off limit %.3f ns (150 ps at the typical corner), Liberty max_transition %.3f ns" \
  $signoff_slew_ns $liberty_limit]
puts "clock reconvergence pessimism removal: [expr {[sta::crpr_enabled] ? "on" : "off"}]"
foreach clock_object [all_clocks] {
  set clock [sta::get_name $clock_object]
  puts ""
  puts "============================================================================="
  puts "clock $clock"
  puts "============================================================================="
  if {![dict exists $masters $clock]} {
    fail "$clock reaches no clock cell"
    continue
  }

  puts [format "  %-22s %5s  %-10s %6s %7s %7s %7s %6s" cell cells loads count mean median worst over]
  set worst_pins {}
  foreach master_name [lsort [dict keys [dict get $masters $clock]]] {
    set key [list $clock $master_name]
    set first 1
    foreach {kind title} {register register gate "clock gate" sram SRAM tree "tree cell"} {
      set slews {}
      foreach load [expr {[dict exists $loads $key] ? [dict get $loads $key] : {}}] {
        if {[lindex $load 0] ne $kind} continue
        lappend slews [lindex $load 1]
        if {![dict exists $worst_pins $master_name] || [lindex $load 1] > [lindex [dict get $worst_pins $master_name] 0]} {
          dict set worst_pins $master_name [lrange $load 1 2]
        }
      }
      if {![llength $slews]} continue
      lassign [statistics $slews] mean median worst
      set over 0
      foreach slew $slews {
        if {$slew > $signoff_slew_ns} {
          incr over
        }
      }
      puts [format "  %-22s %5s  %-10s %6d %7.3f %7.3f %7.3f %6d" \
        [expr {$first ? $master_name : ""}] [expr {$first ? [llength [dict get $delays $key]] : ""}] \
        $title [llength $slews] $mean $median $worst $over]
      set first 0
    }
  }

  puts ""
  puts [format "  %-22s %-44s %7s %7s" cell "worst load" slew limit]
  dict for {master_name worst} $worst_pins {
    lassign $worst slew pin
    set limit [timer_limit $pin]
    if {$limit eq ""} {
      fail "no slew check of the timer at [get_full_name $pin]"
      continue
    }
    puts [format "  %-22s %-44s %7.3f %7.3f" $master_name [get_full_name $pin] $slew $limit]
  }

  # Derated delays, their midpoint and the least and greatest ratio of
  # late to early delay among the cells
  puts ""
  puts [format "  %-22s %7s %7s %7s %15s" cell delay early late late/early]
  foreach master_name [lsort [dict keys [dict get $masters $clock]]] {
    set cell_delays [dict get $delays [list $clock $master_name]]
    set early_mean [lindex [statistics [lmap delay $cell_delays {lindex $delay 0}]] 0]
    set late_mean [lindex [statistics [lmap delay $cell_delays {lindex $delay 1}]] 0]
    set ratios [lsort -real [lmap delay $cell_delays {expr {[lindex $delay 1] / [lindex $delay 0]}}]]
    puts [format "  %-22s %7.3f %7.3f %7.3f %7.3f %7.3f" $master_name [expr {($early_mean + $late_mean) / 2}] \
      $early_mean $late_mean [lindex $ratios 0] [lindex $ratios end]]
  }
}

if {$failures} {
  puts "clock_cell_slew: $failures failures"
  exit 1
}
