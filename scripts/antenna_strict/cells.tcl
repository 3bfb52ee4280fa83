# =============================================================================
# cells.tcl : the cell over each antenna finding
# =============================================================================
# Reads ANTENNA_FINDINGS (findings.py's table, in um of the GDS, whose origin
# is the database's) and writes it to ANTENNA_OUT with the name and master
# of the cell whose box holds each gate.

read_db $::env(ANTENNA_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set in [open $::env(ANTENNA_FINDINGS)]
set out [open $::env(ANTENNA_OUT) w]
puts $out "# rule x_um y_um first_layer ratio cell master"
while {[gets $in line] >= 0} {
  if {[string match "#*" $line]} continue
  if {[llength $line] != 5} {
    error "cells: unread line '$line'"
  }
  lassign $line rule x y layer ratio
  set px [expr {round($x * $dbu) + 1}]
  set py [expr {round($y * $dbu) + 1}]
  set found "- -"
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {$px >= [$box xMin] && $px <= [$box xMax] && $py >= [$box yMin] && $py <= [$box yMax]} {
      set found "[$inst getName] [[$inst getMaster] getName]"
      if {[[$inst getMaster] isBlock]} break
    }
  }
  puts $out "$line $found"
}
close $in
close $out
