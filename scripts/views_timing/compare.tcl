# =============================================================================
# compare.tcl : port slacks of the Liberty model against flat timing
# =============================================================================

lassign $argv folder sdc_folder
set cases [lrange $argv 2 end]
if {$folder eq "" || $sdc_folder eq "" || ![llength $cases]} {
  puts "usage: tclsh compare.tcl FOLDER SDC_FOLDER MODE:CORNER ..."
  exit 2
}

set problems {}

# A model may read less slack than the layout, never more than this, in ns.
set tolerance 0.020

proc problem {message} {
  global problems
  lappend problems $message
  puts "FAIL $message"
}

# Returns a dict from port to {kind setup hold}.
proc read_slacks {file} {
  if {![file isfile $file]} {
    problem "no file $file"
    return {}
  }
  set channel [open $file]
  set lines [split [string trim [read $channel]] \n]
  close $channel
  set ports {}
  foreach line $lines {
    if {[catch {llength $line} count] || $count != 4} {
      problem "$file: unparsed line: $line"
      continue
    }
    lassign $line name kind setup hold
    set number {^(-?[0-9]+\.[0-9]+|INF)$}
    if {$kind in {clock constant}} {
      set valid [expr {$setup eq "-" && $hold eq "-"}]
    } else {
      set valid [expr {$kind in {input output} && [regexp $number $setup] && [regexp $number $hold]}]
    }
    if {!$valid || [dict exists $ports $name]} {
      problem "$file: unparsed line: $line"
      continue
    }
    dict set ports $name [list $kind $setup $hold]
  }
  if {![dict size $ports]} {
    problem "$file: no ports"
  }
  return $ports
}

# Ports that a set_max_delay starts from, read from the hand-off SDC
proc max_delay_ports {file} {
  if {![file isfile $file]} {
    problem "no file $file"
    return {}
  }
  set channel [open $file]
  set text [read $channel]
  close $channel
  set ports {}
  foreach {match names} [regexp -all -line -inline {^set_max_delay .*-from \[get_ports \{?([^\]\}]+)\}?\]} $text] {
    lappend ports {*}$names
  }
  return $ports
}

proc difference {a b} {
  if {![string is double -strict $a] || ![string is double -strict $b] || "INF" in [list $a $b]} {
    return ""
  }
  return [format %+.4f [expr {$b - $a}]]
}

# Tracks the smallest and largest value and the sum of a set of differences.
proc gather {statsName key value} {
  upvar $statsName stats
  if {$value eq ""} return
  if {![dict exists $stats $key]} {
    dict set stats $key [list $value $value 0.0 0]
  }
  lassign [dict get $stats $key] low high sum count
  dict set stats $key [list [expr {min($low, $value)}] [expr {max($high, $value)}] \
    [expr {$sum + $value}] [expr {$count + 1}]]
}

proc span {stats key} {
  if {![dict exists $stats $key]} {
    return "-"
  }
  lassign [dict get $stats $key] low high sum count
  return [format "%+.3f to %+.3f (mean %+.3f)" $low $high [expr {$sum / $count}]]
}

set report {}
set summary {}
foreach case $cases {
  if {![regexp {^(func|shift|capture):(slow|fast)$} $case -> mode corner]} {
    problem "unknown case $case"
    continue
  }
  set flat [read_slacks $folder/committed.$mode.$corner.txt]
  set handoff [read_slacks $folder/handoff.$mode.$corner.txt]
  set model [read_slacks $folder/model.$mode.$corner.txt]
  set delayed [max_delay_ports $sdc_folder/chevrotain.$mode.sdc]

  # Ports on one side only
  foreach {name_a side_a name_b side_b} [list flat $flat model $model flat $flat "hand-off" $handoff] {
    foreach port [dict keys $side_a] {
      if {![dict exists $side_b $port]} {
        problem "$mode $corner: port $port is in the $name_a timing, not in the $name_b timing"
      }
    }
    foreach port [dict keys $side_b] {
      if {![dict exists $side_a $port]} {
        problem "$mode $corner: port $port is in the $name_b timing, not in the $name_a timing"
      }
    }
  }

  lappend report "" "$mode mode, $corner corner: worst port slack in ns, flat (committed SDC),"
  lappend report "flat with the hand-off SDC, and the Liberty model with the hand-off SDC"
  lappend report ""
  lappend report [format "%-26s %-8s %9s %9s %9s %9s   %9s %9s %9s %9s   %s" \
    Port Kind "Setup" "hand-off" "model" "diff" "Hold" "hand-off" "model" "diff" Note]
  set stats {}
  set resolution 0.0
  foreach port [lsort -dictionary [dict keys $flat]] {
    if {![dict exists $model $port] || ![dict exists $handoff $port]} continue
    lassign [dict get $flat $port] kind setup hold
    lassign [dict get $handoff $port] handoff_kind handoff_setup handoff_hold
    lassign [dict get $model $port] model_kind model_setup model_hold
    set note ""
    if {$kind ne $model_kind || $kind ne $handoff_kind} {
      set note "kind $kind flat, $model_kind in the model"
      problem "$mode $corner: $port is $kind flat, $model_kind in the model"
    } elseif {$kind eq "clock"} {
      set note "clock port"
    } elseif {$kind eq "constant"} {
      set note "case analysis"
    } elseif {$setup eq "INF" && $model_setup eq "INF" && $hold eq "INF" && $model_hold eq "INF"} {
      set note "untimed"
    } elseif {($setup eq "INF") != ($model_setup eq "INF") || ($hold eq "INF") != ($model_hold eq "INF")} {
      set note "timed on one side only"
      foreach {check flat_slack model_slack} [list setup $setup $model_setup hold $hold $model_hold] {
        if {$flat_slack ne "INF" && $model_slack eq "INF"} {
          problem "$mode $corner: $port has a $check check flat, none in the model"
        }
      }
    } elseif {$port in $delayed} {
      set note "set_max_delay from the port"
    }
    foreach {a b} [list $setup $handoff_setup $hold $handoff_hold] {
      set value [difference $a $b]
      if {$value ne ""} {
        set resolution [expr {max($resolution, abs($value))}]
      }
    }
    set setup_difference [difference $setup $model_setup]
    set hold_difference [difference $hold $model_hold]
    if {$kind in {input output} && $note in {"" "set_max_delay from the port"}} {
      gather stats $kind,setup $setup_difference
      gather stats $kind,hold $hold_difference
      foreach {check value} [list setup $setup_difference hold $hold_difference] {
        if {$value ne "" && $value > $tolerance} {
          problem "$mode $corner: $port reads $value ns more $check slack through the model than flat"
        }
      }
    }
    lappend report [format "%-26s %-8s %9s %9s %9s %9s   %9s %9s %9s %9s   %s" \
      $port $kind $setup $handoff_setup $model_setup $setup_difference \
      $hold $handoff_hold $model_hold $hold_difference $note]
  }
  set line [format "%-7s %-4s  inputs setup %s, hold %s" $mode $corner [span $stats input,setup] [span $stats input,hold]]
  lappend summary $line
  lappend summary [format "%-7s %-4s  outputs setup %s, hold %s" $mode $corner [span $stats output,setup] [span $stats output,hold]]
  lappend summary [format "%-7s %-4s  hand-off SDC against the committed SDC, flat: largest difference %.4f ns" \
    $mode $corner $resolution]
}

set header [list \
  "Port slack of the Liberty model minus that of the flat timing (diff), over the" \
  "timed ports, in ns. A port fails where the model reads more slack than flat" \
  "by over [format %.3f $tolerance] ns:" ""]
set failures [lmap message $problems {string cat "FAIL " $message}]
set channel [open $folder/compare.rpt w]
puts $channel [join [concat $header $summary [list ""] $failures $report] \n]
close $channel
puts [join $summary \n]
if {[llength $problems]} {
  puts "views_timing: FAIL, [llength $problems] problems"
  exit 1
}
puts "views_timing: PASS, every port on both sides and none over [format %.3f $tolerance] ns better\
  through the models, see $folder/compare.rpt"
