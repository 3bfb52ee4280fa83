# =============================================================================
# views_arrival.tcl : clock arrival at the port budgets' reference pins
# =============================================================================

source flow/views_lib.tcl

set corner [views_env VIEW_CORNER {slow fast}]
set mode [views_env VIEW_MODE {func shift capture}]
views_read_corner $corner
views_read_mode $mode

# Both early and late arrivals are searched before they are read.
sta::worst_slack_cmd max
sta::worst_slack_cmd min

# One line per clock: the register clock pin that at_mean_arrival chose, the
# early and late arrival of the clock's rising edge there and the mean over
# the registers, in ns.
set lines {}
set clocks {}
foreach key [lsort [array names ::clock_arrival::chosen]] {
  if {![regexp {^([^,]+),(.+)$} $key -> clock label]} {
    error "arrival: unreadable reference $key"
  }
  if {$clock in $clocks} {
    error "arrival: clock $clock has two reference pins"
  }
  lappend clocks $clock
  set vertex [lindex [$::clock_arrival::chosen($key) vertices] 0]
  set times {}
  foreach side {min max} {
    set edges [::clock_arrival::edges $vertex rise $side]
    set found [list $clock $corner rise]
    if {![dict exists $edges $found]} {
      error "arrival: no $side arrival of $clock at $label"
    }
    lappend times [format %.4f [sta::time_sta_ui [dict get $edges $found]]]
  }
  lappend times [format %.4f [mean_clock_arrival $clock]]
  lappend lines [list $clock $label {*}$times]
}
if {![llength $lines]} {
  error "arrival: constraints/$mode.sdc chose no reference pin"
}

set file $flow(views)/arrival.$mode.$corner.txt
views_write_file $file "[join $lines \n]\n"
puts [join $lines \n]
