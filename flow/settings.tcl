# =============================================================================
# settings.tcl : flow settings of chevrotain by stage
# =============================================================================

# =============================================================================
# Platform
# =============================================================================

set flow(design)   chevrotain
set flow(threads)  8
set flow(build)    [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]
set flow(platform) $::env(FLOW_HOME)/platforms/ihp-sg13g2
set flow(sram)     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

set flow(tech_lef) $flow(platform)/lef/sg13g2_tech.lef
set flow(cell_lef) $flow(platform)/lef/sg13g2_stdcell.lef
set flow(cell_gds) $flow(platform)/gds/sg13g2_stdcell.gds
set flow(macros)   {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist}

set flow(slow_lib) $flow(platform)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set flow(fast_lib) $flow(platform)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
set flow(slow_macro_suffix) slow_1p08V_125C
set flow(fast_macro_suffix) fast_1p32V_m55C

# Wire capacitance of each corner against the platform's nominal values
set flow(rc_scale_slow) 1.12
set flow(rc_scale_fast) 0.88

# The platform bars the clock gates and the scan flops' larger twin. The gates
# stand in the netlist as instances and are never chosen by a repair.
set flow(dont_use) {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# =============================================================================
# Floorplan
# =============================================================================

# The outline was fixed at RTL freeze from the netlist's standard-cell area,
# with flip-flops at their scan size, and the SRAMs at the target
# utilization. OUTLINE=synthesis sizes it from the netlist again.
set flow(outline)         [expr {[info exists ::env(OUTLINE)] ? $::env(OUTLINE) : "frozen"}]
set flow(cell_area_um2)   1228467
set flow(die_um)          {2388.96 1791.72}
set flow(core_um)         {10.08 11.34 2378.88 1780.38}
set flow(utilization)     0.53
set flow(aspect)          [expr {4.0 / 3.0}]
set flow(margin_x_um)     10.08
set flow(margin_y_um)     11.34
set flow(site)            CoreSite

# Track pitches on the cells' grid
set flow(track_x_um)      0.48
set flow(track_y_um)      0.42

# =============================================================================
# Macros
# =============================================================================

# Keep-out from a macro's pin edge and from its other edges
set flow(pin_keepout_um)   30.0
set flow(edge_keepout_um)  10.0

# The spine between the macro columns holds the pipeline registers of the
# sample stream. Columns go flush with the core's sides unless that leaves
# strips of at least the given width beside them.
set flow(spine_um)         403.2
set flow(side_strip_um)    60.0

# Rows between the lower macro stack and the south edge hold the service band.
set flow(service_band_um)  151.2
set flow(stack_gap_um)     7.56

# =============================================================================
# Pins
# =============================================================================

set flow(pin_file)        pins/chevrotain.pins
set flow(pin_layer_south) Metal2
set flow(pin_layer_west)  Metal3
set flow(pin_pitch_south) 3.36
set flow(pin_pitch_west)  4.20
set flow(pin_size_south)  {0.20 0.80}
set flow(pin_size_west)   {0.80 0.20}

# =============================================================================
# Power grid
# =============================================================================

set flow(rail_width_um)       0.44

# The Metal5 pairs lie between rails, seven row pairs apart, so that no rail
# via stack meets a strap.
set flow(m5_strap_width_um)   2.2
set flow(m5_strap_pitch_um)   52.92
set flow(m5_strap_offset_um)  17.01
set flow(m5_sram_pitch_um)    20.16
set flow(tm1_strap_width_um)  4.0
set flow(tm1_strap_pitch_um)  75.6
set flow(tm1_strap_offset_um) 20.0

# =============================================================================
# Scan
# =============================================================================

# Chains 0 to 6 shift on clk and chain 7 on axil_clk.
set flow(scan_chains_clk)      7
set flow(scan_chains_axil_clk) 1

# =============================================================================
# Placement
# =============================================================================

set flow(place_density)        0.55
set flow(place_density_margin) 0.08
set flow(max_utilization)       0.65
set flow(signal_layers)         Metal2-Metal5
set flow(top_signal_layer)      Metal5

# Repairs hold this share of every slew and capacitance limit in hand, since
# routed wires run longer than the estimates. The SRAM pins' limits bind.
set flow(slew_margin_pct)       20
set flow(cap_margin_pct)        20

# Longer wires get a repeater. In run r06 a 474 um wire from an sg13g2_buf_2
# to an SRAM address pin reached 0.62 ns of slew after extraction, where the
# global-route estimate had kept it inside the margin.
set flow(max_wire_um)           300

# =============================================================================
# Clock tree
# =============================================================================

# Seven cells from each clock port to every register, the fanout of each
# held to the Liberty limit of eight. Levels above the gates are listed from
# the gates upwards as name, largest fanout, largest half perimeter in um and
# cell. The spans keep leaf slews under 0.17 ns at the slow corner.
set flow(cts_root_buffer)      sg13g2_buf_16
set flow(cts_root_offset_um)   10
set flow(cts_levels)           {twig 8 400 sg13g2_buf_8 branch 7 1e6 sg13g2_buf_16 center 8 1e6 sg13g2_buf_16}
set flow(cts_ungated_buffer)   sg13g2_buf_1
set flow(cts_gate_buffer)      sg13g2_buf_8
set flow(cts_gate_leaves)      8
set flow(cts_gate_span_um)     400
set flow(cts_leaf_buffer)      sg13g2_buf_4
set flow(cts_leaf_registers)   8
set flow(cts_leaf_span_um)     120
set flow(cts_sram_buffer)      sg13g2_buf_8
set flow(sram_clock_early_ns)  0.4

# Sizes that balance a level, smallest delay last, and the slew that no
# size change may exceed. The delay cell is about 0.11 ns slower than
# sg13g2_buf_1 and serves branches of one or two registers.
set flow(cts_balance_sizes)       {sg13g2_dlygate4sd1_1 sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set flow(cts_balance_tolerance_ns) 0.03
set flow(cts_balance_slew_ns)      0.15

# The clock nets are estimated as wires on Metal4, where the router lays the
# trunk. The platform's clock value, 2.5 ohm/um, read the trunk of the first
# trial 0.6 ns slower than its cells and balanced axil_clk against that.
set flow(clock_rc_layer)       Metal4

# The clock tree stage aims axil_clk at clk's mean as estimated there. The
# repair after routing sets the delay chain again from the extracted wires
# (flow/clock_repair.tcl). On run r13 an offset of 0.16 ns, taken from the
# global route of trial t6, left axil_clk 0.332 ns late once extracted.
set flow(axil_clk_offset_ns)   0.0

# The repair after routing keeps every clk register within this much of the
# registers' mean, against the goal of a 0.5 ns spread, and the mean of
# axil_clk within the second figure of clk's, against the goal of 0.15 ns.
set flow(clock_repair_window_ns)  0.2
set flow(clock_repair_offset_ns)  0.07

# =============================================================================
# Routing
# =============================================================================

# Global-route capacity held back per layer, lowest layer first
set flow(grt_adjustment)   {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set flow(antenna_margin)   15

# Hold repaired with 0.05 ns of margin missed by up to 0.074 ns after
# extraction, so the margin is doubled.
set flow(hold_margin_ns)   0.1
set flow(setup_margin_ns)  0.05

# Filler cells, without decap
set flow(fill_cells)       {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
