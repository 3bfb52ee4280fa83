..
   ===========================================================================
   r10_r11_closure.rst : clean rebuild and the input budgets of the repair
   ===========================================================================

=====================================================================
Runs r10 and r11: clean rebuild, input budgets of the repair stage
=====================================================================

1 Runs
======

Run r10 rebuilt the block from a fresh clone of commit d953a99 into an
empty build folder, with the repair stage after routing of 8561907 (two
rounds):

.. code-block:: text

   make BUILD=build/r10 gds views
   signoff run signoff/chevrotain.toml -D build=build/r10 \
     --only corners,parasitics,slack,clocks,electrical --out build/r10/signoff/timing

Run r11 took the routed database of r10 (every stage up to ``route`` has
the same inputs) and ran the repair stage and the final stage of commit
f7c4410, with the report fix of the final stage in the commit after it:

.. code-block:: text

   make BUILD=build/r11 gds views
   signoff run signoff/chevrotain.toml -D build=build/r11 \
     --only corners,parasitics,slack,clocks,electrical --out build/r11/signoff/timing
   make BUILD=build/r11 signoff SIGNOFF_FLAGS=--record

The flow ran at 8 threads, the views at 4, and the timing checks with
``-j 4``. r10 took 17:07 to 18:25 from synthesis to GDS on an otherwise
idle machine: synthesis under a minute, floorplan to power grid under a
minute, placement 8 min, clock tree 4 min, global route 9 min, detailed
route 30 min, the repair stage 24 min (two rounds with their extraction and
routing) and the final stage 2 min.

2 Flow figures
==============

r10 repeated the stage figures of r07 to the last digit, so the flow is
deterministic at 8 threads. r11 shares them up to the routed database.

==============  ===========  ============  =============================
Stage           Setup WNS    Hold WNS      Other
==============  ===========  ============  =============================
synthesis                                  74,498 cells
placement       -0.595 ns    -0.647 ns     ideal clocks
clock tree      -0.025 ns    +0.098 ns
global route    -0.171 ns    +0.098 ns     no overflow, 30% of tracks
routed                                     0 router violations
extracted       -0.284 ns    -0.011 ns     before the repair stage
final (r10)     +0.029 ns    +0.041 ns     as the flow counts budgets
final (r11)     +0.029 ns    +0.042 ns     also as sign-off counts them
==============  ===========  ============  =============================

Hold figures are the worse of the two corners. The final
database of r11 has 95,569 instances besides 153,439 fill cells:
1,536,269 um2 of standard cells and 980,334 um2 of SRAM, 60.1% of the
core. The global route used 54.7% of the Metal2 and 53.5% of the Metal3
tracks with no overflow on any layer.

The repair stage of r11 placed, in its first round, 9 clock leaf buffers,
12 SRAM output buffers and 19 hold buffers and resized 62 cells, and routed
173 nets again; its second round placed one clock leaf buffer and one SRAM
output buffer (``u_log_high`` A_DOUT[46] at 67 fF after the first round's
routing), resized 7 cells and routed 12 nets again. Detailed routing ended
with no violation in both rounds, and no antenna violation remained.

3 Input budgets
===============

The timing checks of r10 passed clocks and electrical, where r07 had
failed, but not setup:

.. code-block:: text

   setup/func/slow_1p08V_125C: -0.0123 ns,
     m_axis_report_tready to m_axis_report_tdata[51]$_DFF_PN0_/D

The flow's final stage read +0.150 ns on the same path. Both timed the same
cells and wires to 0.1 ps; they differed only in the register from whose
clock arrival the 4.2 ns input budget counts. The SDC takes the register
nearest the mean arrival with ``at_mean_arrival``. Sign-off times each corner
in a session of its own and so takes the register nearest the slow corner's
mean (``u_mer.u_track.drift[9]``, late arrival 3.531 ns). The flow loads
both corners in one session, where the register nearest both means
(``u_mer.u_track.base_even[0]``) arrives 0.163 ns earlier at the slow
corner. The flow therefore read every input port's setup slack 0.163 ns
better than sign-off, which is also the cause of r07's setup miss on the
same path.

Commit f7c4410 adds ``flow/budgets.tcl``. For the setup repair, the
procedure ``flow_input_reference slow`` sets each input delay again with
``-add_delay`` and the register nearest the slow corner's mean as its
reference pin; OpenSTA keeps one input delay per port and clock edge, so
the values stay and the reference pin changes. ``flow_input_reference
both`` restores the SDC's reference pins for the hold repair. A trial on
the final database of r10 read -0.0123 ns with the moved reference, equal
to sign-off, and the hold slack was unchanged (+0.04 ns). A first attempt,
a second input delay without a reference pin, moved the existing delay's
reference pin to the ideal edge and broke hold on every input path
(-1.35 ns); it was not kept.

In r11 the first round's setup repair saw 33 endpoints under its 0.06 ns
margin instead of r10's handful and resized 62 cells. The final stage
reports setup both ways (``final.setup_slow_budget.rpt``); both read
+0.029 ns, now at ``log_access_read_data[112]``, a register path.

Outputs are left at the SDC's reference: with both corners loaded their
setup budgets are the stricter, and their hold budgets the looser, and
sign-off's hold passed at +0.039 ns on r11.

4 Sign-off of r11
=================

``make BUILD=build/r11 signoff SIGNOFF_FLAGS=--record`` (from a clone of
commit ccf2719, 19:46 to 20:33) read SIGNOFF PASS: 29 checks passed, and
lock (no lock folder beside that clone), frozen, levels, faults and record
(written, not compared) had nothing to judge. The figures are recorded in
``runs/signoff.csv``.

.. code-block:: text

   setup  func slow  +0.0290 ns  u_log_high.u_macro/A_DOUT[48] to
                                 log_access_read_data[112]$_DFF_PN0_/D
   setup  func typ   +1.5056 ns  m_axis_report_tready to m_axis_report_tdata[51]
   hold   func fast  +0.0386 ns  u_context.entry[858] to u_context.entry[26]/SCD
   hold   func slow  +0.0416 ns  u_context.entry[146] to u_context.entry[275]/SCD
   output hold fast  +0.0689 ns  u_correlator.line[564] to scan_out[3]
   slew       slow   0.975 ns of 1 ns at place26340/A, 0 pins over
   load       slow   59.85 fF of 64 fF at u_log_high A_DOUT[36], 0 pins over
   clock slew typ    113.53 ps of 150 ps, 0 of 9,684 pins over
   port skew  slow   clk 0.373 ns, axil_clk 0.049 ns (at most 0.5 ns)
   DRC               0 markers, 862 KLayout rules, 2,483 s; density not run
   LVS               0 opens, 0 shorts, 0 port faults, 815 s
   IR drop           VDD 0.053%, VSS 0.082% (0.98 mV), at most 3%
   power             42.44 mW on the workload at the typical corner
   bench             log latency 503 cycles, slot clear 1,538 cycles
   coverage          lines 99.13%, branches 98.22%
   mutants           26 of 30, 19 of 20 (survivors 2, 23, 24, 26, 92)

The project's own checks of ``make signoff`` passed except the floorplan
check on the final database, which this run was the first to apply: its
scan chain walk stopped at the ``sg13g2_dlygate4sd3_1`` delay cells of the
hold repair on six chains, and its layer test called a method that
``dbWire`` does not have. The commit after this record follows delay cells
in the chain walk and reads the routed layers from OpenROAD's wire length
report; on the final database of r11 it then passed: all eight chains end
at their ``scan_out`` (9,684 flip-flops), the 256 pins are in the order of
the pin-order file, and none of 96,072 routed nets uses TopMetal1 or
TopMetal2. The four-state check (15 passed), the context register file
bench and the scan shift check of all eight chains on the final netlist
passed in the same run. The whole ``make signoff`` was then run again from
a clean clone of the commit with the fix (section 7).

5 Layout
========

``runs/layout.png`` is the final database of r11 with its fill cells. The
rings 0 and 1 lie on the north edge, rings 2 and 3 on the south edge,
each above a log SRAM, and the plan SRAM on the east edge, turned.

6 Clock trees of r11
====================

``make BUILD=build/r11 clock-latency`` split the slow corner's latency of
the final database by tree stage, as ``runs/clock_tree_r06.rst`` describes.
The sinks of ``clk`` are given below, in ns.

====================  =======  =======  =======  =======  =======
Sinks                 Count    Mean     Min      Max      Spread
====================  =======  =======  =======  =======  =======
registers             9,574    3.363    2.880    3.852    0.971
without a gate        1,414    3.378    3.197    3.527    0.330
behind a gate         8,160    3.361    2.880    3.852    0.971
clock gates           149      2.721    1.828    3.270    1.442
SRAM clock pins       7        2.923    2.647    3.032    0.385
====================  =======  =======  =======  =======  =======

The registers of ``clk`` take their latency in the stages below, in ns.

====================  =======  =======  =======  =============  ========
Stage (``clk``)       Mean     Min      Max      Levels         Buffers
====================  =======  =======  =======  =============  ========
port and root         0.413    0.407    0.451    2.15 (2..3)    4
tree delay buffers    0.898    0        1.632    8.38 (0..15)   196
trunk                 1.309    1.055    1.851    9.58 (8..13)   470
clock gate            0.180    0        0.246    0.85 (0..1)    149
below the gate        0.546    0        1.374    4.04 (0..9)    2,777
leaf split            0.015    0        0.225    0.13 (0..2)    476
final leaf wire       0.002    0        0.047
total                 3.363    2.880    3.852
====================  =======  =======  =======  =============  ========

Cells take 93% of the mean. The registers of ``axil_clk`` have a mean of
3.632 ns (3.583 to 3.662 ns, 110 registers), of which its port delay chain
of 22 ``sg13g2_buf_4`` takes 2.866 ns; its mean lies 0.269 ns after that of
``clk``.

Against r06, the mean of ``clk`` grew by 0.228 ns, nearly all in the tree
delay buffers (0.676 to 0.898 ns, 173 to 196 buffers), which balance the
registers behind deep gate trees against those without a gate, and the
register spread grew from 0.766 to 0.971 ns. The latency was recorded but
not reduced in these runs: the causes that show are the root's distance from the
west port (1.5 mm of wire on r06) and the delay buffers' balancing of the gate trees, and
neither was changed, since the block closes timing and hold with this tree.
The integration notes give these figures for the chip's tree.

7 Repeat from a clean clone
===========================

``make BUILD=build/r11 signoff SIGNOFF_FLAGS=--release`` ran from a fresh
clone of commit 30cbd60 beside the lock folder, 20:42 to 21:08. Every stage
up to GDS was taken as built, since the content of its inputs was unchanged;
the views were written again, since their make rules go by file dates, and
equalled the committed ones and the earlier SHA-256 sums. The project's own
checks all passed, the floorplan check included, and the sign-off command
read SIGNOFF PASS with the release bars: 31 checks passed, among them lock,
rebuilt and record (21 figures within 2% of ``runs/signoff.csv``), and
frozen, levels and faults had nothing to judge. Its DRC took 879 s and
noted that the kit's extra rules were not run for a release of over 10,000
cells; the recorded run of section 4 ran the whole deck of 862 rules.

``.ci/run`` passed on a clean clone of 30cbd60 with an empty HOME in
14 min 12 s, beside the sign-off run.
