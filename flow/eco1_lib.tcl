# =============================================================================
# eco1_lib.tcl : thread count of change 1's stages on the routed database
# =============================================================================

# The stages of change 1 edit a routed database. The resizer and the
# incremental global route visit some of the cells and nets that the edits
# touched in an order that follows their addresses in memory. Two builds of
# the same inputs therefore placed the same cells but routed a few nets
# differently: the views of one build read input checks up to 3 ps apart
# from the other's, and the hand-off SDC chose another of the registers
# nearest the clock mean. Two makes of the patch stage up to its legalized
# database, with one thread, still differed in the order of the supply pins;
# with the kernel's address randomization off (the Makefile's ECO1_OPENROAD)
# their databases wrote the same DEF. Everything but detailed routing also runs
# on one thread, so that no helper thread's use of memory can move the
# addresses. Detailed routing keeps the flow's thread count, on which its
# result depends. This file is sourced ahead of flow_begin, which sets the
# thread count.
set flow(route_threads) $flow(threads)
set flow(threads) 1

proc eco1_detailed_route {args} {
  global flow
  set_thread_count $flow(route_threads)
  detailed_route {*}$args
  set_thread_count $flow(threads)
}
