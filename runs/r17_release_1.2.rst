.. ===========================================================================
   r17_release_1.2.rst : release build of 1.2
   ===========================================================================

====================================================
Runs d7, r16 and r17: release build of 1.2
====================================================

Run r15 (``runs/r15_release_1.2.rst``) failed because change 1 did not
route the same way as the build whose views were committed. Runs d5 and
d6 then showed that change 1 repeats under a fixed environment, and the
views had to be made again with that flow. The machine was replaced
before these runs: no build folder of an earlier run was left, so each
run below started from an empty build folder, at 8 threads.

1 Runs
======

=====  ====================================================  ===========================================
Run    What                                                  Result
=====  ====================================================  ===========================================
d7     ``make views`` at commit 6026a1e in the working        base ``final.odb`` SHA-256 9ebdc1f9...;
       checkout (``/work/main``), from 02:51                  change 1 at the flow slacks of d5/d6
                                                              (setup +0.116 ns, hold +0.063 ns); its
                                                              views committed at a1ef993
r16    ``make signoff SIGNOFF_FLAGS=--record`` at a1ef993,   base ``final.odb`` equal to d7's; change 1
       fresh clone at ``/var/cache/chevrotain/rel13/main``    routed otherwise than d7 (2,055 against
       beside the lock folder, from 04:20                     2,056 violations after the first pass of
                                                              the patch stage's route); stopped at 05:56,
                                                              after its views, during sign-off
x1, x2 the patch stage's session of change 1 alone, on        x1 (checkout path of 10 characters) wrote
       r16's inputs, in checkouts at ``/work/exp1`` and       d7's ``edited.odb`` byte for byte, x2 (32
       ``/var/cache/chevrotain/pa130/main``                   characters) r16's; both stopped in their
                                                              detailed route
r17    ``make signoff SIGNOFF_FLAGS=--record`` at 0a34c0c     see sections 2 to 5
       (r16's views), fresh clone at r16's path beside the
       lock folder, empty build folder, from 05:56:59
=====  ====================================================  ===========================================

The views of r16 differed from d7's in the Liberty models only: 73 lines
of the slow model (at most 0.69 ps, one value 0.01824 against 0.01893 ns,
past the 1% and 0.5 ps that ``rebuilt`` allows) and 63 of the fast model
(at most 0.21 ps). LEF, both SDC views and the scan description were
equal. r16 was stopped before its sign-off ended, since its views could
not equal the committed ones; its sign-off judged nothing that is
recorded here.

The difference starts before the first placement of the patch: the
legalized database ``edited.odb`` of d7 and of r16 differed, from equal
inputs (``base.odb``, ``cones.tcl`` and ``critical.txt`` equal byte for
byte). x1 and x2 ran that session alone under the fixed environment of
``ECO1_OPENROAD`` in two checkouts whose paths differ in length, and each
repeated one of the two. d5 (32 characters) and d6 (43 characters) had
repeated each other. Which allocation carries the path was not traced.
A likely one is the absolute path of the working folder and of the files
that the process opens, which it keeps on the heap, so that the length of
the checkout's path moves the addresses of what follows in steps of the
allocator's size classes; the containers that the resizer and the
incremental router order by address then follow it (section 1 of the r15
record). That was not removed: change 1 is known to repeat byte for byte
only in a checkout whose path has the length of the build that wrote the
views.
The release run was therefore made at r16's path, with r16's views.

2 Run r17
=========

``make signoff SIGNOFF_FLAGS=--record`` ran from a fresh clone of commit
0a34c0c at ``/var/cache/chevrotain/rel13/main`` (r16's path, r16's clone
moved aside), with the lock folder beside the clone and an empty build
folder, at 8 threads, from 05:56:59. Nothing was pulled into the clone
while it ran, and no other build ran on the machine after 06:01 (x1 and
x2 were stopped then). Wall times, from the files that each stage wrote,
with r16's for comparison:

=======================  ========  =======  ============
Stage                    End       Minutes  r16 minutes
=======================  ========  =======  ============
synthesis                05:57:58  1        1
floorplan to pdn         05:58:14  0        0
placement                06:04:40  6        5
clock trees              06:21:12  17       14
global route             06:26:49  6        5
detailed route           06:44:16  17       16
repair, two rounds       07:02:51  19       17
final and GDS            07:04:03  1        1
change 1, synthesis      07:05:11  1        1
change 1, cones          07:07:49  3        2
change 1, patch          07:25:43  18       16
change 1, repair         07:34:09  8        8
change 1, final and GDS  07:35:28  1        1
views of change 1        07:41:00  6        5
sign-off, both           08:17:14  36       stopped
=======================  ========  =======  ============

3 Stage figures against r14 and r16
===================================

The base's ``final.odb`` of r17 is equal byte for byte to d7's and r16's
(SHA-256 9ebdc1f9...), its router wrote r14's wire length (4,826,193 um,
0 violations), and its sign-off figures equal r14's rows of
``runs/signoff.csv``, which did not change: release 1.1 still builds from
its sources at 8 threads. Change 1's ``final.odb`` is equal byte for byte to
r16's (SHA-256 4a0289e8...), and its views equal the committed ones,
which r16 wrote. Its flow slacks are those of d5, d6 and d7: setup +0.116
ns, hold +0.063 ns, as the flow counts the budgets; 485 cells added, 134
removed and 739 nets routed again in the patch stage, none resized in its
repair stage.

Layout of change 1, added and resized cells marked (drawn by
``flow/eco1_image.tcl`` from r16's change 1 database, which is r17's byte
for byte):

.. image:: layout_r17_change1.png
   :width: 480

Excerpts of change 1's final stage in r17 (flow report):

.. code-block:: text

   final.timing.rpt
   slow  setup_wns    0.116  setup_tns      0.000  hold_wns    0.224  hold_tns      0.000
   fast  setup_wns    2.402  setup_tns      0.000  hold_wns    0.063  hold_tns      0.000
   patch stage, router's counts: 2552, 838, 841, 76, 10, 10, 0, then
   35, 1, 0 in its second route
   repair stage and sign-off routing: 0 violations; drc 3 of 3 (density not
   checked)

4 Sign-off
==========

Base configuration (``signoff/chevrotain.toml``) on r17's base database:

.. code-block:: text

   PASS  lock         3 of 3 items passed
   PASS  design, bench, placement, size, structure, antenna, grid, equiv,
         parasitics, electrical, crossings, corners, slack (39 of 39),
         macros, coverage, mutants, clocks, exceptions, constrained, sdc,
         gatesim, power, routing, rtl, ir, lvs (11 of 11), drc (3 of 3,
         2133 s), goals (9 of 9)
   N/A   frozen, rebuilt, levels, faults, record (19 figures written,
         equal to r14's)
   SIGNOFF PASS chevrotain: 29 passed

Configuration of change 1 (``signoff/chevrotain_eco1.toml``) on r17's
change 1:

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  rebuilt      6 of 6 items passed
   PASS  design, bench, size, structure, antenna, placement, parasitics,
         electrical, grid, corners, slack (39 of 39), crossings, equiv,
         macros, mutants, clocks, constrained, exceptions, sdc,
         frozen (7 of 7; 135 changes allowed by frozen.except), coverage,
         gatesim, power, routing, rtl, ir, lvs (11 of 11),
         drc (3 of 3, 2164 s), goals (12 of 12)
   N/A   levels, faults, record (19 figures written)
   SIGNOFF PASS chevrotain_eco1: 31 passed

``make signoff`` ended without error at 08:17:14. The project's own checks
passed on both databases: floorplan and pin order, four-state on both
RTLs, the context and MER power benches, the counters' bench, scan shift
of all eight chains, scan enable and the clock bounds (``clk`` mean 1.770
/ 1.771 ns, spread 0.394 / 0.408 ns, ``axil_clk`` +0.033 / +0.031 ns, base
/ change 1). The rows of ``chevrotain_eco1`` in ``runs/signoff.csv`` moved
from e6's by rounding and routing: setup 0.121999 ns (e6 0.122001), hold
0.052944 ns (0.052943), wire length 4,887,680 um (4,887,640).

5 Releases 1.1 and 1.2 side by side
===================================

Release 1.2 is commit 0a34c0c; it is rebuilt from an empty build folder by
checking that commit out, in a clone at a path of the length of
``/var/cache/chevrotain/rel13/main`` (section 1), and running ``make signoff``.
Sign-off figures of r17 (``runs/signoff.csv``, report of each
configuration):

=============================  ===================  ===================
Figure                         1.1 (r14, and r17)   1.2 (r17)
=============================  ===================  ===================
setup slack, worst mode/corner +0.142 ns            +0.122 ns
hold slack, worst mode/corner  +0.063 ns            +0.053 ns
workload power                 34.55 mW             34.56 mW
clock power                    8.08 mW              8.09 mW
cell area                      1,445,440 um2        1,448,670 um2
wire length                    4,828,830 um         4,887,680 um
``clk`` mean / spread          1.770 / 0.394 ns     1.771 / 0.408 ns
``axil_clk`` after ``clk``     +0.033 ns            +0.031 ns
cells added / removed          (base)               483 / 135 (at most
                                                    550 / 150)
cells resized / moved          (base)               1 / 0
nets rerouted                  (base)               1,155 (at most 1,600)
=============================  ===================  ===================

Every goal of release 1.1 holds on 1.2 (setup at least +0.10 ns, hold at
least +0.04 ns, clock power at most 12.5 mW, power at most 40.0 mW).

6 What was not done
===================

- Change 1's routing still follows the length of the checkout's path
  (section 1). A rebuild of release 1.2 in a checkout whose path differs
  in length may route a few nets otherwise; d7 against r16 shows the size
  of that (at most 0.69 ps in the slow Liberty model, the same flow
  slacks), but ``rebuilt`` then fails. Running change 1's sessions from a
  folder of fixed path, or in an order that does not follow addresses, was
  not tried.
- r16's sign-off was stopped, so no figure of it is recorded.
