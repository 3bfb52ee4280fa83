# =============================================================================
# diodes.tcl : antenna diodes at the SRAMs' pins
# =============================================================================

# The antenna check of the router reads an SRAM pin's gate and metal areas
# from the macro's LEF, which leave out most of the wire and gates inside
# the macro. Every SRAM input therefore gets an sg13g2_antennanp on its net
# just outside the pin keep-out, and so does every gate that an SRAM output
# drives, beside that gate, so that the diode joins the net on a low layer
# wherever the router takes the rest of it. Inputs driven by a tie cell are
# left out: the tie cell's diffusion protects them as a diode does.

set flow(pin_diode)        sg13g2_antennanp
# A diode counts for a pin when it lies within this distance of the point
# where the pin's diode goes.
set flow(pin_diode_um)     25.0

# Point outside the keep-out of the macro edge nearest an SRAM pin, at the
# given offset from that edge
proc pin_outside_point {iterm offset} {
  set box [[$iterm getInst] getBBox]
  set pin_box [$iterm getBBox]
  set x [dbu_to_um [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
  set y [dbu_to_um [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
  set edges [list \
    [expr {$y - [dbu_to_um [$box yMin]]}] y [expr {[dbu_to_um [$box yMin]] - $offset}] \
    [expr {[dbu_to_um [$box yMax]] - $y}] y [expr {[dbu_to_um [$box yMax]] + $offset}] \
    [expr {$x - [dbu_to_um [$box xMin]]}] x [expr {[dbu_to_um [$box xMin]] - $offset}] \
    [expr {[dbu_to_um [$box xMax]] - $x}] x [expr {[dbu_to_um [$box xMax]] + $offset}]]
  lassign [lrange [lsort -real -stride 3 -index 0 $edges] 1 2] axis value
  set $axis $value
  return [list $x $y]
}

# Distance in um from the centre of a box to a point
proc box_distance {box x y} {
  set cx [dbu_to_um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set cy [dbu_to_um [expr {([$box yMin] + [$box yMax]) / 2}]]
  return [expr {hypot($cx - $x, $cy - $y)}]
}

proc net_tied {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# Every pin that needs a diode, as {iterm x y} with the diode's place in um
proc pin_diode_targets {} {
  global flow
  set targets {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      if {[$iterm isInputSignal]} {
        if {[net_tied $net]} continue
        lappend targets [list $iterm {*}[pin_outside_point $iterm [expr {$flow(pin_keepout_um) + 2.0}]]]
      } elseif {[$iterm isOutputSignal]} {
        foreach sink [$net getITerms] {
          if {![$sink isInputSignal]} continue
          set master [[$sink getInst] getMaster]
          if {[$master isBlock] || [$master getName] eq $flow(pin_diode)} continue
          lassign [$sink getAvgXY] ok x y
          if {!$ok} {
            error "pin_diodes: [[$sink getInst] getName] has no pin shape"
          }
          lappend targets [list $sink [dbu_to_um $x] [dbu_to_um $y]]
        }
      }
    }
  }
  return $targets
}

# Puts a diode on each target's net unless one lies near the target already.
# Returns the number of diodes added; the caller legalizes them.
proc pin_diodes {prefix} {
  global flow
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $flow(pin_diode)]
  set width [dbu_to_um [$master getWidth]]
  set height [dbu_to_um [$master getHeight]]
  set added 0
  set kept 0
  foreach target [pin_diode_targets] {
    lassign $target iterm x y
    set net [$iterm getNet]
    set near 0
    foreach other [$net getITerms] {
      set diode [$other getInst]
      if {[[$diode getMaster] getName] ne $flow(pin_diode)} continue
      set box [$diode getBBox]
      if {[box_distance $box $x $y] <= $flow(pin_diode_um)} {
        set near 1
        break
      }
    }
    if {$near} {
      incr kept
      continue
    }
    incr added
    set name ${prefix}_$added
    while {[$block findInst $name] ne "NULL"} {
      set name ${prefix}_${added}_[incr suffix]
    }
    set diode [odb::dbInst_create $block $master $name]
    $diode setLocation [um_to_dbu [expr {$x - $width / 2}]] [um_to_dbu [expr {$y - $height / 2}]]
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
  }
  puts "pin_diodes: $added diodes added, $kept pins with one beside them"
  return $added
}

# Largest distance from a target to the nearest diode on its net, after
# legalization; a pin without a diode on its net fails the stage.
proc pin_diodes_report {path} {
  global flow
  set worst 0.0
  set count 0
  foreach target [pin_diode_targets] {
    lassign $target iterm x y
    set nearest ""
    foreach other [[$iterm getNet] getITerms] {
      set diode [$other getInst]
      if {[[$diode getMaster] getName] ne $flow(pin_diode)} continue
      set box [$diode getBBox]
      set distance [box_distance $box $x $y]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
      }
    }
    set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    if {$nearest eq ""} {
      error "pin_diodes: $name has no diode on its net"
    }
    incr count
    if {$nearest > $worst} {
      set worst $nearest
      set worst_name $name
    }
  }
  set channel [open $path w]
  puts $channel [format "pin diodes: %d pins, farthest diode %.1f um from its place (%s)" \
    $count $worst [expr {$count ? $worst_name : "-"}]]
  close $channel
  puts [exec cat $path]
}
