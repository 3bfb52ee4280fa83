# =============================================================================
# capture.sdc : scan capture mode constraints of chevrotain
# =============================================================================

source /opt/signoff/sdc.tcl

# =============================================================================
# Clocks
# =============================================================================

# The tester gives one capture pulse on both clock ports, one 25 MHz period
# after the last shift edge and with aligned edges, so the paths between the
# domains are timed on that period.
create_clock -name clk      -period 40.0 [get_ports clk]
create_clock -name axil_clk -period 40.0 [get_ports axil_clk]

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# =============================================================================
# Derates
# =============================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# =============================================================================
# Mode
# =============================================================================

# Capture holds the scan enable low, so every register takes its functional
# input and every clock gate follows its functional enable, as in func.
set_case_analysis 0 [get_ports scan_en]

# Capture keeps test_mode high, as in shift, so each reset port reaches the
# clear pins of its domain around its synchronizer.
set_case_analysis 1 [get_ports test_mode]

# =============================================================================
# Drivers and loads
# =============================================================================

set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk axil_clk}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
set_load 0.010 [all_outputs]

# =============================================================================
# Clock clk
# =============================================================================

set clk_outside [at_mean_arrival clk]

# Scan chains 0 to 6
set chain_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set chain_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay  {*}$clk_outside -max 10.0 $chain_in
set_input_delay  {*}$clk_outside -min 0.0  $chain_in
set_output_delay {*}$clk_outside -max 10.0 $chain_out
set_output_delay {*}$clk_outside -min 0.0  $chain_out

# Stream ports
set stream_in  [get_ports {s_axis_sample_tdata[*] s_axis_sample_tvalid frame_time[*] m_axis_report_tready}]
set stream_out [get_ports {s_axis_sample_tready m_axis_report_tdata[*] m_axis_report_tvalid}]
set_input_delay  {*}$clk_outside -max 10.0 $stream_in
set_input_delay  {*}$clk_outside -min 0.0  $stream_in
set_output_delay {*}$clk_outside -max 10.0 $stream_out
set_output_delay {*}$clk_outside -min 0.0  $stream_out

# =============================================================================
# Clock axil_clk
# =============================================================================

set axil_outside [at_mean_arrival axil_clk]

# Scan chain 7
set_input_delay  {*}$axil_outside -max 10.0 [get_ports {scan_in[7]}]
set_input_delay  {*}$axil_outside -min 0.0  [get_ports {scan_in[7]}]
set_output_delay {*}$axil_outside -max 10.0 [get_ports {scan_out[7]}]
set_output_delay {*}$axil_outside -min 0.0  [get_ports {scan_out[7]}]

# Register interface
set axil_in  [get_ports -filter "direction == input" s_axil_*]
set axil_out [get_ports -filter "direction == output" s_axil_*]
set_input_delay  {*}$axil_outside -max 10.0 $axil_in
set_input_delay  {*}$axil_outside -min 0.0  $axil_in
set_output_delay {*}$axil_outside -max 10.0 $axil_out
set_output_delay {*}$axil_outside -min 0.0  $axil_out

# =============================================================================
# Resets
# =============================================================================

# In capture each reset port drives the clear pins of its domain directly, as
# in shift, and the tester holds it high from the last shift edge until after
# the capture edge. Each is given its own clock, the path from the pin is
# bounded to half a capture period without the clock latency, and the removal
# check, which a static pin never exercises, is dropped with the hold check.
set_input_delay 0.0 -clock clk      [get_ports rst_n]
set_input_delay 0.0 -clock axil_clk [get_ports axil_rst_n]
set_max_delay 20.0 -ignore_clock_latency -from [get_ports {rst_n axil_rst_n}]
set_false_path -hold -from [get_ports {rst_n axil_rst_n}]

# =============================================================================
# Design rules
# =============================================================================

set_max_fanout 8 [current_design]
set_max_transition 1.0 [current_design]
set_max_transition 0.5 -clock_path [all_clocks]
