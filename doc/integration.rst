..
   ===========================================================================
   integration.rst : notes for chip integration
   ===========================================================================

==========================================
Chevrotain-BML integration notes
==========================================

1 Block
=======

``chevrotain`` is delivered as a flat hard macro of 2388.96 x 1791.72 um
(4,280,347 um2) with its GDS, abstract LEF, Liberty models at the slow and
fast corners, the scan-inserted netlist, SPEF of both corners, SDC by mode,
a scan description and the pin-order file ``pins/chevrotain.pins``. The
chip places one instance. Every view is built by ``make`` from the
repository (section 9). The figures in these notes come from run r11 and
its sign-off run unless another run is named.

2 Views
=======

``make views`` writes the views from the final database into
``build/views/``. The small views are committed in ``views/``, each with a
first line that names the make target that wrote it. The GDS, the netlist
and the SPEF files stay in the build folder, and their SHA-256 sums are
written to ``build/views/SHA256SUMS`` and given in the release record. The
views are listed below.

==================================  =====================================================
View                                Content
==================================  =====================================================
``chevrotain.gds``                  Layout with the kit's standard cells and SRAMs
                                    merged in. It carries no metal fill.
``chevrotain.lef``                  Outline, signal pins on Metal2 (south) and Metal3
                                    (west) in the order of the pin-order file, each with
                                    the gate and diffusion area of its net inside the
                                    block. ``VDD`` and ``VSS`` are pins on the TopMetal1
                                    straps. Metal1 to TopMetal1 are obstructed over the
                                    whole outline, and TopMetal2 is free.
``chevrotain_slow_1p08V_125C.lib``  Timing models, each written in a session with only
``chevrotain_fast_1p32V_m40C.lib``  its corner's Liberty and parasitics. The clock pins
                                    carry the insertion delay of the block's trees,
                                    counted from an ideal edge at the pin. The models
                                    are written in ``func`` with ``scan_en`` free, so the
                                    scan arcs are present and the reset bypass of
                                    ``test_mode`` is not.
``chevrotain.func.sdc``             The block's constraints with every port delay
``chevrotain.shift.sdc``            counted from the clock edge at the block's port.
                                    Each delay holds the registers' clock arrival at its
                                    corner, so the Tcl variable ``chevrotain_corner``
                                    must be ``slow`` or ``fast`` before the file is read.
                                    The files source nothing.
``chevrotain.scan.json``            The eight chains with their scan ports, clock,
                                    length and flip-flops from scan-in to scan-out, and
                                    the pin values of each mode.
``chevrotain.v``                    The scan-inserted netlist without supply pins.
                                    Fillers are left out, and the antenna diodes stay,
                                    since LVS extracts them.
``chevrotain.slow.spef``            The final extraction, with wire capacitance scaled
``chevrotain.fast.spef``            by 1.12 at the slow corner and 0.88 at the fast
                                    corner, as the sign-off extraction scales it.
==================================  =====================================================

``make views`` also compares the ports of the LEF, both models, the netlist,
the RTL and the pin-order file, and ``make views-check`` times both models
under the hand-off SDC against the flat layout. The models' setup and hold
checks carry no on-chip variation. On r11, input setup slack read up to
0.233 ns and input hold slack up to 0.323 ns better through the slow model
than on the flat layout (0.101 ns and 0.114 ns through the fast model), and
output slacks agreed within 0.032 ns at both corners. The
chip must keep that margin at the block's inputs. The 4 ns bound on
``rst_n`` and ``axil_rst_n`` can only be checked on the flat layout.

3 Pins
======

The sample stream, frame time and report stream are on the south edge, west
to east in the data mover's order. The register interface, clocks, resets
and scan ports are on the west edge within the span of the engine band. The
east and north edges have no pins. The south pins are on Metal2 at a pitch of
3.36 um and the west pins on Metal3 at a pitch of 4.20 um. The order is held
by ``pins/chevrotain.pins`` from RTL freeze, and ``scripts/check_floorplan.tcl``
compares the placed pins of the final database with it in ``make signoff``.

4 Clocks
========

``clk`` (120 MHz) and ``axil_clk`` (60 MHz) must come from one source, with
every rising edge of ``axil_clk`` aligned with a rising edge of ``clk`` at the
block pins, because the block times the paths between them as synchronous.
Both clocks must run while either reset is asserted. The insertion delays of
the block's trees at the slow corner are given below, from the register
clock pins' arrival taken midway between early and late.

=============  ===========  ===========================================
Clock          Mean         Least and greatest register arrival
=============  ===========  ===========================================
``clk``        3.363 ns     2.880 ns and 3.852 ns (9,574 registers)
``axil_clk``   3.632 ns     3.583 ns and 3.662 ns (110 registers)
=============  ===========  ===========================================

These are the figures of r11, measured by ``make clock-latency`` at the
slow corner. The sign-off run of r11 gives the register means at the other
corners: ``clk`` 2.121 ns typical and 1.442 ns fast, ``axil_clk`` 2.261 ns
typical and 1.527 ns fast.

The chip's tree must deliver both pins with the same latency, so that the
two means stay 0.269 ns apart as in the block. The Liberty models carry
these delays on their clock arcs. The split of the latency by tree stage is
recorded in ``runs/``.

5 Resets
========

Each domain has an active-low reset port. In ``func`` each port is data to a
two-stage synchronizer of its domain. ``rst_n`` must be held low for at least
16 ``clk`` cycles at power-up, and ``axil_rst_n`` for two ``axil_clk``
cycles. After a ``clk`` reset the log writer clears all 512 records in 512
cycles, and log reads wait for it. A ``clk`` reset alone first drops the
AXI4-Lite readies, then resets the ``clk`` logic two ``axil_clk`` periods
later for at least eight ``clk`` cycles. The specification, section 2.2,
gives the full sequence.

6 Scan
======

The block has eight chains of scan flip-flops: seven on ``clk`` of 1,367 or
1,368 flip-flops and one on ``axil_clk`` of 110, 9,684 in all. The pin values
of each mode are listed below.

==========  ===========  =============  ======================================
Mode        ``scan_en``  ``test_mode``  Use
==========  ===========  =============  ======================================
``func``    0            0              normal operation
``shift``   1            1              chains shift at 25 MHz on both clocks
==========  ===========  =============  ======================================

Only these two modes are constrained and signed off. A capture cycle with
``scan_en`` at 0 and ``test_mode`` at 1 is not timed by the block.

``scan_in[n]`` and ``scan_out[n]`` are the ends of chain ``n``, and
``chevrotain.scan.json`` gives the order. The SRAMs' BIST ports are tied
inactive, and the SRAMs are not on any chain. ``scan_en`` fans out through a
buffer tree to every scan flip-flop and clock gate. It reaches the last clock
gate 28.2 ns after the port at the slow corner (r06; not measured again on
r11), and neither mode times
it switching, so the tester must hold ``scan_en`` steady for that long before
the first capture edge.

7 Power
=======

The block's supplies ``VDD`` and ``VSS`` are pins on the TopMetal1 straps
(4.0 um wide at a pitch of 75.6 um) that run north to south. The chip grid
joins them from TopMetal2, which the block leaves free, by vias onto the
straps. The SRAMs' array supply is tied to ``VDD`` inside the block. The
static IR drop limit of 3% per rail is shared with the chip grid. With
every TopMetal1 strap taken as a source, as sign-off takes it by default,
the block's own drop is 0.053% on VDD and 0.082% on VSS (r11 sign-off) at
42.4 mW of workload power, and the rest of the 3% belongs to the chip grid.

8 Timing budget and fill
========================

The port budgets are counted from the mean clock arrival at the block's
registers. The external delays assumed by the block are given below.

========================  ======================  ==========================
Interface                 Clock                   External delay (max)
========================  ======================  ==========================
``s_axis_sample_*``       ``clk``                 3.3 ns in and out
``frame_time``            ``clk``                 3.8 ns in
``m_axis_report_*``       ``clk``                 4.2 ns in and out
``s_axil_*``              ``axil_clk``            7.5 ns in and out
========================  ======================  ==========================

Inputs are assumed to be driven by ``sg13g2_buf_4`` (clocks by
``sg13g2_buf_8``) and outputs to drive 10 fF.

The block carries no metal or active fill. Sign-off ran the kit's DRC
without its density rules, because density is judged on the chip after the
chip's fill, which must also cover the block.

9 Building the views
====================

``make gds`` builds the block from the RTL to GDS in ``build/``, and
``make signoff`` runs the project's checks and the sign-off command on it.
``make views`` then writes the views, and ``make views-commit`` copies the
small ones into ``views/``. Each stage saves its database and runs again
only when the content of its inputs changes.
