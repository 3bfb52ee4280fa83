# =============================================================================
# clock_bounds_axil_late.sdc : axil_clk 0.3 ns late at its port
# =============================================================================

# The functional constraints with axil_clk alone arriving 0.3 ns late, twice
# the goal of 0.15 ns between the clocks' register means.
source constraints/func.sdc
set_clock_latency -source 0.3 [get_clocks axil_clk]
