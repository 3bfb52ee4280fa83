# =============================================================================
# views_netlist.tcl : scan-inserted netlist and scan chains of chevrotain
# =============================================================================

source flow/views_lib.tcl
source flow/scan_stitch.tcl

read_db $flow(final)/final.odb
set block [ord::get_db_block]

# =============================================================================
# Netlist
# =============================================================================

proc has_signal_terms {master} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      return 1
    }
  }
  return 0
}

# Fillers hold no device and are left out. Antenna diodes and any decap stay,
# since LVS of the block extracts their devices. Supply pins are not written.
set fillers {}
set kept {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] eq "CORE_SPACER"} {
      lappend fillers [$master getName]
    }
  }
}
set removed 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] in $fillers} {
    incr removed
  } elseif {[$master getType] in {CORE_ANTENNACELL CORE_WELLTAP} || ![has_signal_terms $master]} {
    dict incr kept [$master getName]
  }
}
write_verilog -remove_cells $fillers $flow(views)/$flow(design).v
puts "netlist: $removed fillers left out, kept without function: $kept"

# =============================================================================
# Chains
# =============================================================================

# Follows a net through buffers, delay cells and inverters to the scan inputs
# and scan output ports that it reaches. Returns {{kind name inverted} ...}.
proc scan_loads {net} {
  set found {}
  set queue [list [list $net 0]]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net inverted
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match "scan_out*" [$bterm getName]]} {
        lappend found [list port [$bterm getName] $inverted]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SCD"} {
        lappend found [list flop $inst $inverted]
      } elseif {[regexp {^sg13g2_(buf|dlygate|dlyb)[a-z0-9]*_[0-9]+$} $master] && $pin eq "A"} {
        set next [[$inst findITerm X] getNet]
        if {$next ne "NULL"} {
          lappend queue [list $next $inverted]
        }
      } elseif {[regexp {^sg13g2_inv_[0-9]+$} $master] && $pin eq "A"} {
        set next [[$inst findITerm Y] getNet]
        if {$next ne "NULL"} {
          lappend queue [list $next [expr {!$inverted}]]
        }
      }
    }
  }
  return $found
}

# The input port that drives a clock pin, through the clock tree's buffers,
# delay cells, inverters and clock gates. The placement stage's
# scan_source_port stops at delay cells, which only the tree's balance
# brings onto the clock nets.
proc clock_port_of {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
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
      } elseif {[regexp {^sg13g2_(buf|inv|dlygate|dlyb)[a-z0-9]*_[0-9]+$} $master]} {
        set next [[$inst findITerm A] getNet]
      }
    }
    set net $next
  }
  return ""
}

# Instance names as the netlist spells them, without the escapes of odb
proc netlist_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
    incr scan_flops
  }
}

set chains {}
set on_chain {}
set total 0
set count [expr {$flow(scan_chains_clk) + $flow(scan_chains_axil_clk)}]
for {set index 0} {$index < $count} {incr index} {
  set in_port [$block findBTerm "scan_in\[$index\]"]
  if {$in_port eq "NULL" || [$in_port getNet] eq "NULL"} {
    error "scan: no net on scan_in\[$index\]"
  }
  set net [$in_port getNet]
  set order {}
  set clock ""
  set inversions 0
  while {1} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      error "scan: chain $index reaches [llength $loads] scan inputs after [llength $order] flip-flops: $loads"
    }
    lassign [lindex $loads 0] kind target inverted
    incr inversions $inverted
    if {$kind eq "port"} {
      if {$target ne "scan_out\[$index\]"} {
        error "scan: chain $index ends on $target"
      }
      break
    }
    if {[dict exists $on_chain [$target getName]]} {
      error "scan: [$target getName] is reached twice"
    }
    dict set on_chain [$target getName] $index
    set source [clock_port_of [$target findITerm CLK]]
    if {$clock eq ""} {
      set clock $source
    } elseif {$source ne $clock} {
      error "scan: chain $index mixes $clock and $source at [$target getName]"
    }
    lappend order [netlist_name $target]
    set net [[$target findITerm Q] getNet]
    if {$net eq "NULL"} {
      error "scan: [$target getName] drives nothing"
    }
  }
  if {$clock ni {clk axil_clk}} {
    error "scan: chain $index is clocked from '$clock'"
  }
  lappend chains [list $index $clock $order [expr {$inversions % 2}]]
  incr total [llength $order]
  puts [format "scan: chain %d on %-8s %5d flip-flops, %d inversions" $index $clock [llength $order] $inversions]
}
if {$total != $scan_flops} {
  error "scan: $total flip-flops on the chains, the block has $scan_flops scan flip-flops"
}

# =============================================================================
# Modes
# =============================================================================

# Case analysis and clock periods of a mode as its constraints give them
proc mode_settings {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  set pins {}
  foreach {match value port} [regexp -all -line -inline \
      {^set_case_analysis\s+([01])\s+\[get_ports\s+\{?([A-Za-z_][A-Za-z0-9_]*)\}?\]\s*$} $text] {
    dict set pins $port $value
  }
  set periods {}
  foreach {match clock period} [regexp -all -line -inline \
      {^create_clock\s+-name\s+(\w+)\s+-period\s+([0-9.]+)\s} $text] {
    dict set periods $clock $period
  }
  if {[regexp -all -line {^\s*(set_case_analysis|create_clock)\s} $text] != [dict size $pins] + [dict size $periods]} {
    error "scan: unparsed case analysis or clock in $file"
  }
  return [list $pins $periods]
}

lassign [mode_settings constraints/func.sdc] func_pins func_periods
lassign [mode_settings constraints/shift.sdc] shift_pins shift_periods
lassign [mode_settings constraints/capture.sdc] capture_pins capture_periods

# test_mode takes the reset ports around their synchronizers in shift and
# capture, so both must be held inactive while the chains shift and capture.
dict set shift_pins rst_n 1
dict set shift_pins axil_rst_n 1
dict set capture_pins rst_n 1
dict set capture_pins axil_rst_n 1

# =============================================================================
# Description
# =============================================================================

proc json_object {pairs} {
  set items {}
  dict for {key value} $pairs {
    lappend items "\"$key\": $value"
  }
  return "\{[join $items {, }]\}"
}

set json "\{\n"
append json "  \"generated\": \"make views (flow/views_netlist.tcl) from build/final/final.odb\",\n"
append json "  \"design\": \"$flow(design)\",\n"
append json "  \"netlist\": \"$flow(design).v\",\n"
append json "  \"names\": \"instance names of the netlist, without the escape of its identifiers\",\n"
append json "  \"modes\": \{\n"
append json "    \"func\": \{\"constraints\": \"constraints/func.sdc\", \"pins\": [json_object $func_pins], \"periods_ns\": [json_object $func_periods]\},\n"
append json "    \"shift\": \{\"constraints\": \"constraints/shift.sdc\", \"pins\": [json_object $shift_pins], \"periods_ns\": [json_object $shift_periods]\},\n"
append json "    \"capture\": \{\"constraints\": \"constraints/capture.sdc\", \"pins\": [json_object $capture_pins], \"periods_ns\": [json_object $capture_periods]\}\n"
append json "  \},\n"
append json "  \"chains\": \[\n"
set entries {}
foreach chain $chains {
  lassign $chain index clock order inverted
  set entry "    \{\n"
  append entry "      \"index\": $index,\n"
  append entry "      \"scan_in\": \"scan_in\[$index\]\",\n"
  append entry "      \"scan_out\": \"scan_out\[$index\]\",\n"
  append entry "      \"clock\": \"$clock\",\n"
  append entry "      \"edge\": \"rising\",\n"
  append entry "      \"length\": [llength $order],\n"
  append entry "      \"inverting\": [expr {$inverted ? "true" : "false"}],\n"
  append entry "      \"order_from_scan_in\": \[\n"
  set names {}
  foreach name $order {
    lappend names "        \"$name\""
  }
  append entry "[join $names ",\n"]\n      \]\n    \}"
  lappend entries $entry
}
append json "[join $entries ",\n"]\n  \]\n\}\n"
views_write_file $flow(views)/$flow(design).scan.json $json
puts "scan: $total flip-flops on [llength $chains] chains"
