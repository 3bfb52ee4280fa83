# =============================================================================
# clock_bounds_slow_leaf.sdc : one clk leaf buffer five times slower
# =============================================================================

# The functional constraints with the delay of one clk leaf buffer derated
# five times. Its registers then lie past the spread goal of 0.5 ns, while
# the mean of the 9,574 registers hardly moves.
source constraints/func.sdc
set slow_leaf [lindex [get_cells clk_leaf_*] 0]
set_timing_derate -early 5.0 -cell_delay $slow_leaf
set_timing_derate -late  5.0 -cell_delay $slow_leaf
