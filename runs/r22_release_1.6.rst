..
   ===========================================================================
   r22_release_1.6.rst : release build of 1.6
   ===========================================================================

====================================
Run r22: release build of 1.6
====================================

Release 1.6 mends the repair after routing. In release 1.5 (run r21) the
flow repaired slew only at global route, on estimated wires, and a net that
routed longer than its estimate kept its slew: 3 pins of the base (1.046
ns) and 2 of change 2 (1.011 ns) passed the limit of 1 ns, and sign-off's
``electrical`` failed. The antenna repair of the routed wires ran only when
the router's check found a ratio over the limit, while the GDS check reads
up to 1.5% more than the router's model: one gate of each configuration
stood at 202.20 and 200.22 in the GDS, against 200, where the router read
199.37 and 199.53. r22 is the release run. A development layout of both
configurations (dev17) came first and gave the committed views.

1 Changes
=========

- ``flow/eco.tcl``: each of the two repair rounds after routing runs
  ``repair_design`` (slew and capacitance margins of 20%, no wire length
  limit) on the extracted wires, ahead of setup and hold repair. The
  timer counts an antenna diode in a net's fanout and sign-off does not;
  a net that passes the fanout limit of 8 only through its diodes, with
  every pin's slew inside the margin, is held from that repair by
  ``dont_touch``.
- ``flow/antennas.tcl``: while ``flow/route.tcl`` and each repair round
  repair the routed wires for antennas, every antenna ratio of the
  technology is scaled to 85% of its limit; the LEF's values are restored
  after, so every report and saved database keeps them. Each stage writes
  the count of nets still within 15% of a limit (``antenna_repair.rpt``).
  ``repair_antennas -ratio_margin`` had no effect on a routed database: on
  r21's repaired database it found no net, and with the rules scaled it
  found 41.
- ``doc/specification.rst``, section 5.5, states the limits that the
  repair after routing holds.

The first trial (dev17 at 6d41df4) ran ``repair_design`` without holding
the diode nets. It split 28 of them with ``sg13g2_buf_1``, among them the
byte-mask tree of ``u_ring2``'s SRAM, and the setup repair after it could
not time the new wires: the next extraction read -0.467 ns at
``u_ring2.u_sram.u_macro/A_BM`` (r21 at that point: +0.086 ns). That
trial was stopped in its second round, and commit d44b850 holds such nets.

2 Runs
======

``make signoff SIGNOFF_FLAGS=--record`` ran at commit d372e15 from a fresh
clone at ``/var/cache/chevrotain/r22/main``, with the lock folder beside
the clone, into an empty build folder, at 8 threads, from 20:14:47. A CI
run of the same commit ran beside it from 20:14 to 20:45, at a lower
priority, and passed (rc 0). Wall times, from the files that each stage
wrote:

=======================  ==========  ==========  =======
Stage                    Base end    Change 2    Minutes
=======================  ==========  ==========  =======
synthesis                20:16:35    20:16:32    2
placement                20:27:27    20:27:23    11
clock trees              20:54:44    20:55:47    28
global route             21:05:08    21:06:47    11
detailed route           21:34:11    21:35:32    29
repair, two rounds       22:04:43    22:06:06    31
final and GDS            22:06:33    22:07:56    2
views of change 2                    22:15:50    8
sign-off and own checks  23:02:24    stopped     66
=======================  ==========  ==========  =======

The two layouts together took 113 minutes (r21: 102); the routing stage's
antenna round and the repair rounds' longer reroutes add the difference.
``make signoff`` ended at 23:21:32 with an error (rc 2), for two causes
given in section 5: change 2's sign-off run had been stopped by the
kernel at 22:32, and the base's clock check failed.

The development layout dev17 ran in a copy of r21's build folder at
commit 6d41df4 (routing stage and the first trial of the repair, stopped),
then d44b850 (repair stage and final stage again, 19:27 to 19:58), and its
change 2 views were committed as d372e15. Its final databases are equal
byte for byte to r22's (SHA-256 ``54114cae8acd787b...`` base,
``e7698cf40763cedb...`` change 2), and so are its seven views to the
committed ones (section 5).

3 Repair after routing
======================

In the routing stage, with the antenna ratios scaled to 85%, the router's
check found 40 nets of the base (39 of change 2); ``repair_antennas`` put
45 diodes (44) and one jumper, and after one more detailed route no net
was within 15% of a limit. Detailed routing ended with 0 violations.

The two repair rounds after routing, from the logs of each:

===================================  =============  =============
Round, step                          Base           Change 2
===================================  =============  =============
1: SRAM pins buffered (slew, load)   4              12
1: nets held from repair_design      31             24
1: slew / capacitance violations     10 / 12        9 / 22
1: repair_design                     3 resized,     8 buffers
                                     9 buffers
1: hold buffers                      41             92
1: antenna diodes (ratios at 85%)    5              4
2: SRAM pins buffered                3              2
2: slew / capacitance violations     0 / 8          2 / 10
2: repair_design                     nothing        1 buffer
2: hold buffers                      1              3
2: antenna diodes                    0              0
===================================  =============  =============

The capacitance violations that ``repair_design`` leaves are SRAM outputs
(``A_DOUT``), which no repair can size; the round's own SRAM step buffers
every output whose load passes 58 fF. Round 1's repair left three byte-mask
inputs of ``u_plan`` at up to 0.619 ns against the SRAM's 0.595 ns after
the next extraction; round 2 buffered them. After each round's last
detailed route no net was within 15% of an antenna limit. The final
stage's report (``final.drv.rpt``) lists no slew or capacitance violation
in either configuration, only fanout counts that include diodes (31 base,
24 change 2), which sign-off does not count.

Timing in the flow's own reports, slow setup and fast hold, against r21:

=====================  =================  =================  =================  =================
Stage                  Change 2, r22      Change 2, r21      Base, r22          Base, r21
=====================  =================  =================  =================  =================
global route           -0.144 / +0.088    -0.144 / +0.088    -0.106 / +0.100    -0.106 / +0.100
routed, extracted      -0.120 / +0.026    -0.120 / +0.027    -0.404 / -0.020    -0.407 / -0.020
repair, round 1        +0.058 / +0.066    +0.059 / +0.056    +0.083 / +0.057    +0.086 / +0.057
final                  +0.130 / +0.071    +0.120 / +0.070    +0.146 / +0.071    +0.148 / +0.071
=====================  =================  =================  =================  =================

The final databases hold 1,272 antenna cells in the base and 1,203 in
change 2 (r21: 1,215 and 1,160).

4 Antenna check of the GDS
==========================

``scripts/antenna_strict/run.sh`` ran on each final GDS of dev17 (1,493 s
base, 1,552 s change 2) and, in ``make signoff``, on r22's (1,611 s and
1,597 s), after its self-test. It reports no gate in either configuration
and passes:

.. code-block:: text

   antenna_strict: build/final/chevrotain.gds, 1611 s
   # rule x_um y_um first_layer ratio
   antenna_strict: PASS
   antenna_strict: build/eco2/final/chevrotain.gds, 1597 s
   # rule x_um y_um first_layer ratio
   antenna_strict: PASS

The two gates of r21, ``clk_leaf_1869`` (202.20) and ``place24954``
(200.22), now have a diode beside them from the routing stage's repair;
in a trial session on r21's repaired database with the ratios scaled,
``repair_antennas`` put the diode for ``clk_leaf_1869`` 11 um from it.

5 Sign-off
==========

The base reads **SIGNOFF OPEN**, with ``size`` the only open check:

.. code-block:: text

   SIGNOFF OPEN chevrotain (not signed off): 28 passed; open: size; not applicable: frozen, rebuilt, levels, faults, record
   (change 2, make signoff's run: stopped at 22:32 by the kernel, 25 checks passed, size open)
   SIGNOFF OPEN chevrotain_eco2 (not signed off): 30 passed; open: size; not applicable: levels, faults, record

On the base: ``electrical`` 28 of 28 (r21 failed 3 items), ``slack`` 57
of 57 (setup +0.146 ns at the slow corner, ``u_log_high.u_macro/A_DOUT[58]``
to ``log_access_read_data[122]``; hold +0.066 ns fast and +0.240 ns
slow), ``power`` 34.59 mW (clock 8.07 mW), ``ir`` 0.118% (VSS), ``drc`` 0
markers in 2,794 s (862 rules, density not checked), ``lvs`` clean,
``clocks`` 24 of 24, ``antenna`` (``check_antennas``), ``routing``,
``coverage`` 99.13% lines and 98.22% branches, ``mutants`` 26 of 30 and
19 of 20, 94,775 placed cells. The kernel's out-of-memory killer stopped change 2's sign-off run at
22:32 (a python3 process of 10 GB, ``dmesg``), while the base's sign-off
run, the two antenna checks and the own checks ran beside it; its log
ends after 25 passed checks (among them ``rebuilt`` 7 of 7, ``electrical``
28 of 28, ``slack`` 57 of 57, ``clocks``, ``routing``, ``antenna``,
``mutants`` and ``power``) and ``size`` open, with ``rtl``, ``ir``,
``lvs`` and ``drc`` unfinished and no verdict. In r21 the antenna checks
of ``make signoff`` had stopped in their self-test, so this is the first
run that held all of them at once. The same command, ``signoff run
signoff/chevrotain_eco2.toml -D build=build --out
build/signoff/chevrotain_eco2_rerun --record``, ran again alone on the
same build from 23:18: it ended at 00:03:46 and read **SIGNOFF OPEN** with ``size`` the only
open check (30 passed): setup +0.130 ns, hold +0.063 ns fast and +0.264
ns slow, ``power`` 35.09 mW (clock 8.23 mW), ``ir`` 0.064%, ``drc`` 0
markers in 2,743 s, ``lvs`` clean, ``rebuilt`` 7 of 7, ``coverage``
99.26% lines and 98.60% branches, ``mutants`` 27 of 30 and 19 of 20,
95,254 placed cells.

``make signoff``'s own checks:

- Passed: the floorplan check of both databases, the four-state check of
  both configurations, the context and MER power unit benches, the
  counters and ``STATUS`` bit 2 checks of change 1, scan shift and
  capture of both databases with their self-tests, the ``scan_en``
  settle time (base 3.491 ns at a flip-flop after 16 buffers, 3.124 ns at
  a clock gate; change 2 3.865 ns after 18 buffers and 3.559 ns), the
  antenna check of both GDS files, and change 2's clock goals (mean 1.763
  ns, spread 0.488 ns, ``axil_clk`` +0.046 ns). The Liberty models of change 2 against its flat layout (``scripts/views_timing/run.sh``): every port on both sides, none better through the models by more than 0.003 ns, in all three modes at both corners.
- Failed: the base's ``make check-clocks``. Its self-test, which expects
  the virtual-clock case to fail only on ``axil_clk``, also saw the clk
  spread fail and stopped with "clk was not reported in full", so the
  real check did not run in ``make signoff``. Run by hand on the same
  database (dev17's, equal to r22's), it reads:

  .. code-block:: text

     PASS clk register mean          1.770 ns, bound 2.400 ns
     FAIL clk register spread        0.582 ns, bound 0.500 ns
     PASS axil_clk mean after clk   +0.023 ns, bound 0.150 ns

  The latest register, ``u_mer.mer[5]`` at 2.154 ns, hangs on
  ``eco_clock_2``, the buffer that the second repair round put on
  ``clk_leaf_492_net`` for four register clock pins whose slew had passed
  0.17 ns. ``flow/eco.tcl`` balances the clock before it buffers slow
  clock pins, so the buffer of the last round (0.180 ns in the report's
  "repair buffers" stage) is never balanced. In r21 only the first round
  added such a buffer, and the second round balanced it (spread 0.402
  ns, run by hand on r21's base database). The miss is listed in
  ``signoff/pending`` (``clock-spread-base``).

``runs/signoff.csv`` holds r22's figures, written by ``--record``: the
base's from ``make signoff``'s run, change 2's from its second run.

6 Before and after
==================

Sign-off figures, r21 against r22:

==============================  ==================  ==================
Figure                          r21                 r22
==============================  ==================  ==================
slew over 1 ns, base            3 pins, 1.046 ns    none
slew over 1 ns, change 2        2 pins, 1.011 ns    none
gates over ratio 200 (GDS)      1 in each, 202.20   none
setup slack, slow, base         +0.148 ns           +0.146 ns
hold slack, fast, base          +0.072 ns           +0.066 ns
setup / hold, change 2          not read            +0.130 / +0.063 ns
workload power, base            34.59 mW            34.59 mW
clock power, base               8.07 mW             8.07 mW
worst IR drop, base             0.118%              0.118%
placed cells, base              94,706              94,775
clk spread, base / change 2     0.402 ns / not run  0.582 ns / 0.488 ns
DRC markers, LVS, base          0, clean            0, clean
==============================  ==================  ==================

The r21 clk spread of the base was measured by hand on r21's database for
this record; r21's ``make signoff`` had not reached that check at its
landing.

7 What was not run
==================

- The clk spread of the base was not repaired: the fix (buffer the slow
  clock pins before the clock balance of each round) changes the repair
  stage and needs another layout run of both configurations (about 113
  minutes and 70 of sign-off), which did not fit this session.
- ``make check-clocks`` of the base did not run its real check in ``make
  signoff`` (its self-test stopped first, above); the figures come from
  the same script run by hand.
- The fanout counts of ``final.drv.rpt`` still include antenna diodes, as
  the timer counts them (31 drivers of the base, 24 of change 2, each
  with at most 8 other loads); sign-off's ``electrical`` does not count
  diodes and passes. No check of the project counts fanout without
  diodes.
