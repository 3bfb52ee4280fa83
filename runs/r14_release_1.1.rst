..
   ===========================================================================
   r14_release_1.1.rst : release build of 1.1
   ===========================================================================

====================================================
Run r14: release build of 1.1
====================================================

1 Run
=====

Run r14 built the block with ``make signoff`` from a fresh clone of commit
0945245 into an empty build folder, at 8 threads. Two commits came into the
clone while it ran, each before the stage that reads it: 0fdb369 (the
clock gates' enable report of ``flow/final.tcl`` and the table of clock
cells by stage and size in ``scripts/clock_latency.tcl``), pulled while the
repair stage ran, and c7198b0 (the scan view and the floorplan check trace
chain clocks through delay cells), after the netlist view stopped at the
first register behind a delay cell. The views were then made again with
``make views``, copied into ``views/`` by ``make views-commit`` from the
main checkout with the clone's build folder, and committed (141b1ef).
``make signoff SIGNOFF_FLAGS=--record`` then ran in the clone and its
build folder at 141b1ef. It took every stage as built, and both
``make views-commit`` and this run wrote the views again, since the views'
input lists carry the build folder's name as each checkout spells it.
The stages took the wall times below.

=====================  ========  ========  =======
Stage                  Start     End       Minutes
=====================  ========  ========  =======
synthesis              06:39:14  06:40:48  2
floorplan to pdn       06:40:49  06:41:12  0
placement              06:41:12  06:50:09  9
clock trees            06:50:09  07:13:56  24
global route           07:13:56  07:22:15  8
detailed route         07:22:16  07:45:08  23
repair, first round    07:45:12  07:59:31  14
repair, second round   07:59:31  08:07:32  8
final and GDS          08:07:33  08:09:14  2
views (to the stop)    08:09:14  08:15:06  6
views, again           08:17:33  08:17:42  0
make signoff --record  08:32:56  09:29:56  57
=====================  ========  ========  =======

The clock tree stage printed:

.. code-block:: text

   scan_enable: 10116 loads, 1498 buffers removed
   scan_enable: 1448 buffers in 5 levels
   cts: clk tree, 2 centers, 482 gates and stand-ins, 2303 leaves, 1414 ungated registers
   cts: axil_clk tree, 1 centers, 5 gates and stand-ins, 16 leaves, 18 ungated registers
   cts: 279 gate clones
   cts: clk 5 size changes on level center
   cts: clk 33 size changes on level branch
   cts: clk 121 size changes on level twig
   cts: clk 800 size changes on level gate_buffer
   cts: clk 4906 size changes on level leaf
   step 0  clk 1.856 ns  axil_clk 0.923 ns
   step 1  clk 1.856 ns  axil_clk 1.813 ns

The scan enable tree is built again over the 279 gate clones (10,116
loads against 9,837 at placement). The balance counts a size change each
round, so a leaf that moved twice counts twice.

2 The router stop of r13, read again
====================================

The repair stage of r13 stopped in its second round, at the end of
detailed routing, with ``DRT-0206 checkConnectivity error``. Its first
round, from r13's ``route.odb``, was run again here on a copy of commit
db3c41e at 4 threads (trial x1), and its database was kept as the saved
input of the second round. The router's messages ahead of the stop, in
r13 (8 threads) and in x1 (4 threads), name the same 13 nets with the
same counts of pins not reached:

.. code-block:: text

   Error: clk_branch_6_net 8 pin not visited #guides = 120
   Error: clk_branch_12_net 2 pin not visited #guides = 71
   Error: clk_branch_5_net 1 pin not visited #guides = 93
   Error: clk_center_1_net 3 pin not visited #guides = 138
   ...                                  (13 nets: clk_center_0 and _1,
                                         clk_branch_0 to _6, _8, _10 to _12)
   Error: checkConnectivity break, net clk_branch_12_net
   Objs not visited:
   frPathSeg: begin (1964640 957180 ) end ( 1965055 957180 ) layerNum 4
   frPathSeg: begin (1965055 956340 ) end ( 1965055 957180 ) layerNum 4
   frPathSeg: begin (1965120 950040 ) end ( 1965135 950040 ) layerNum 4
   ...
   INSTTERM: (INST/CELL/TERM/NET) clk_twig_86 sg13g2_buf_4 A clk_branch_12_net
   INSTTERM: (INST/CELL/TERM/NET) clk_twig_82 sg13g2_buf_8 A clk_branch_12_net
   [ERROR DRT-0206] checkConnectivity error.

Every one of them is a ``clk`` trunk net with the rule of double width and
spacing, and none of them was among the 91 nets that the second round
routed again. The pieces that the router could not reach are runs of
Metal2 (router layer 4) with jogs of 15 and 65 nm off the 0.48 um track
pitch, and vias down to the twigs' inputs. The three causes that the
question names were told apart as follows:

- The database read back with rule-routed wires is not enough by itself:
  the first round reads ``route.odb``, whose trunk was routed with the
  rule by the routing stage, and passes.
- The first round rewrote the trunk. Its database differs from
  ``route.odb`` in the wire of all 16 ``clk`` trunk nets (number of wire
  entries and length, for example ``clk_center_0_net`` 709 entries and
  1,924 um before, 560 and 1,548 um after). The stage destroyed the
  wires of none of them; the router rerouted them beside the nets that it
  had to route, and the antenna repair added diodes to two of them.
- The rule itself is not what the check trips on: with the rule taken off
  all 19 nets that carried it and their wires kept (trial x1c), the same
  13 nets fail in the same way.

So the cause is the wire that the incremental router writes for a net of
double width that it routes again on its own, which it cannot read back
as connected. Width and spacing were not told apart, since a rule of
spacing alone would need a build of its own from the tree stage. The
trunk is therefore routed without any rule (specification, section 5.4),
which also makes the estimate of the trunk that of its routed wire
(section 4).

3 Flow figures
==============

The stage figures are compared with r13 below, from each stage's
``*.timing.rpt``. Hold figures are the worse of the two corners.

==============  ===========  ===========  ===========  ===========
Stage           r13 setup    r13 hold     r14 setup    r14 hold
==============  ===========  ===========  ===========  ===========
placement       -0.591 ns    -0.647 ns    -0.591 ns    -0.647 ns
clock tree      -0.166 ns    +0.100 ns    -0.006 ns    +0.100 ns
global route    -0.031 ns    +0.100 ns    -0.004 ns    +0.089 ns
extracted       -0.098 ns    +0.068 ns    -0.102 ns    +0.021 ns
final           not reached  not reached  +0.140 ns    +0.072 ns
==============  ===========  ===========  ===========  ===========

The global route had no overflow, with 54.8% of the Metal2 and 52.9% of
the Metal3 tracks used (r13: 55.4% and 53.5%). Detailed routing took 23
minutes against 34 in r13 and ended with no violation, as did both repair
rounds (``drc.rpt``, ``route_drc.rpt`` and ``eco_drc.rpt`` are empty) and
their antenna checks. The repair rounds routed 393 and 60 nets again. The
final database holds 93,483 placed cells without filler (sign-off
``placed_cells``), at 57.9% of the core.

4 Clock estimates, stage by stage
=================================

Every stage writes the register means of both clocks at the slow corner
(``flow_report_clock_means``, ``*.clock.rpt``), midway between early and
late as sign-off takes a register's latency. The tree stage estimates the
clock wires as Metal4, the global route stage from the guides, and the
later stages read the extraction; the clock repair lines are the
extraction with the repair's size changes, before the changed nets are
routed again.

==========================================  ==========  ==========  ==========  ==============
Stage and wires                             ``clk``     spread      axil_clk    axil_clk - clk
==========================================  ==========  ==========  ==========  ==============
tree stage, after balance (estimate)        1.856 ns    0.380 ns    1.813 ns    -0.043 ns
tree stage, after repair (estimate)         1.856 ns    0.385 ns    1.813 ns    -0.043 ns
global route (guides)                       1.750 ns    0.428 ns    1.877 ns    +0.127 ns
global route stage, end (guides)            1.750 ns    0.431 ns    1.877 ns    +0.127 ns
routed, extracted                           1.763 ns    0.481 ns    1.803 ns    +0.040 ns
first repair round, clock repair            1.769 ns    0.392 ns    1.803 ns    +0.033 ns
first repair round's routing, extracted     1.770 ns    0.461 ns    1.803 ns    +0.033 ns
second repair round, clock repair           1.769 ns    0.394 ns    1.803 ns    +0.033 ns
final, extracted                            1.770 ns    0.394 ns    1.803 ns    +0.033 ns
==========================================  ==========  ==========  ==========  ==============

At the global route stage the ``clk`` mean, 1.750 ns, lies 0.013 ns from
the routed extraction's 1.763 ns (r13, with the trunk rule: 2.070 ns
against 1.720 ns, 0.35 ns apart). The global route read ``axil_clk``
0.074 ns slower than its extraction, so its offset against ``clk`` was
0.087 ns too large there; the repair stage sets the chain from the
extraction, and found no change needed (+0.033 ns, within its 0.07 ns).
The tree stage's Metal4 estimate read ``clk`` 0.093 ns slower than the
extraction.

The clock repair of the first round made 169 size steps (147, 16 and 6 in
its three rounds) and brought the estimated spread from 0.481 ns to
0.392 ns. Routing the changed nets again gave some of it back (0.461 ns),
and the second round's 33 steps brought it to 0.394 ns, which the final
extraction confirms. The ``axil_clk`` chain stayed at the seven buffers
that the tree stage set.

5 Clock trees on the final database
===================================

``make clock-latency`` on the final database (``final.odb``,
``chevrotain.slow.spef``) split the slow corner's latency of ``clk`` as
below, in ns.

.. code-block:: text

   sinks                   count     mean      min      max   spread
   registers                9574    1.770    1.575    1.968    0.394
     without a gate         1414    1.738    1.575    1.952    0.377
     behind a gate          8160    1.775    1.595    1.968    0.374
   clock gates               428    1.217    1.059    1.393    0.334
   SRAM clock pins             7    1.318    1.165    1.497    0.332
   cells by stage and size:
     port and root        buf_16 1
     center to twig       buf_1 1, buf_16 14, buf_2 4, buf_4 22, buf_8 61
     clock gate           slgcp_1 428
     ungated stand-in     buf_1 54
     gate buffer          buf_1 17, buf_16 91, buf_2 38, buf_4 112, buf_8 213, dlygate4sd1_1 11
     leaf buffer          buf_1 129, buf_2 833, buf_4 643, buf_8 117, dlygate4sd1_1 581
     SRAM tap             buf_8 7
     repair buffers       buf_8 1

   registers               mean     min     max    cell    wire
   port and root          0.307   0.281   0.344   0.120   0.187
   center to twig         0.889   0.778   1.049   0.788   0.101
   clock gate             0.166   0.000   0.307   0.165   0.001
   ungated stand-in       0.021   0.000   0.225   0.021   0.000
   gate buffer            0.182   0.095   0.269   0.178   0.005
   leaf buffer            0.203   0.106   0.338   0.203   0.000
   total                  1.770                   1.475   0.295
   earliest u_axil.link_ack$_DFF_PN0_/CLK, latest u_context.entry\[759\]$_DFFE_PN0P_/CLK

The leaf buffers are now ``buf_2`` and ``buf_4`` for the most part, with
581 delay cells on the early groups and 117 ``buf_8`` on the late ones,
where r13 had 1,093 ``buf_16`` and 537 delay cells among its 2,303 leaves.
No leaf is ``buf_16``. Sign-off reads 8.08 mW of clock power on this
database against r11's 15.69 mW (section 9). ``axil_clk`` reads 1.803 ns (1.757 to 1.831 ns)
through its root, a chain of seven ``buf_4`` (0.881 ns), its three trunk
levels, four gates and a stand-in, five gate buffers and 16 leaves. One
``eco_clock`` buffer of the repair stage serves four registers whose leaf
net's slew passed 0.17 ns after the first round's routing.

6 Enable paths of the clock gates
=================================

The clock gates see the clock 0.553 ns before their registers on average
(1.217 ns against 1.770 ns). Before repair in r13 the worst setup path of
the block ended on a gate clone's enable. On the final database of r14
(``final.gate_enable.rpt``, slow corner for setup with the input budgets
as sign-off counts them, fast corner for hold) the class reads:

.. code-block:: text

   setup, clk       clock_gate_clone_187/GATE   required 9.13  arrival 8.94  slack +0.20 ns
                    clock_gate_clone_104/GATE   required 9.16  arrival 8.95  slack +0.21 ns
   setup, axil_clk  u_axil.u_rdata_gate.u_cell/GATE                        slack +3.94 ns
   hold, axil_clk   u_axil.u_ar_gate.u_cell/GATE                           slack +0.24 ns
   hold, clk        u_mer.u_amplitude.u_levels_gate.u_cell/GATE            slack +0.31 ns

The worst, from ``u_scheduler.hold`` to ``clock_gate_clone_187``, is
launched at 1.984 ns and captured at 1.177 ns, so the gate's lead costs it
0.807 ns of the period, and its last 1.4 ns are a string of buffers to a
clone far from the scheduler. They meet the release goal of +0.10 ns with
0.10 ns to spare; the block's worst setup path (+0.14 ns in the flow)
ends on a register.

7 Scan enable
=============

``make scan-enable`` on the final database (run inside ``make signoff``)
read, at the slow corner in ``shift``:

.. code-block:: text

   flip-flop SCE pins                 9684
   clock gate SCE pins                432
   buffers and inverters              1571 (sg13g2_buf_2 1266, sg13g2_buf_4 250, sg13g2_buf_8 55)
   buffer levels to a load            6 to 15 (a tree of fanout 8 needs 5)
   latest at a clock gate             3.037 at u_mer.u_power.u_normal_gate.u_cell/SCE, 15 buffers
   latest at a flip-flop              3.133 at log_access_read_data\[92\]$_DFF_PN0_/SCE, 15 buffers
   loads later than 10 ns             0

The tree stage built the tree again over the 279 gate clones, so no clone
hangs on a leaf of the placement's tree; r13 read 6.97 ns with 33 buffers
to a clone. The later repairs still add buffers on long branches (up to
15 on the latest path, ``wire*`` and ``max_length*`` cells of the global
route stage's ``repair_design``), which the settle time absorbs. The
tester's hold of 10 ns before a capture edge leaves 6.9 ns for the chip's
own delay to the block's port.

8 Liberty models
================

``make views-check`` on the views of r14 times the Liberty models and the
hand-off SDC against the flat layout in both modes and at both corners.
No port reads more than 0.003 ns more slack through the slow model, nor
0.002 ns through the fast model (r11 with the same scripts: 0.015 ns and
0.013 ns), and the hand-off SDC differs from the committed one by at most
0.0001 ns:

.. code-block:: text

   func  slow  inputs setup -0.001 to +0.003 (mean -0.000), hold -0.002 to +0.001 (mean +0.000)
   func  slow  outputs setup +0.000 to +0.001 (mean +0.001), hold -0.001 to +0.000 (mean -0.000)
   func  fast  inputs setup -0.001 to +0.002 (mean -0.000), hold -0.002 to +0.001 (mean +0.000)
   shift slow  inputs setup -0.001 to +0.003 (mean -0.000), hold -0.002 to +0.001 (mean +0.000)
   views_timing: PASS, every port on both sides and none over 0.020 ns better through the models

9 Sign-off
==========

``make signoff SIGNOFF_FLAGS=--record`` at commit 141b1ef ran the
project's checks (floorplan check and its self-test, four-state check,
context and MER power unit benches, scan shift of all eight chains and its
self-test, ``make scan-enable``) and then the sign-off command, which read:

.. code-block:: text

   N/A   lock         (no lock folder beside the clone, so nothing was compared)
   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      6 of 6 items passed
   PASS  design, bench, placement, structure, size, antenna, grid, crossings,
         equiv, parasitics, macros, electrical, slack, corners, mutants,
         exceptions, clocks, coverage, constrained, sdc, gatesim, routing,
         power, rtl, ir, lvs, drc, goals
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS chevrotain: 29 passed; not applicable: lock, frozen, levels, faults, record

The run took 57 minutes. The clone stood in a folder of its own, with no
lock folder beside it, so ``lock`` had nothing to compare there;
``signoff run signoff/chevrotain.toml --only lock`` in the main checkout at
the same content passed (3 of 3 items). The figures of the goals and the
main figures are:

.. code-block:: text

   clock_power_mw   8.0765 (at most 12.5)      power_mw        34.548 (at most 40)
   setup_slack_ns   0.14181 (at least 0.1)     hold_slack_ns   0.063397 (at least 0.04)
   clock means      clk 1.770 / 1.157 / 0.801 ns, axil_clk 1.803 / 1.126 / 0.764 ns
                    (slow, typical, fast)
   clock skew 0.394 ns, port skew 0.195 ns, clock slew 102.3 ps at typical
   drop/VDD 0.054333 % (0.652 mV at max_length37213), drop/VSS 0.11733 % (1.41 mV at axil_clk_delay_6)
   drc 0 markers (862 rules, density not checked); lvs 254735 instances, 93990 nets, 0 faults
   power 34.55 mW: internal 25.16, switching 9.36, leakage 0.02; clock 8.08,
         sequential 11.60, combinational 6.57, SRAMs 8.30 mW
   cells 93,483 placed (74,487 logic cells in synthesis), 57.9% of the core

The drop on ``VSS`` is largest beside the ``axil_clk`` delay chain at the
west edge, 0.12% of the supply, where r11 read 0.083% at its worst.

10 Release 1.0 and 1.1 side by side
===================================

================================  ======================  ======================
Figure                            r11 (1.0, 30cbd60)      r14 (1.1, 141b1ef)
================================  ======================  ======================
setup slack, slow                 +0.029 ns               +0.142 ns
hold slack, worst corner          +0.039 ns               +0.063 ns
``clk`` mean latency, slow        3.363 ns                1.770 ns
``clk`` register spread, slow     0.971 ns                0.394 ns
``axil_clk`` against ``clk``      +0.269 ns               +0.033 ns
clock power                       15.69 mW                8.08 mW
workload power                    42.44 mW                34.55 mW
IR drop, chip grid's feed points  0.054% VDD, 0.083% VSS  0.054% VDD, 0.117% VSS
DRC, LVS                          0 markers, clean        0 markers, clean
``scan_en`` settle, flip-flops    32.0 ns                 3.13 ns
Liberty models, worst optimism    0.323 ns (r11 models)   0.003 ns
================================  ======================  ======================

The r11 figures are those of its sign-off (``runs/r10_r11_closure.rst``),
the IR figures of r11 with the chip grid's feed points, and its models'
optimism that of ``make views-check`` on r11 (``runs/r13_release_1.1.rst``).

11 What was not done
====================

- Width and spacing of the dropped trunk rule were not told apart as the
  cause of the router stop (section 2).
- The clock repair's estimate of the spread (0.392 ns) came apart once its
  nets were routed again (0.461 ns), and only the second round brought the
  final figure to 0.394 ns; no third round or check holds it there.
- The global route read ``axil_clk`` 0.074 ns slower than its extraction;
  the repair stage sets the chain from the extraction, so this was not
  chased.
- The later repairs still string up to 15 buffers on some ``scan_en``
  branches.
- Three pairs of repeated lines that the changes of this release brought
  in are left as signed off: the tracer from a clock pin to its port in
  ``flow/views_netlist.tcl`` repeats those of ``flow/scan_stitch.tcl``
  (which stops at delay cells) and ``scripts/check_floorplan.tcl``, and
  the two arms of ``clock_repair_means`` in ``flow/clock_repair.tcl`` have
  the same shape. Sharing them would change the inputs of the placement,
  repair and view stages after their sign-off.
- Carried from release 1.0: DRC runs without the density rules, the SRAMs
  are black boxes to DRC and LVS, the capture cycle of scan is not timed,
  and five mutants survive the sign-off draw.

12 Release
==========

Release 1.1 is commit ``eb55a7c``: the flow, checks and views signed off at
141b1ef, with this record and the documents. A tag ``v1.1`` is set on it
where tags are kept, but nothing relies on one. The release is rebuilt
from an empty build folder by

.. code-block:: text

   git clone REPOSITORY chevrotain-1.1
   cd chevrotain-1.1
   git checkout eb55a7c
   make signoff SIGNOFF_FLAGS=--record

``.ci/run`` passed on a clean clone of f927a45 (same flow and checks) with
an empty HOME in 13 min 43 s.
