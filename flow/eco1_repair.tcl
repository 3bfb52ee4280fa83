# =============================================================================
# eco1_repair.tcl : timing repair of change 1 on its extracted wires
# =============================================================================

source flow/lib.tcl
source flow/budgets.tcl
source flow/eco1_lib.tcl
flow_begin repair patch
flow_read_sdc 1
set_dont_use $flow(dont_use)

# Setup is repaired on the patch's own extraction (flow/eco1_extract.tcl).
# The rerouted wires slow some old paths too: on the sixth trial a clock
# gate enable of the scheduler went from +0.20 to +0.08 ns with no new pin
# on its nets. Cells on such paths are sized in place, and nothing is
# buffered, so the nets keep their pins. Hold is left as routed, since the
# patch moved the worst hold slack by 0.001 ns at most.
read_spef -corner slow $flow(dir)/patch_extracted.slow.spef
read_spef -corner fast $flow(dir)/patch_extracted.fast.spef
set flow(eco1_setup_margin_ns) 0.12
eco1_record_layout
flow_report_timing eco1_extracted

remove_fillers
global_route -start_incremental
flow_input_reference slow
repair_timing -setup -setup_margin $flow(eco1_setup_margin_ns) -repair_tns 100 -sequence "sizeup,swap"
flow_input_reference both

eco1_place_new_cells
flow_report_timing eco1_repaired

puts "eco1_repair: [llength [eco1_clear_touched_nets]] nets to route again"
eco1_route
flow_report_design eco1_repair

# Cells resized here, for the record and the layout picture
set resized {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[info exists routed($name)] && [lindex $routed($name) 0] ne [[$inst getMaster] getName]} {
    lappend resized $name
  }
}
set channel [open $flow(dir)/resized.txt w]
puts -nonewline $channel [join [lsort $resized] \n]
close $channel
puts "eco1_repair: [llength $resized] cells resized"
flow_save
