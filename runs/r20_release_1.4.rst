..
   ===========================================================================
   r20_release_1.4.rst : release build of 1.4
   ===========================================================================

====================================
Run r20: release build of 1.4
====================================

Release 1.4 holds change 2, which closes as missed a burst that waits for
ring data of a stopped carrier (R-21), lays out changes 1 and 2 afresh by
the base's flow (specification, section 6), takes the size limit and
change 1's bounds back to the figures set before the results (R-22, R-23),
and corrects twelve statements of the specification and interface (R-24).
r20 is its release run.

1 Run
=====

``make signoff SIGNOFF_FLAGS=--record`` ran at commit 87445bb from a fresh
clone at ``/var/cache/chevrotain/r20/chevrotain-bml/main``, with a copy of
the lock folder beside the clone, into an empty build folder (a real folder
in the clone), at 8 threads, from 06:00:46. ``make signoff`` now builds the
base and change 2 side by side. A CI run of the next commit (c3b8b84) ran
beside it from 06:04 to 06:35, at a lower priority. Wall times, from the
files that each stage wrote:

=======================  ==========  ==========  =======
Stage                    Base end    Change 2    Minutes
=======================  ==========  ==========  =======
synthesis                06:02:12    06:02:14    2
floorplan to pdn         06:02:33    06:02:35    0
placement                06:11:11    06:11:05    9
clock trees              06:32:55    06:33:27    22
global route             06:41:13    06:42:01    9
detailed route           07:08:45    07:09:30    27
repair, two rounds       07:36:05    07:36:48    27
final and GDS            07:37:57    07:38:40    2
views of change 2                    07:45:40    7
sign-off and own checks  08:35:21                 50
=======================  ==========  ==========  =======

The two layouts together took 98 minutes, against 112 for the base and
change 1 one after the other in r18. ``make signoff`` ended at 08:35:21,
2 h 35 min after its start, with exit status 2, because one of the
project's own checks failed (section 4).

2 Databases
===========

- The base's ``final.odb`` is equal byte for byte to r18's and r19's
  (SHA-256 ``9ebdc1f9e69654c5...``): release 1.1 still builds from its
  sources.
- Change 2's ``final.odb`` is equal byte for byte to r19's
  (``0c8ffbcffc5895e1...``), so every stage of change 2 repeated at another
  checkout path and with the base's layout running beside it.
- Every committed view is equal byte for byte to the one r20 wrote (LEF,
  both Liberty models, the three SDC views and the scan description).

The SHA-256 sums of the views that stay in the build folder
(``build/eco2/views/SHA256SUMS``) were:

.. code-block:: text

   d757ecda19ca2156...  chevrotain.gds         (holds date stamps)
   151a5ec076f6e5a5...  chevrotain.v
   498397c1d75477be...  chevrotain.slow.spef   (holds a date line)
   5a438b7e359b36f5...  chevrotain.fast.spef   (holds a date line)

3 Sign-off
==========

Both configurations read **SIGNOFF OPEN**, with ``size`` as the only open
check and every other check passed or not applicable:

.. code-block:: text

   SIGNOFF OPEN chevrotain (not signed off): 28 passed; open: size; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF OPEN chevrotain_eco2 (not signed off): 30 passed; open: size; not applicable: levels, faults, record
   OPEN  size   fail cells: 74487 cells (at most 46500), buffers and ties aside; 31000 planned
   OPEN  size   fail cells: 74997 cells (at most 46500), buffers and ties aside; 31000 planned

The size miss is the requirement's (R-22) and stands in ``signoff/pending``.
``record`` wrote the figures of both configurations to
``runs/signoff.csv``. Change 2 passed ``frozen`` (ports, pins, pin order and
outline unchanged against the base), ``rebuilt`` 7 of 7, ``equiv``,
``rtl`` (107 of 107 outputs proved), ``gatesim`` from three seeds and all
ones, ``drc`` with 0 markers (2,970 s), ``lvs``, ``slack`` 57 of 57 in
``func``, ``shift`` and ``capture`` at both corners, and its goals.

4 Own checks
============

The scan shift simulation passed on both databases (change 2: 9,739
flip-flops, all on the chains, 8 chains in order), and so did the
four-state check, the context and MER power unit benches, the counters'
unit bench, the ``STATUS`` bit 2 fault runs (20 of 20), the floorplan
check, ``make check-clocks`` on both databases and ``make views-check``
with its self-test (at most 0.003 ns better through the models, in all
three modes at both corners). On change 2, ``scan_en`` settles in 3.671 ns
at a flip-flop and 3.599 ns at a clock gate, through up to 17 buffers.

The capture pattern simulation of change 2 passed: 9,739 flip-flops, 5
patterns, 0 mismatches, 432 s. Its runs on the base and its self-test
failed:

.. code-block:: text

   scan_capture: write_flops: 57 flip-flops of the description are not in the netlist, the first u_scheduler.job_data[61]$_DFF_PN0_

The script reads ``views/chevrotain.scan.json`` unless it is told
otherwise, and the committed description is now change 2's, whose chains
differ from the base's. ``make signoff`` now passes each run the
description of its own database, and builds the base's in
``build/views``. The base's description was then built in r20's folder
and the self-test and the base's run were repeated on r20's databases with
it, from 08:38 to 08:49. The self-test found 4 mismatches with two
flip-flops of chain 0 swapped and 1 with one capture blocked, as it should,
and the base's run passed: 9,684 flip-flops, 5 patterns, 0 mismatches,
591 s.

5 Before and after
==================

The figures of the delivered configuration are compared below with release
1.3 (r18, change 1 made on the routed database).

==============================  ==================  ==================
Figure                          r18 (change 1)      r20 (change 2)
==============================  ==================  ==================
setup slack, slow               +0.122 ns           +0.131 ns
hold slack, fast                +0.053 ns           +0.061 ns
capture setup, slow             +14.387 ns          +14.096 ns
workload power                  34.56 mW            35.06 mW
clock power                     8.09 mW             8.23 mW
worst IR drop                   0.117%              0.064%
``clk`` mean and spread         1.771 / 0.408 ns    1.766 / 0.496 ns
``axil_clk`` after ``clk``      +0.031 ns           +0.046 ns
``scan_en`` settle, flip-flop   3.148 ns            3.671 ns
placed instances (base 93,483)  not recorded        94,028
flip-flops                      9,684               9,739
mutants, all and control        27 / 19             27 / 19
line and branch coverage        99.25 / 98.59%      99.26 / 98.60%
Liberty against flat layout     0.0022 ns           0.003 ns
DRC markers, LVS                0, clean            0, clean
==============================  ==================  ==================

The base repeated r18 in every figure (setup +0.142 ns, hold +0.063 ns,
34.55 mW).

6 What was not run
==================

``make signoff`` at commit 87445bb did not end with exit status 0, so
release 1.4 has no clean run of the whole target. The commit that corrects
the capture simulation's description changes only that recipe of the
Makefile, and its three changed runs were repeated by hand on r20's
databases as above. The ``clk`` spread of change 2 is 4 ps inside its goal
of 0.5 ns, and its ``scan_en`` path holds 17 buffers (R-9's row in
``signoff/pending``). The size check stays open on both configurations.
