# =============================================================================
# clock_bounds_late.sdc : both clocks 0.7 ns late at their ports
# =============================================================================

# The functional constraints with both clocks arriving 0.7 ns late. The clk
# register mean then lies past its goal of 2.4 ns, while the spread and the
# axil_clk offset stay as built.
source constraints/func.sdc
set_clock_latency -source 0.7 [all_clocks]
