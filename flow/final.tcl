# =============================================================================
# final.tcl : parasitics, timing and hand-off views of chevrotain
# =============================================================================

source flow/lib.tcl
source flow/budgets.tcl
source flow/parasitics.tcl
flow_begin final eco
flow_read_sdc 1

# Database and views are written before extraction, which drops the
# router's patches.
flow_save
write_def $flow(dir)/$flow(design).def
write_verilog $flow(dir)/$flow(design).v
write_abstract_lef -bloat_occupied_layers $flow(dir)/$flow(design).lef

flow_extract $flow(dir)/$flow(design)
write_sdc -no_timestamp $flow(dir)/$flow(design).sdc

flow_report_design final
flow_report_timing final
flow_report_clock_means final
report_check_types -max_slew -max_capacitance -max_fanout -violators > $flow(dir)/final.drv.rpt

# Setup with the input budgets counted as sign-off counts them at the slow
# corner, for the run records
flow_input_reference slow
report_checks -path_delay max -corner slow -group_path_count 10 -format end > $flow(dir)/final.setup_slow_budget.rpt
report_worst_slack -max >> $flow(dir)/final.setup_slow_budget.rpt

# Enable paths of the clock gates, for the run records. A gate latches its
# enable on the clock at its own CLK pin, ahead of its registers
# (specification, section 5.4).
set gate_pins {}
foreach cell [get_cells -filter "ref_name == sg13g2_slgcp_1"] {
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin lib_pin_name] eq "GATE"} {
      lappend gate_pins $pin
    }
  }
}
if {![llength $gate_pins]} {
  error "final: no clock gate enable pin found"
}
set file $flow(dir)/final.gate_enable.rpt
report_checks -path_delay max -to $gate_pins -scenes slow -format end -group_path_count 10 > $file
report_checks -path_delay max -to $gate_pins -scenes slow -digits 3 >> $file
report_checks -path_delay min -to $gate_pins -scenes fast -format end -group_path_count 10 >> $file
