# =============================================================================
# eco1_image.tcl : layout picture of change 1 with its cells marked
# =============================================================================

source flow/settings.tcl
read_db $flow(build)/final/final.odb
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]

# Added and resized cells are highlighted, as the patch and repair stages
# listed them.
set marked 0
foreach list {patch/added patch/resized repair/resized} {
  set channel [open $flow(build)/$list.txt]
  foreach name [split [read $channel] \n] {
    if {$name eq ""} continue
    select -type Inst -name [string map {\\ \\\\ * \\* ? \\? [ \\[ ] \\]} $name] -highlight 0
    incr marked
  }
  close $channel
}
if {!$marked} {
  error "eco1_image: no cell to mark"
}

gui::set_display_controls "Nets/*" visible false
save_image -resolution 2.0 \
  -area [list 0 0 [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]] \
  $flow(build)/final/eco1.png
exit
