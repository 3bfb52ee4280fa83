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
repository (section 9). The views of ``views/`` are those of release 1.4:
the final database of changes 1 and 2, laid out afresh by the base's flow
in run r19 (``runs/r19_change2_layout.rst``) and signed off by the release
run r20 (``runs/r20_release_1.4.rst``). The layout keeps the ports, pin
shapes, pin order and outline of release 1.1, so the LEF's pins are
unchanged, while its cells, clock trees and scan chains are new. Each
Liberty model is written in an OpenROAD session with only its own corner
loaded. Figures below name their run.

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
``chevrotain_fast_1p32V_m40C.lib``  its corner's Liberty and parasitics. Every arc
                                    counts from the cells behind the pin, so the chip's
                                    tool adds its own driver. Setup and hold values
                                    carry the 5% derates of the block's SDC, and delays
                                    are written without them, for the chip's derates to
                                    scale. The clock pins carry the insertion delay of
                                    the block's trees. The models are written with
                                    ``scan_en`` free. The reset pins carry one set of
                                    checks for each value of ``test_mode``, chosen by a
                                    ``when`` condition.
``chevrotain.func.sdc``             The block's constraints with every port delay
``chevrotain.shift.sdc``            counted from the clock edge at the block's port.
``chevrotain.capture.sdc``          Each delay holds the registers' clock arrival at its
                                    corner, so the Tcl variable ``chevrotain_corner``
                                    must be ``slow`` or ``fast`` before the file is read.
                                    The files source nothing.
``chevrotain.scan.json``            The eight chains with their scan ports, clock,
                                    length and flip-flops from scan-in to scan-out, and
                                    the pin values of ``func`` and ``shift``.
``chevrotain.v``                    The scan-inserted netlist without supply pins.
                                    Fillers are left out, and the antenna diodes stay,
                                    since LVS extracts them.
``chevrotain.slow.spef``            The final extraction, with wire capacitance scaled
``chevrotain.fast.spef``            by 1.12 at the slow corner and 0.88 at the fast
                                    corner, as the sign-off extraction scales it.
==================================  =====================================================

Each mode is timed with its own SDC view (``chevrotain.func.sdc`` in
``func``, ``chevrotain.shift.sdc`` in ``shift``, ``chevrotain.capture.sdc``
in ``capture``) and with the same two Liberty models, whose reset checks
follow ``test_mode`` as the view sets it.

``make views`` also compares the ports of the LEF, both models, the netlist,
the RTL and the pin-order file. ``make views-check`` times both models
under the hand-off SDC against the flat layout in all three modes at both
corners, and fails where a model reads more than 0.020 ns more slack than
the layout at any port. ``write_timing_model`` sets the SDC's derates aside
while it times the block, so the values it writes are rewritten from the
layout's own derated paths. Output arcs are fitted at the SDC's load of
10 fF, and other loads follow the slope that ``write_timing_model`` gives.
On the release database (r14, ``make views-check``) no port reads more
than 0.003 ns more slack through the slow model, nor 0.002 ns through the
fast model, in either mode (the committed models of release 1.0 read
0.323 ns and 0.114 ns on r11). On change 1's final database of release 1.2,
``make views-check`` read at most 0.0021 ns more setup slack through the
models (``m_axis_report_tready``) and 0.0008 ns more hold slack
(``frame_time[13]``), in each of the three modes at both corners. On
change 2's final database of release 1.4 (r20) no port reads more than
0.003 ns more slack through the models, in each of the three modes at both
corners.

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
Both clocks must run while either reset is asserted. Each tree has its root
buffer 10 um inside the west edge at its port and seven cells from the port
to every register (specification, section 5.4). The insertion delays of the
trees at the slow corner are given below, from the register clock pins'
arrival taken midway between early and late.

=============  ===========  ===========================================
Clock          Mean         Least and greatest register arrival
=============  ===========  ===========================================
``clk``        1.766 ns     1.581 ns and 2.077 ns (9,629 registers)
``axil_clk``   1.811 ns     1.770 ns and 1.832 ns (110 registers)
=============  ===========  ===========================================

These are the figures of change 2's final database of run r19, from its
final stage at the slow corner. The sign-off clock check on the same
database gives the register means at the other corners: ``clk`` 1.162 ns
typical and 0.813 ns fast, ``axil_clk`` 1.131 ns typical and 0.766 ns fast.
The registers' arrivals spread over 0.496 ns for ``clk`` and 0.062 ns for
``axil_clk``, and sign-off reads a clock skew of 0.496 ns, a port skew of
0.279 ns and a clock slew of 103.6 ps at the typical corner.

The chip's tree must deliver both pins with the same latency, so that the
two means stay 0.045 ns apart as in the block. The Liberty models carry
these delays on their clock arcs. The split of the latency by tree stage is
recorded in ``runs/r14_release_1.1.rst``.

5 Resets
========

Each domain has an active-low reset port. In ``func`` each port is data to a
two-stage synchronizer of its domain. In ``shift`` and ``capture``
``test_mode`` takes each port around its synchronizer to the clear pins of
its domain. ``rst_n`` must be held low for at least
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

===========  ===========  =============  ======================================
Mode         ``scan_en``  ``test_mode``  Use
===========  ===========  =============  ======================================
``func``     0            0              normal operation
``shift``    1            1              chains shift at 25 MHz on both clocks
``capture``  0            1              one edge on both clocks, 40 ns after
                                         the last shift edge
===========  ===========  =============  ======================================

All three modes are constrained and signed off, each with its own SDC view
(section 2). In ``capture`` every scan flip-flop takes its functional input
and every clock gate follows its functional enable, so a gate passes the
capture edge when the loaded registers set its enable. ``test_mode`` takes
both resets around their synchronizers as in ``shift``, and the tester must
hold ``rst_n`` and ``axil_rst_n`` high through shift and capture. The
tester's edges on ``clk`` and ``axil_clk`` must be aligned at the block's
pins, and the capture edge must follow the last shift edge by at least
40 ns. The tester applies inputs within 10 ns after an edge and strobes
outputs within the last 10 ns before the next one (specification, section
2.3).

``scan_in[n]`` and ``scan_out[n]`` are the ends of chain ``n``, and
``chevrotain.scan.json`` gives the order. The SRAMs' BIST ports are tied
inactive, and the SRAMs are not on any chain. In ``capture`` the SRAMs take
the capture edge with the enables, address and data that the loaded
registers give, so the registers that capture their read data hold values
that a pattern must not compare.

The worst ``capture`` slacks of the base's final database and of change
1's, from the sign-off of each configuration in the release run r18, and
of change 2's from r20, are listed below.
The register paths are those of ``func`` on a 40 ns period, so setup is
bound by the reset wire from ``rst_n`` to the clear pin of
``u_context.entry[366]`` within its 20 ns (on change 1 at the slow corner,
by 1 ps, to that of ``frame_length[3]``), and hold equals that of
``func``. The worst hold paths run from ``log_low_write_data[11]`` into
``u_log_low`` at the slow corner and from ``u_log_writer.g_queue[1].word[17]``
to ``m_axis_report_tdata[17]`` at the fast corner.

========================  ======  ==========  =========
Database                  Corner  Setup (ns)  Hold (ns)
========================  ======  ==========  =========
base (release 1.1)        slow    +14.416     +0.225
\                         fast    +17.830     +0.063
change 1 (release 1.3)    slow    +14.387     +0.224
\                         fast    +17.820     +0.053
change 2 (release 1.4)    slow    +14.096     +0.247
\                         fast    +17.689     +0.061
========================  ======  ==========  =========

``scan_en`` drives the scan enable pin of all 9,684 scan flip-flops and
432 clock gates through a buffer tree of five levels of fanout eight
(``flow/scan_enable.tcl``), built again over the gate clones once the
clock tree is built, which replaces the chain of 75 buffers that the
timing-driven placement strung across the die in release 1.0. Later
repairs add buffers on some long branches, up to 15 on a path in r14 and
17 on change 2 (r20, settled at 3.671 ns). No mode
times it switching, so ``make scan-enable`` measures its settle time at the
slow corner in ``shift``, from an edge at the block's port, and fails where
a pin settles later than the tester's hold. The figures are given below.

======================  ===========  ===========  ==============================
Latest load             r11 (1.0)    r14 (1.1)    Buffers on the path (r14)
======================  ===========  ===========  ==============================
clock gate              28.6 ns      3.04 ns      15
flip-flop               32.0 ns      3.13 ns      15
======================  ===========  ===========  ==============================

The tester must hold ``scan_en`` steady for at least 10 ns at the block's
pins before a capture edge, and for 10 ns after it before the first shift
edge. This covers the settle time with margin for the chip's own delay from
its pin to the block's port.

7 Power
=======

The block's supplies ``VDD`` and ``VSS`` are pins on the TopMetal1 straps
(4.0 um wide at a pitch of 75.6 um per net), which run the full height of
the block. The chip grid joins them from TopMetal2, which the block leaves
free, by vias onto the straps. The SRAMs' array supply is tied to ``VDD``
inside the block.

The block's IR drop is computed with the chip grid assumed as horizontal
TopMetal2 straps 10 um wide at a pitch of 150 um per net, ``VDD`` and
``VSS`` alternating 75 um apart and centred on the outline. Each net is fed
only where these straps cross its own TopMetal1 straps, as listed below in
block coordinates. ``scripts/power_sources.tcl`` writes the points from the
database's TopMetal1 straps into ``signoff/chevrotain.toml``.

=======  ==========================  ===========================  ===========
Net      TopMetal2 strap centres     TopMetal1 strap centres      Feed points
=======  ==========================  ===========================  ===========
``VDD``  12, y 33.36 to 1683.36 um   31, x 38.08 to 2306.08 um    372
``VSS``  12, y 108.36 to 1758.36 um  32, x 30.08 to 2373.68 um    384
=======  ==========================  ===========================  ===========

At 34.5 mW (r14) each rail carries about 29 mA, so each strap of the
assumed grid carries about 2.4 mA, far below the 160 mA that the kit's current density
limit allows a 10 um TopMetal2 strap. At the kit's 0.0145 ohm per square
one strap across the block measures 3.5 ohm, and fed from both ends it
drops about 1.1 mV at its middle, which is the chip's share (a hand
estimate). The block's own static drop is given below.

==============================================  ===========  ===========
Feed                                            ``VDD``      ``VSS``
==============================================  ===========  ===========
along every TopMetal1 strap (r11 sign-off)      0.053%       0.082%
at the TopMetal2 crossings (r11)                0.054%       0.083%
at the TopMetal2 crossings (r14 sign-off)       0.054%       0.117%
change 2 at the TopMetal2 crossings (r20)       0.054%       0.064%
==============================================  ===========  ===========

The limit of 3% per rail is shared with the chip grid. A chip grid of
another pitch or width must be analysed again with its own feed points.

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

``make gds`` builds the base design of release 1.1 from the RTL to GDS in
``build/``, and ``make eco2`` builds changes 1 and 2 from their patched
copy to GDS in ``build/eco2/``. ``make views`` writes the views of change 2
into ``build/eco2/views/``, and ``make views-commit`` copies the small ones
into ``views/``. ``make signoff`` builds all of these and runs
the project's checks and the sign-off command on both databases. Each stage saves its database and runs again
only when the content of its inputs changes. The views follow the same
rule, so a new checkout over a built folder writes none of them again.

10 Changes of release 1.2
=========================

Release 1.2 is release 1.1 with change 1, made on its routed database. The
ports, the pin order, the outline and the clock trees of release 1.1 are
kept, and every remaining cell stays where it was, so the chip's floorplan
and clocking are unchanged. On r17 the ``clk`` registers' mean latency is
1.771 ns with a spread of 0.408 ns, and ``axil_clk`` lies 0.031 ns after
``clk``. What software sees is listed below.

==========================  ===================================================
Register                    Release 1.2
==========================  ===================================================
``STATUS`` bit 2            1 while any context entry holds a burst, from its
                            allocation until the MER unit frees the entry
``WAVEFORM[n]``             a write while ``CONTROL`` run is 1, or while
                            ``STATUS`` bit 2 is 1, is answered with SLVERR and
                            leaves the entry as it was
``LATE_SKIPPED`` to         hold 0xFFFF once they reach it, instead of
``BURSTS_FLAGGED``          wrapping to 0
``BURSTS_DONE``             wraps as before, so differences of it stay valid
==========================  ===================================================

Software that loads the waveform table clears run, waits until ``STATUS``
bit 2 reads 0 and then writes the table. A driver that wrote the table
while bursts ran must change, since those writes are now refused. An error
counter at 0xFFFF means 65,535 events or more since the last ``clk`` reset.

11 Changes of release 1.3
=========================

Release 1.3 keeps the layout, ports, pins, clocks and register map of
release 1.2; r18 rebuilt change 1's database of y1 byte for byte. For the
chip it adds the ``capture`` mode: ``views/chevrotain.capture.sdc`` and the
capture pin values in ``views/chevrotain.scan.json`` (section 6), and
signs off the capture cycle at both corners. Its Liberty models were timed
against the flat layout in all three modes in r18, at most 0.0022 ns
apart. The Liberty values differ from release 1.2's by at most 2.88 ps
(slow) and 0.81 ps (fast), from the routing of a few nets (section 1).

12 Changes of release 1.4
=========================

Release 1.4 holds changes 1 and 2, laid out afresh on the outline, pins and
pin order of release 1.1. The chip's floorplan and pin connections are
unchanged. The Liberty models, the SDC views and the scan description are
new, and the chains keep their ports and their order by placement. What
software and the data mover see is listed below.

==========================  ===================================================
Item                        Release 1.4
==========================  ===================================================
carrier rate                a carrier in service delivers each symbol within
                            8,191 ``clk`` cycles of the one before (at least
                            14.7 ksym/s when evenly spaced)
stopped carrier             a burst that waits for ring data of a carrier that
                            delivered nothing for 8,191 cycles is closed as
                            missed within 8,212 cycles of its last symbol, then
                            logged and reported with the missed flag
``BURSTS_MISSED``           counts the bursts closed for a stopped carrier too
``STATUS`` bit 2            falls once every burst of a stopped carrier is
                            closed and logged, so the waveform table can be
                            written after run is cleared
==========================  ===================================================

Changes 1 and 2 behave as release 1.2 in every other respect (section 10).
