# =============================================================================
# views_sdc.tcl : hand-off constraints of one mode with resolved budgets
# =============================================================================

set mode [lindex $argv 0]
if {$mode ni {func shift capture}} {
  error "usage: tclsh flow/views_sdc.tcl func|shift|capture"
}
set design chevrotain
set views [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]/views
set corners {slow fast}
set source constraints/$mode.sdc

# =============================================================================
# Clock arrivals
# =============================================================================

# arrival(clock,corner) holds the reference pin, early, late and mean in ns.
foreach corner $corners {
  set channel [open $views/arrival.$mode.$corner.txt]
  foreach line [split [string trim [read $channel]] \n] {
    if {[llength $line] != 5 || ![string is double -strict [lindex $line 2]] \
        || ![string is double -strict [lindex $line 3]]} {
      error "$views/arrival.$mode.$corner.txt: unparsed line: $line"
    }
    set arrival([lindex $line 0],$corner) [lrange $line 1 end]
  }
  close $channel
}

# =============================================================================
# Rewrite
# =============================================================================

set channel [open $source]
set lines [split [string trimright [read $channel] \n] \n]
close $channel

if {![regexp {^# =+$} [lindex $lines 0]] || ![regexp "^# $mode.sdc : " [lindex $lines 1]] \
    || ![regexp {^# =+$} [lindex $lines 2]]} {
  error "$source: no banner"
}
set lines [lrange $lines 3 end]

# Returns the delay with the clock arrival of the corner folded in: added to
# an input delay, taken from an output delay, late for -max and early for -min.
proc resolved {command side value clock corner} {
  global arrival
  lassign $arrival($clock,$corner) pin early late
  set at [expr {$side eq "max" ? $late : $early}]
  set sign [expr {$command eq "set_input_delay" ? 1 : -1}]
  return [format %.4f [expr {$value + $sign * $at}]]
}

set references {}
set out {}
set sources 0
set last_clock -1
foreach line $lines {
  if {$line eq "source /opt/signoff/sdc.tcl"} {
    incr sources
    continue
  }
  if {[regexp {^\s*source\s} $line]} {
    error "$source: unexpected source line: $line"
  }
  if {[regexp {^set (\w+) \[at_mean_arrival (\w+)\]$} $line -> variable clock]} {
    foreach corner $corners {
      if {![info exists arrival($clock,$corner)]} {
        error "$source: no arrival of $clock at the $corner corner"
      }
    }
    dict set references $variable $clock
    continue
  }
  if {[regexp {^(set_input_delay|set_output_delay)(\s+)\{\*\}\$(\w+)\s+-(max|min)\s+(\S+)(\s+)(.+)$} \
      $line -> command space variable side value gap objects]} {
    if {![dict exists $references $variable]} {
      error "$source: $variable is no at_mean_arrival result: $line"
    }
    if {![string is double -strict $value]} {
      error "$source: unparsed delay: $line"
    }
    set clock [dict get $references $variable]
    set values {}
    foreach corner $corners {
      lappend values $corner [resolved $command $side $value $clock $corner]
    }
    lappend out "$command${space}-clock $clock -$side \[dict get {$values} \$::${design}_corner\]$gap$objects"
    continue
  }
  if {[regexp {at_mean_arrival|mean_clock_arrival} $line]} {
    error "$source: unparsed use of the clock arrival: $line"
  }
  foreach variable [dict keys $references] {
    if {[string first "\$$variable" $line] >= 0} {
      error "$source: unparsed use of $variable: $line"
    }
  }
  if {[regexp {^create_clock\s} $line]} {
    set last_clock [llength $out]
  }
  lappend out $line
}
if {$sources != 1} {
  error "$source: $sources lines source /opt/signoff/sdc.tcl, expected 1"
}
if {$last_clock < 0} {
  error "$source: no create_clock"
}
if {![dict size $references]} {
  error "$source: no at_mean_arrival"
}
set out [linsert $out [expr {$last_clock + 1}] \
  "" "# The block's clock trees are built." "set_propagated_clock \[all_clocks\]"]

# Runs of blank lines left by the removed lines are closed up.
set text [string trimleft [regsub -all {\n{3,}} [join $out \n] "\n\n"] \n]

# =============================================================================
# Header
# =============================================================================

set table [format "#   %-9s %-6s %-44s %8s %8s" Clock Corner "Reference pin" "Early" "Late"]
foreach clock [lsort [dict values $references]] {
  foreach corner $corners {
    lassign $arrival($clock,$corner) pin early late
    append table \n[format "#   %-9s %-6s %-44s %8.4f %8.4f" $clock $corner $pin $early $late]
  }
}

set header "# =============================================================================
# $design.$mode.sdc : hand-off constraints of chevrotain, $mode mode
# =============================================================================
# Generated by make views (flow/views_sdc.tcl) from $source and
# build/final/final.odb, do not edit.
#
# The committed constraints count each port delay from the clock arrival at a
# register near the mean of the built tree (a reference pin). Here each delay
# counts from the clock edge at the block's clock port instead. The arrival at
# the reference pin was timed on the final database in openroad, with one
# corner's Liberty and SPEF, the committed constraints and propagated clocks.
# It is added to each input delay and taken from each output delay, the late
# arrival for -max and the early one for -min. Arrivals in ns:
#
$table
#
# Name the corner (slow or fast) in ${design}_corner before this file is read.

if {!\[info exists ::${design}_corner\] || \$::${design}_corner ni {slow fast}} {
  error \"$design.$mode.sdc: set ${design}_corner to slow or fast first\"
}
"

set file $views/$design.$mode.sdc
set channel [open $file w]
puts $channel "$header\n$text"
close $channel
puts "sdc: $file from $source, [dict size $references] clocks resolved"
