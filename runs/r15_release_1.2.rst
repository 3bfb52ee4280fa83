.. ===========================================================================
   r15_release_1.2.rst : release build of 1.2
   ===========================================================================

====================================================
Run r15: release build of 1.2 (failed)
====================================================

Run r15 was the release run of 1.2 asked by review finding R-14. Its base
stages repeated r14 byte for byte and the base configuration read SIGNOFF
PASS with ``lock`` judged, but change 1 did not route the same way as the
build whose views were committed, so ``rebuilt`` failed on four values of
the slow Liberty model, and the sign-off run of change 1 was then killed
for lack of memory. Release 1.2 is therefore still not made.

1 Why change 1 had to repeat first
==================================

The sign-off of change 1 compares the committed views with those that the
run builds (``[[rebuilt]]`` of ``signoff/chevrotain_eco1.toml``): LEF, scan
description and SDC must be equal, and Liberty values may differ by 1% or
0.5 ps. A release run builds change 1 again, so it passes only if change 1
builds the same way twice. Four runs decided how:

===========  ================================================  ==========================================
Run          What                                              Result
===========  ================================================  ==========================================
rebuild      ``make views`` of change 1 at commit 728074e on   same cells, lists and flow slacks as e6;
             a copy of r14's build, 8 threads                  a few nets routed differently, views not
                                                               equal (``rebuilt`` 3 of 6)
d0           the base's repair stage (``flow/extract.tcl``,    the same DEF as r14's repair stage
             ``flow/eco.tcl``, two rounds) again on r14's
             routed database, 8 threads
a1, a2       two makes of change 1 side by side, one thread    stopped after the patch stage's
             outside detailed routing, randomization on        legalized database, whose DEFs differed
                                                               in the order of the taps' supply pins
T1, T2       change 1's patch stage up to its legalized        equal DEFs
             database, one thread, address randomization off
d1, d2       ``make views`` of change 1 at the content of      the same ``final.odb`` byte for byte, the
             commit 14301e1, side by side on two copies of     same views; the SPEF differs only in its
             r14's build                                       date, the GDS only in the time stamps of
                                                               its library and cell records
===========  ================================================  ==========================================

The first difference between e6 and the rebuild was the order of the
supply pins of the tap buffers in the patch stage's legalized database,
after the resizer; the first detailed route then ended its first pass with
2,055 violations on one and 2,056 on the other, and the rest followed. The
incremental global route keeps the nets that an edit touched in a set
ordered by their addresses in memory, the resizer's order of the taps'
supply pins followed the addresses too, and the kernel places memory at
random addresses in each process. Two patch stages with one thread still
differed in that order (a1, a2); with address randomization off
(``setarch -R``) they wrote the same DEF (T1, T2). Since then
every OpenROAD session of change 1 runs so (``ECO1_OPENROAD`` in the
Makefile), with one thread for all but detailed routing, which keeps the
flow's eight (``flow/eco1_lib.tcl``). The base's own sessions were left as
signed off for 1.1: d0 shows its repair stage repeating byte for byte with
randomization on, and the base stages of r15 below repeat r14's.

d1 and d2 wrote the flow figures of e6 (setup +0.116 ns, hold +0.063 ns,
as the flow counts the budgets), 486 cells added, 135 removed, 739 nets
routed again in the patch stage and one cell resized in the repair stage
(``place25067``). ``views/`` holds their views since commit 14301e1, in
place of e6's.

2 Run
=====

``make signoff SIGNOFF_FLAGS=--record`` ran from a fresh clone of commit
14301e1, with the lock folder beside the clone and an empty build folder,
at 8 threads, from 20:25:42. Nothing was pulled into the clone while it
ran. Wall times, from the files that each stage wrote:

=======================  ========  =======
Stage                    End       Minutes
=======================  ========  =======
synthesis                20:27:10  1
floorplan to pdn         20:27:31  0
placement                20:36:56  9
clock trees              20:59:48  23
global route             21:08:05  8
detailed route           21:31:19  23
repair, two rounds       21:57:11  26
final and GDS            21:59:10  2
change 1, synthesis      22:00:39  1
change 1, cones          22:04:04  3
change 1, patch          22:24:50  21
change 1, repair         22:36:14  11
change 1, final and GDS  22:38:13  2
views of change 1        22:44:37  6
sign-off, base           23:43:00  58
=======================  ========  =======

The sign-off of change 1 ran side by side with the base's and with the
project's own checks. At 23:07, while its DRC ran, the kernel's
out-of-memory killer stopped it (a python3 process of 9.7 GB): two test
builds of change 1 (section 6), each with a detailed route of about 7 GB,
ran on the same 47 GB machine at the time. That was a mistake of the run's
operator, not of the flow; a release run must have the machine alone.

3 Stage figures against r14
===========================

The base's final database of r15 is equal to r14's byte for byte
(``final.odb``), as are its synthesis statistics, placement and global
route timing reports and the router's wire length (4,826,193 um, 0
violations). Release 1.1 therefore still builds from its sources at 8
threads, as R-14 asks.

Change 1 in r15 cut the same cones as d1 and d2 (157 cells, 135 swept, 172
taps, 739 nets routed again, 486 cells added in the patch stage and
``place25067`` resized in the repair stage) and reached the same flow
slacks (setup +0.116 ns, hold +0.063 ns as the flow counts them). Its
legalized database differed from d1's only in the order of the taps'
supply pins, and its routing in a few nets, as the first rebuild had.

Layout of change 1 in r15 (``make build/eco1/final/eco1.png`` in the
clone, added and resized cells marked):

.. image:: layout_r15_change1.png
   :width: 480

Excerpts of change 1's final stage in r15 (flow report, slow corner):

.. code-block:: text

   final.timing.rpt
   slow  setup_wns    0.116  setup_tns      0.000  hold_wns    0.224  hold_tns      0.000
   fast  setup_wns    2.402  setup_tns      0.000  hold_wns    0.063  hold_tns      0.000

   final.setup_ends.rpt, group clk (worst three ends)
   m_axis_report_tdata[51]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)     9.45    9.34    0.12 (MET)
   log_access_read_data[112]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)   9.44    9.32    0.12 (MET)
   log_access_read_data[124]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)   9.47    9.35    0.12 (MET)

   repair/drc.rpt (router's markers after the repair stage's route): empty
   sign-off of change 1: routing 6 of 6, antenna 1 of 1, lvs 11 of 11;
   drc not reached (killed); base's drc 3 of 3 (density not checked)

Congestion was not judged again: change 1 routes only 739 nets in a
routed block, and each of its detailed routes ended at 0 violations.

4 Sign-off
==========

Base configuration (``signoff/chevrotain.toml``) on r15's base database:

.. code-block:: text

   PASS  lock         3 of 3 items passed
   PASS  design, bench, size, structure, antenna, coverage, placement, grid,
         equiv, crossings, macros, parasitics, electrical, slack, mutants,
         corners, exceptions, clocks, constrained, sdc, gatesim, power,
         routing, rtl, ir, lvs, drc (3 of 3, 3420 s), goals (9 of 9)
   N/A   frozen, rebuilt, levels, faults, record (19 figures written, equal
         to r14's rows of runs/signoff.csv, which did not change)
   SIGNOFF PASS chevrotain: 29 passed

Configuration of change 1 (``signoff/chevrotain_eco1.toml``) on r15's
change 1, until it was killed:

.. code-block:: text

   PASS  lock         2 of 2 items passed
   FAIL  rebuilt      5 of 6 items passed
         fail views/chevrotain_slow_1p08V_125C.lib: 4 entries differ:
         s_axis_sample_tdata[12] rise_constraint -0.20528 against -0.20803,
         s_axis_sample_tdata[11] rise_constraint +0.00017 against -0.00061,
         s_axis_sample_tdata[7] rise_constraint -0.16054 against -0.15877, ...
   PASS  design, bench, size, structure, antenna, placement, grid,
         parasitics, electrical, slack (39 of 39), corners, crossings,
         equiv, macros, mutants, exceptions, clocks, constrained, sdc,
         coverage, frozen (7 of 7), gatesim, power, routing, rtl, ir, lvs
   not reached: drc, goals, record (killed at 23:07)

Both SDC views, the LEF and the scan description equalled the committed
ones; the fast Liberty model was within the check's tolerance. The
project's own checks in ``make signoff`` passed on both databases: floorplan
and pin order, four-state on both RTLs, context and MER power benches, the
counters bench, scan shift of all eight chains and its self-test, scan
enable, and the clock bounds (``clk`` mean 1.770 / 1.771 ns, spread 0.394 /
0.408 ns, ``axil_clk`` +0.033 / +0.031 ns, base / change 1).

5 Releases 1.1 and 1.2 side by side
===================================

Not made: release 1.2 has no sign-off of its own yet. The figures of
change 1 against r14 remain those of candidate e6 in
``runs/e1_e6_change1.rst``.

6 What was not done
===================

- After r15, each OpenROAD session of change 1 also put the supply pins of
  new and resized cells back in name order before each detailed route.
  Two test builds so (d3 in the checkout of d1, d4 in a checkout of another
  path under another environment and make command line) still differed at
  the first pass of the patch stage's detailed route (2,056 against 2,055
  violations). The change did not remove the cause, was not committed, and
  the builds were stopped. What remains is that the order in memory
  follows the process's environment and paths even with randomization off:
  d1 and d2 were made in equal checkouts under equal commands, r15 was
  not.
- Change 1's sessions then got a fixed environment (``env -i`` with PATH,
  PDK_ROOT, FLOW_HOME, BUILD and OUTLINE, in ``ECO1_OPENROAD``). Two
  ``make eco1`` so, d5 in the checkout of d1 and d6 in a checkout of
  another path with another variable and ``SIGNOFF_FLAGS=--record`` on the
  command line, wrote the same ``final.odb`` byte for byte (flow setup
  +0.116 ns, hold +0.063 ns). Their routing differs from d1's, so
  ``views/`` (d1's) must be made again with this flow and committed before
  the next release run; that was not done.
- Release 1.2 was not made, its figures were not recorded, and its views
  and release are left open.

7 Release
=========

None. Release 1.1 stays the last release (commit ``eb55a7c``). The next
release run of 1.2 needs the machine alone and a change 1 that routes the
same way in any checkout.
