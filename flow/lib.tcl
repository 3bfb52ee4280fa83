# =============================================================================
# lib.tcl : shared procedures of the chevrotain flow
# =============================================================================

source [file join [file dirname [info script]] settings.tcl]

# =============================================================================
# Views
# =============================================================================

proc flow_read_lefs {} {
  global flow
  read_lef $flow(tech_lef)
  read_lef $flow(cell_lef)
  foreach macro $flow(macros) {
    read_lef $flow(sram)/lef/$macro.lef
  }
}

# Slow and fast corners are loaded together, so repairs see both.
proc flow_read_libs {} {
  global flow
  define_corners slow fast
  read_liberty -corner slow $flow(slow_lib)
  read_liberty -corner fast $flow(fast_lib)
  foreach macro $flow(macros) {
    read_liberty -corner slow $flow(sram)/lib/${macro}_$flow(slow_macro_suffix).lib
    read_liberty -corner fast $flow(sram)/lib/${macro}_$flow(fast_macro_suffix).lib
  }
}

# =============================================================================
# Stages
# =============================================================================

# Opens the database of the stage before, or nothing for the first stage.
proc flow_begin {stage {previous ""}} {
  global flow
  set flow(stage) $stage
  set flow(dir) $flow(build)/$stage
  file mkdir $flow(dir)
  set_thread_count $flow(threads)
  if {$previous ne ""} {
    read_db $flow(build)/$previous/$previous.odb
  } else {
    flow_read_lefs
  }
  flow_read_libs
}

# The flow times func with scan_en left free, so that the shift paths get
# their hold repair. test_mode stays at its functional value. Once the tree
# is built, the port budgets count from the registers' mean clock arrival.
proc flow_read_sdc {{tree_built 0}} {
  global flow
  set ::clock_tree_built $tree_built
  read_sdc constraints/func.sdc
  unset_case_analysis [get_ports scan_en]
  flow_set_rc
}

# Sign-off times the slow corner with the wires' capacitance times 1.12 and
# the fast corner times 0.88. The platform's wire values are given to each
# corner scaled alike, so that every repair sees sign-off's loads.
proc flow_set_rc {} {
  global flow
  set channel [open $flow(platform)/setRC.tcl]
  set lines [split [read $channel] \n]
  close $channel
  set count 0
  foreach line $lines {
    if {![regexp {^\s*(set_layer_rc|set_wire_rc)\s+(.*)$} $line -> command arguments]} continue
    incr count
    foreach corner {slow fast} {
      set scaled {}
      for {set index 0} {$index < [llength $arguments]} {incr index} {
        set option [lindex $arguments $index]
        lappend scaled $option
        if {$option in {-signal -clock -data}} continue
        set value [lindex $arguments [incr index]]
        if {$option eq "-capacitance"} {
          set value [expr {$value * $flow(rc_scale_$corner)}]
        }
        lappend scaled $value
      }
      $command {*}$scaled -corner $corner
    }
  }
  if {$count == 0} {
    error "flow_set_rc: no wire values in $flow(platform)/setRC.tcl"
  }
}

# Clock nets are estimated with the values of one layer, scaled by corner.
proc flow_set_clock_rc {} {
  global flow
  set layer [[ord::get_db_tech] findLayer $flow(clock_rc_layer)]
  if {$layer eq "NULL"} {
    error "flow_set_clock_rc: no layer $flow(clock_rc_layer)"
  }
  foreach corner {slow fast} {
    set_wire_rc -clock -layer $flow(clock_rc_layer) -corner $corner
  }
}

proc flow_save {{name ""}} {
  global flow
  if {$name eq ""} {
    set name $flow(stage)
  }
  write_db $flow(dir)/$name.odb
}

# =============================================================================
# Netlist edits
# =============================================================================

# Puts a buffer between a net's driver and all its loads, at x and y in dbu.
proc insert_net_buffer {net master name x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType [$net getSigType]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    $iterm disconnect
    $iterm connect $output
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $output
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Both trees end at the same mean latency, so that the crossings between the
# clocks need few hold buffers. The shorter tree gets buffers at its root,
# about 0.13 ns each at the slow corner, and never the other one as well.
# axil_clk is aimed the given offset after clk, which the routed wires of
# clk's longer nets take up.
proc flow_match_clock_means {channel offset} {
  set block [ord::get_db_block]
  # The size changes of the balance leave the estimates stale: on run r13
  # the first reading of axil_clk, 1.198 ns, was stale, and its delay chain
  # grew to nine buffers.
  estimate_parasitics -placement
  foreach step {0 1 2 3} {
    sta::worst_slack_cmd max
    set clk_latency [mean_clock_arrival clk slow]
    set axil_latency [mean_clock_arrival axil_clk slow]
    puts $channel [format "step %d  clk %.3f ns  axil_clk %.3f ns" $step $clk_latency $axil_latency]
    set difference [expr {$clk_latency + $offset - $axil_latency}]
    set early [expr {$difference > 0 ? "axil_clk" : "clk"}]
    set count [expr {int(round(abs($difference) / 0.13))}]
    if {$count == 0 || ($step > 0 && $early ne $first_early)} break
    set first_early $early
    set port [$block findBTerm $early]
    set index 0
    for {set added 0} {$added < $count} {incr added} {
      while {[$block findInst ${early}_delay_$index] ne "NULL"} {
        incr index
      }
      insert_net_buffer [$port getNet] sg13g2_buf_4 ${early}_delay_$index \
        [expr {[[$port getBBox] xMax] + [um_to_dbu 20]}] [[$port getBBox] yMin]
    }
    detailed_placement
    estimate_parasitics -placement
  }
}

# =============================================================================
# Queries
# =============================================================================

# Splits items {object x y ...} into count groups of near equal size, cutting
# the longer side of their box at each step.
proc split_by_place {items count} {
  if {$count <= 1} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $items]
  set low_count [expr {$count / 2}]
  set cut [expr {round(double([llength $items]) * $low_count / $count)}]
  return [concat [split_by_place [lrange $sorted 0 [expr {$cut - 1}]] $low_count] \
    [split_by_place [lrange $sorted $cut end] [expr {$count - $low_count}]]]
}

# The SRAM instance of a unit, by its master and the unit's instance path.
proc find_macro {unit master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    if {[string match "${unit}\[./\]*" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "find_macro: [llength $found] instances of $master under $unit"
  }
  return [lindex $found 0]
}

proc find_site {name} {
  foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $name]
    if {$site ne "NULL"} {
      return $site
    }
  }
  error "find_site: no site $name"
}

proc um_to_dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc dbu_to_um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Rounds a length in um down to a whole multiple of a pitch.
proc snap_down {value pitch} {
  return [expr {floor($value / $pitch + 1e-9) * $pitch}]
}

# =============================================================================
# Reports
# =============================================================================

proc flow_report_timing {name} {
  global flow
  set file $flow(dir)/$name.timing.rpt
  set channel [open $file w]
  foreach corner {slow fast} {
    set setup [sta::worst_slack -max -scene $corner]
    set tns   [sta::total_negative_slack -max -scene $corner]
    set hold  [sta::worst_slack -min -scene $corner]
    set hold_tns [sta::total_negative_slack -min -scene $corner]
    puts $channel [format "%-5s setup_wns %8.3f  setup_tns %10.3f  hold_wns %8.3f  hold_tns %10.3f" \
      $corner $setup $tns $hold $hold_tns]
  }
  close $channel
  puts [exec cat $file]
  report_checks -path_delay max -group_path_count 20 -scenes slow -format end > $flow(dir)/$name.setup_ends.rpt
  report_checks -path_delay max -scenes slow -fields {slew cap fanout} -digits 3 > $flow(dir)/$name.setup_path.rpt
  report_checks -path_delay min -scenes fast -digits 3 > $flow(dir)/$name.hold_path.rpt
}

# Mean, least and greatest register arrival of a clock at the slow corner in
# ns, midway between early and late as sign-off takes a register's latency,
# and the number of registers.
proc flow_clock_figures {clock} {
  lassign [::clock_arrival::measure $clock] name pins means
  set values {}
  dict for {pin corners} $pins {
    if {[dict exists $corners slow]} {
      lappend values [expr {[dict get $corners slow] * 1e9}]
    }
  }
  if {![llength $values]} {
    error "flow_clock_figures: no register arrival of $clock at the slow corner"
  }
  return [list [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [llength $values]]
}

# The clock figures of a stage, so that the estimates of each stage can be
# set against the extraction
proc flow_report_clock_means {name} {
  global flow
  set file $flow(dir)/$name.clock.rpt
  set channel [open $file w]
  foreach clock {clk axil_clk} {
    lassign [flow_clock_figures $clock] mean least greatest count
    puts $channel [format "%-9s mean %.3f ns  least %.3f ns  greatest %.3f ns  spread %.3f ns  registers %d" \
      $clock $mean $least $greatest [expr {$greatest - $least}] $count]
  }
  close $channel
  puts [exec cat $file]
}

proc flow_report_design {name} {
  global flow
  tee -file $flow(dir)/$name.area.rpt {report_design_area}
  tee -quiet -file $flow(dir)/$name.cells.rpt {report_cell_usage}
}
