..
   ===========================================================================
   r19_change2_layout.rst : first layout of change 2
   ===========================================================================

====================================
Run r19: first layout of change 2
====================================

Change 2 closes a burst that waits for ring data of a stopped carrier
(specification, sections 3.1 and 3.4). It adds 55 flip-flops to the
scheduler, which need scan and clock tree sinks, so changes 1 and 2 are laid
out afresh by the base's flow in ``build/eco2`` (section 6). r19 is the first
such layout, in the working build folder at 8 threads, beside a rebuild of
the base from an empty folder. Its netlist is that of commit 1b06198, whose
RTL patch is the released one.

1 Base
======

The base was rebuilt from synthesis. Its ``final.odb`` is equal byte for
byte to r18's (SHA-256 ``9ebdc1f9e69654c5...``). Its final stage reads
setup +0.140 ns and hold +0.072 ns in the flow's own timing.

2 Change 2 by stage
===================

The slow-corner setup and fast-corner hold of each stage of change 2 are
given below against the base's, from the flow's timing at the end of each
stage (``grt``, ``route`` and ``eco`` on their own extraction).

=====================  =================  =================
Stage                  Change 2           Base
=====================  =================  =================
synthesis              74,997 cells       74,487 cells
placement              -0.912 / -0.635    -0.591 / -0.647
clock trees            +0.033 / +0.099    -0.006 / +0.100
global route           -0.104 / +0.100    -0.004 / +0.089
routed, extracted      -0.140 / +0.026    -0.102 / +0.021
repair, round 1        +0.045 / +0.056    +0.089 / +0.065
final                  +0.130 / +0.070    +0.140 / +0.072
=====================  =================  =================

The cell counts are those of the sign-off's size check. Global routing had
no overflow on any layer, and the detailed router left 0 violations. The
worst path after global routing ran from ``u_mer.modulation[0]`` to
``u_mer.imaginary_even[4]`` through 16 ``buf_1`` that the hold repair had
put on its shared end; the repair rounds after routing took it back. The
final database places 94,028 instances at 58.2% of the core.

3 Sign-off items
================

``signoff run signoff/chevrotain_eco2.toml --only
frozen,slack,rebuilt,clocks,electrical,placement`` passed every item on
r19's database, with the views of r19 committed (commit 87445bb):

.. code-block:: text

   frozen ports 0 changes, pins 0 changes, pin_order 0 changes, outline 0 changes
   slack setup/func/slow_1p08V_125C 0.13052 ns, u_scheduler.waiting$_DFF_PN1_/Q to clock_gate_clone_244/GATE
   slack hold/func/fast_1p32V_m40C 0.060668 ns
   clocks port_skew/func/slow_1p08V_125C/clk 0.27877 ns (at most 0.5)
   clocks slew/func/typ_1p20V_25C 103.65 ps (at most 150); 0 of 9739 pins over

The ``clk`` registers' mean latency is 1.766 ns with a spread of 0.496 ns
(base 1.770 and 0.394 ns), and ``axil_clk`` lies 0.045 ns after ``clk``, all
inside the clock goals of 2.4, 0.5 and 0.15 ns. The spread is within 4 ps of
its goal.

4 What failed
=============

A first start of the layout (trial 1) ran the stages in the patched copy
while its folder was written again by ``make eco2-source``, so its make lost
its working folder and stopped in placement. A layout of change 2 must not
share its folder with a rebuild of the copy.

After r19, a picture drawn with ``make BUILD=build/eco2
build/eco2/final/final.png`` from the project's root started the base's
stages in ``build/eco2``, from the base's RTL, and overwrote r19's synthesis
to clock tree databases before it was stopped. The final database, the
views and the figures above were taken before. ``make eco2-image`` now draws
the picture from the patched copy. Only the items above were run on r19,
and the release run r20 is the full sign-off.
