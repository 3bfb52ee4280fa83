# ------------------------------------------------------------------------------
# chevrotain.limits.toml : sign-off limits of the Chevrotain-BML block
# ------------------------------------------------------------------------------

kind           = "block"
kit            = "ihp-sg13g2"
cells          = 31000
related_clocks = [["clk", "axil_clk"]]

[limits]
ir_drop_pct = 3

[routing]
top_layer        = "Metal5"
top_supply_layer = "TopMetal1"

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 8.333
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name           = "axil_clk"
modes          = ["func"]
period_ns      = 16.666
uncertainty_ns = [0.05, 0.25]

# The tester clocks both the shift and the capture cycles of scan at 25 MHz.
[[timing.clock]]
name           = "*"
modes          = ["shift", "capture"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.25]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

[[timing.port]]
name      = "s_axis_sample_*"
modes     = ["func"]
input_ns  = [0.0, 3.3]
output_ns = [0.0, 3.3]

[[timing.port]]
name      = "frame_time*"
modes     = ["func"]
input_ns  = [0.0, 3.8]

[[timing.port]]
name      = "m_axis_report_*"
modes     = ["func"]
input_ns  = [0.0, 4.2]
output_ns = [0.0, 4.2]

[[timing.port]]
name      = "s_axil_*"
modes     = ["func"]
input_ns  = [0.0, 7.5]
output_ns = [0.0, 7.5]

# ------------------------------------------------------------------------------
# Throughput and latency
# ------------------------------------------------------------------------------

[[goal]]
figure = "bench_slot_clear_cycles"
max    = 4400

[[goal]]
figure = "bench_log_latency_cycles"
max    = 550

# ------------------------------------------------------------------------------
# Outline, fixed at RTL freeze by 53% utilization: 4:3, long edge south
# ------------------------------------------------------------------------------

[[goal]]
figure = "die_area_um2"
max    = 4280400

[[goal]]
figure = "die_aspect"
value  = "die_width_um / die_height_um"
min    = 1.330
max    = 1.337
