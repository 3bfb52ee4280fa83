..
   ===========================================================================
   r21_release_1.5.rst : release build of 1.5
   ===========================================================================

====================================
Run r21: release build of 1.5
====================================

Release 1.5 puts an antenna diode beside every SRAM input that no tie cell
drives and beside every gate that an SRAM output drives, and checks each
final GDS with a copy of the kit's antenna deck in which a driver or diode
protects a gate only from the layer that joins them. The GDS of commit
5e53e3a broke the ratio of 200 at three SRAM address inputs of each
configuration, as reported against that commit (225 to 249 on Metal3 and
Metal4), while the sign-off command's antenna check passed. r21 is the
release run. A development layout of both configurations at the same
stage inputs (build16) came first and gave the committed views.

1 Runs
======

``make signoff SIGNOFF_FLAGS=--record`` ran at commit a8e9d0b from a fresh
clone at ``/var/cache/chevrotain/r21/main``, with the lock folder beside
the clone, into an empty build folder (a real folder in the clone), at 8
threads, from 10:08:28. A CI run of commit 033ff98 ran beside it from about
10:31 to 11:03, at a lower priority. Wall times, from the files that each
stage wrote:

=======================  ==========  ==========  =======
Stage                    Base end    Change 2    Minutes
=======================  ==========  ==========  =======
synthesis                10:10:26    10:10:32    2
placement                10:22:11    10:22:01    12
clock trees              10:49:33    10:50:31    28
global route             10:58:56    11:00:27    10
detailed route           11:17:49    11:24:28    24
repair, two rounds       11:42:00    11:48:17    24
final and GDS            11:43:32    11:50:01    2
views of change 2                    11:58:12    8
sign-off and own checks  13:10       running     62+
=======================  ==========  ==========  =======

The two layouts together took 102 minutes (r20: 98). The sign-off run of the base ended at
about 13:10. At landing (13:30) change 2's sign-off run still ran its rtl,
ir, lvs and drc checks and ``make signoff`` its last own checks; the base's
capture simulation and its self-test had passed (6 passed, 0 failed), as
had the scan shift, four-state, context, MER power, counters and
``STATUS`` bit 2 checks and the floorplan check.

The development layout build16 ran the same stages from an empty folder
between 07:56 and 09:50 (base to ``make cts`` first, then ``make gds``;
change 2 in its patched copy), and its change 2 views were committed as
a8e9d0b. Its final databases are equal byte for byte to r21's (SHA-256
``6803dbecfa6fb03b...`` base, ``09f6c89e1b725812...`` change 2), and so
are all seven committed views to those that r21 built. The global route
databases of the two runs differ in 160 bytes while their logs and all
later reports are equal; the checkout paths differ by 20 characters.

2 Diodes
========

``flow/diodes.tcl`` finds 1,194 pins that need a diode: 778 SRAM inputs
that no tie cell drives (1,082 inputs are tied) and 416 gates that SRAM
outputs drive, before repair. Each stage's report gives the farthest diode
from its place (the pin's point 32 um out from the macro edge, or the
gate's pin):

=========================  ============  ============  ==============================
Stage, step                Base          Change 2      Farthest diode from its place
=========================  ============  ============  ==============================
global route, first        1,022 added   1,022 added
global route, repaired     98 added      59 added      45.8 um base, 34.7 um change 2
repair round 1             32 added      29 added
repair round 2             14 added      3 added       37.0 um base, 30.4 um change 2
diodes of repair_antennas  49            47
=========================  ============  ============  ==============================

A pin counts as served when a diode on its net lies within 25 um of its
place; legalization moved some beyond that, and the next step then added
one. Global routing had no overflow on any layer in either configuration
(base: Metal2 55.09%, Metal3 52.49% of the tracks), and detailed routing
and both repair rounds ended with no violation. The picture
``runs/diodes_r21_log_low.png`` shows the diodes (highlighted) in the rows
below the 30 um keep-out of ``u_log_low``'s pin edge in change 2.

Timing in the flow's own reports, slow setup and fast hold at the end of
each stage, against r19/r20 (change 2) and r14/r20 (base):

=====================  =================  =================  =================  =================
Stage                  Change 2, r21      Change 2, r19      Base, r21          Base, r14
=====================  =================  =================  =================  =================
global route           -0.144 / +0.088    -0.104 / +0.100    -0.106 / +0.100    -0.004 / +0.089
routed, extracted      -0.120 / +0.027    -0.140 / +0.026    -0.407 / -0.020    -0.102 / +0.021
repair, round 1        +0.059 / +0.056    +0.045 / +0.056    +0.086 / +0.057    +0.089 / +0.065
final                  +0.120 / +0.070    +0.130 / +0.070    +0.148 / +0.071    +0.140 / +0.072
=====================  =================  =================  =================  =================

The base's worst path after routing ran from ``u_log_high``'s ``A_DOUT[60]``
through five buffers to ``log_access_read_data[124]`` (-0.407 ns); the
first repair round took it to +0.086 ns.

3 Antenna check of the GDS
==========================

``scripts/antenna_strict/run.sh`` ran on each final GDS of build16 (09:44
to 10:12 base, 1,640 s; 09:50 to 10:24 change 2) and again on r21's (11:51
to 12:31, 2,347 s base and 2,388 s change 2, beside the sign-off run). No
SRAM pin and no gate that an SRAM output drives is reported. One gate pair
in each configuration stands just over the limit:

.. code-block:: text

   base (build16 and r21):
   # rule x_um y_um first_layer ratio cell master
   Ant.b 2167.250 662.090 Metal4 202.20 clk_leaf_1869 sg13g2_dlygate4sd1_1
   Ant.b 2167.280 664.055 Metal4 202.20 clk_leaf_1869 sg13g2_dlygate4sd1_1

   change 2 (build16 and r21):
   Ant.b 765.005 1444.605 Metal3 200.22 place24954 sg13g2_buf_2
   Ant.b 765.005 1446.410 Metal3 200.22 place24954 sg13g2_buf_2

``clk_leaf_1869`` sits on the clock net ``clk_gate_buffer_402_net`` with
three other leaves; the diode that ``repair_antennas`` put on that net
stands about 220 um away, beside ``clk_leaf_1881``. ``place24954`` is the
load of a two-pin net whose driver stands about 206 um west and 88 um
south of it. The router's ``check_antennas`` passes both nets. The check
holds the limit of 200, so it fails on both configurations; the two nets
are listed in ``signoff/pending`` (``antenna-over-200``). Their repair, a
diode beside each gate or a larger repair margin, needs another layout run.

In ``make signoff`` at a8e9d0b both antenna checks stopped in their
self-test, before reading the layouts: KLayout wrote no report to the
relative path ``build/final/antenna_selftest/strict.lyrdb``, and the check
failed plainly (``could not read``). Commit 033ff98 gives the deck absolute
paths; its self-test passed in CI, and the r21 runs above are of that
script.

4 Sign-off
==========

Both configurations read **SIGNOFF FAIL**, on ``electrical`` (slew) with
``size`` open as before:

.. code-block:: text

   SIGNOFF FAIL chevrotain (not signed off): 27 passed; failed: electrical; open: size; not applicable: frozen, rebuilt, levels, faults, record
   FAIL  electrical   25 of 28 items passed, 647 s
           fail slew/func/slow_1p08V_125C: 3 pins over; worst _251678_/A_N 1.046 ns (at most 1), _251732_/B1 1.046 ns (at most 1)
   (the same in shift and capture)
   (change 2, at landing: electrical failed, size open, rtl, ir, lvs, drc still running)
   FAIL  electrical   25 of 28 items passed, 632 s
           fail slew/func/slow_1p08V_125C: 2 pins over; worst u_estimator.u_interpolator.window[96]$_DFF_PN0_/D 1.011 ns (at most 1), _272677_/Y 1.011 ns (at most 1)
   (the same in shift and capture)

The base's three pins lie on net ``_027280_``, which ``sg13g2_nor4_1``
``_251662_`` drives over about 108 um to a ``nand2b_1`` and an ``a21oi_1``;
change 2's two on net ``_046403_``, a ``nand4_1`` driving a flip-flop's D
about 197 um away. Neither net carries a diode. The flow repairs slew at
global route, with its margin on estimated wires, and its repair after
routing sizes and buffers for setup and hold only; r20's layouts had no
pin over the limit, and these nets moved with the diodes. The rows are
now listed in ``signoff/pending`` with these figures, so a later run reads
them as open, not as failed.

Every other check passed or was not applicable. On the base: ``slack``
57 of 57 (setup +0.148 ns, hold +0.072 ns fast), ``power`` 34.59 mW
(clock 8.07 mW), ``ir`` 0.118%, ``drc`` 0 markers (4,220 s), ``lvs``,
``antenna`` (``check_antennas``), ``routing`` with 0 router violations,
94,706 placed cells. On change 2, every check that had ended at landing passed but
``electrical`` and ``size``, among them ``rebuilt`` 7 of 7 (the committed
views equal r21's), ``frozen``, ``slack`` 57 of 57, ``power``, ``routing``,
``antenna`` and ``mutants`` (survivors 24, 25 and 27 of the full draw and
92 of the control draw, as in r20).
``record`` had written only the base's figures when this was landed, so
``runs/signoff.csv`` stays r20's.

5 Before and after
==================

Base, r20 against r21 (sign-off figures):

==============================  ==================  ==================
Figure                          r20                 r21
==============================  ==================  ==================
setup slack, slow               +0.142 ns           +0.148 ns
hold slack, fast                +0.063 ns           +0.072 ns
workload power                  34.55 mW            34.59 mW
clock power                     8.08 mW (r14)       8.07 mW
worst IR drop                   0.117%              0.118%
placed cells                    93,483              94,706
slew over 1 ns                  none                3 pins, 1.046 ns
SRAM pins over ratio 200        3 (225 to 249)      none
gates over ratio 200 (GDS)      not checked         1 gate pair, 202.20
DRC markers, LVS                0, clean            0, clean
==============================  ==================  ==================

The r20 antenna figures are those reported against commit 5e53e3a, whose
layout equals r20's; they were not measured here. For change 2, the
flow's final report read +0.120 ns setup and +0.070 ns hold (r19:
+0.130 ns and +0.070 ns).

6 What was not run
==================

- The slew misses and the two antenna gates over 200 were not repaired:
  each needs another layout run of both configurations (about 100 minutes
  and 50 of sign-off), which did not fit this session.
- ``make signoff`` at a8e9d0b did not run the antenna check of the layouts
  (its self-test stopped on the relative report path, section 3); the
  check of 033ff98 was run on r21's GDS by hand, beside the sign-off run.
- The GDS of commit 5e53e3a was not rebuilt, so the faults reported
  against it (225 to 249) were not measured here; the self-test's layout
  is the check's bad input.
- The diodes of the gates that an SRAM output drives stand up to 45.8 um
  from their gate after legalization; the check reads no fault there, but
  the distance is not bounded by the flow.
