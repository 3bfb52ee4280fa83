# =============================================================================
# eco1_final.tcl : parasitics, timing and netlist of change 1
# =============================================================================

source flow/lib.tcl
source flow/budgets.tcl
source flow/parasitics.tcl
flow_begin final repair
flow_read_sdc 1

# As in the base's final stage, the database is written before extraction.
flow_save
write_def $flow(dir)/$flow(design).def
write_verilog $flow(dir)/$flow(design).v

flow_extract $flow(dir)/$flow(design)
flow_report_design final
flow_report_timing final
flow_report_clock_means final
report_check_types -max_slew -max_capacitance -max_fanout -violators > $flow(dir)/final.drv.rpt

flow_input_reference slow
report_checks -path_delay max -corner slow -group_path_count 10 -format end > $flow(dir)/final.setup_slow_budget.rpt
report_worst_slack -max >> $flow(dir)/final.setup_slow_budget.rpt
