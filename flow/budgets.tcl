# =============================================================================
# budgets.tcl : input budgets of the repair after routing, as sign-off counts them
# =============================================================================

# Sign-off times each corner in a session of its own, so that its port
# budgets count from the register nearest the slow corner's mean clock
# arrival. With both corners loaded, at_mean_arrival takes the register
# nearest both corners' means, which on run r10 was clocked 0.16 ns earlier
# at the slow corner than sign-off's, so that the flow read 0.16 ns more
# setup slack on the input ports than sign-off did. "flow_input_reference
# slow" moves the reference pin of every input delay to the register
# nearest the slow corner's mean, for the setup repair, and
# "flow_input_reference both" moves it back, for the hold repair. OpenSTA
# keeps one input delay for each port and clock edge, so a delay set again
# with -add_delay keeps its values and takes the new reference pin.
proc flow_input_reference {which} {
  global flow
  if {![info exists flow(input_delays)]} {
    set file [file join $flow(dir) input_delays.sdc]
    write_sdc -no_timestamp $file
    set channel [open $file]
    set lines [split [read $channel] \n]
    close $channel
    set flow(input_delays) {}
    foreach line $lines {
      # Delays counted from the clock's edge at its port stay as they are.
      if {![string match "set_input_delay *" $line] || ![string match "* -reference_pin *" $line]} continue
      if {![regexp {^set_input_delay \S+ -clock \[get_clocks \{(\S+)\}\] .*-reference_pin \[get_pins \{(\S+)\}\] \[get_ports \{.+\}\]$} \
              $line -> clock reference]} {
        error "flow_input_reference: unparsed line: $line"
      }
      if {![string match "* -add_delay *" $line]} {
        set line [string map [list " -reference_pin " " -add_delay -reference_pin "] $line]
      }
      lappend flow(input_delays) [list $clock $reference $line]
    }
    if {![llength $flow(input_delays)]} {
      error "flow_input_reference: no input delay with a reference pin in $file"
    }
  }
  set nearest {}
  if {$which eq "slow"} {
    foreach clock [lsort -unique [lmap delay $flow(input_delays) {lindex $delay 0}]] {
      lassign [::clock_arrival::measure $clock] name pins means
      set mean [dict get $means slow]
      set best ""
      dict for {pin corners} $pins {
        set off [expr {abs([dict get $corners slow] - $mean)}]
        if {$best eq "" || $off < $best} {
          set best $off
          dict set nearest $clock [get_full_name $pin]
        }
      }
      puts [format "reference: %s at the slow corner's mean arrival %.3f ns, %s" \
        $clock [expr {$mean * 1e9}] [dict get $nearest $clock]]
    }
  } elseif {$which ne "both"} {
    error "flow_input_reference: slow or both, not $which"
  }
  foreach delay $flow(input_delays) {
    lassign $delay clock reference line
    if {[dict exists $nearest $clock]} {
      set line [string map [list "-reference_pin \[get_pins \{$reference\}\]" \
        "-reference_pin \[get_pins \{[dict get $nearest $clock]\}\]"] $line]
    }
    uplevel #0 $line
  }
  puts "reference: [llength $flow(input_delays)] input delays, $which"
}
