..
   ===========================================================================
   r18_release_1.3.rst : release build of 1.3
   ===========================================================================

====================================
Run r18: release build of 1.3
====================================

Release 1.3 adds the ``capture`` mode of scan to the sign-off, a capture
pattern simulation, ``make views-check`` in ``make signoff``, a patch stage
of change 1 that no longer follows the checkout's path (R-17, record
``runs/y1_y2_change1_paths.rst``), shared steps of change 1's scripts
(R-20) and the boundary cases of ``STATUS`` bit 2 in change 1's bench
(R-19). r18 is its release run.

1 Run
=====

``make signoff SIGNOFF_FLAGS=--record`` ran at commit d062961 from a fresh
clone at ``/var/cache/chevrotain/r18/chevrotain-bml/main`` (45
characters; r17's checkout had 32), with a copy of the lock folder beside
the clone, into an empty build folder (a real folder in the clone), at 8
threads, from 15:35:04. No other build ran on the machine while it ran.
Wall times, from the files that each stage wrote, with r17's for
comparison:

=======================  ========  =======  ============
Stage                    End       Minutes  r17 minutes
=======================  ========  =======  ============
synthesis                15:36:43  2        1
floorplan to pdn         15:37:02  0        0
placement                15:44:49  8        6
clock trees              16:02:45  18       17
global route             16:10:31  8        6
detailed route           16:31:07  21       17
repair, two rounds       16:51:40  21       19
final and GDS            16:53:13  2        1
change 1, synthesis      16:54:25  1        1
change 1, cones          16:57:29  3        3
change 1, patch          17:16:15  19       18
change 1, repair         17:25:20  9        8
change 1, final and GDS  17:26:48  1        1
views of change 1        17:33:43  7        6
sign-off and own checks  18:30:19  56       36
=======================  ========  =======  ============

The layout stages took up to a quarter longer than in r17 and wrote the
same files (section 2). The last row runs from the views to the end of
``make signoff``: both sign-off runs (2,566 s and 2,656 s of DRC) beside
the project's own checks, which now add the capture simulation of both
databases with its self-test (about 28 min in all) and ``make
views-check`` with its self-test. ``make signoff`` ended at 18:30:19 with
exit status 0, 2 h 55 min after its start.

2 Databases against r17 and y1 (R-17)
=====================================

- The base's ``final.odb`` is equal byte for byte to r17's (SHA-256
  ``9ebdc1f9e69654c5...``), which is r14's, d7's and r16's: release 1.1
  still builds from its sources.
- Change 1's ``final.odb`` is equal byte for byte to y1's and y2's
  (``fe46548d735eee1c...``). With r18 the same change 1 database has now
  been written in checkouts of 29 (y1), 45 (r18) and 63 (y2) characters.
  Before the fix of R-17, 8, 10, 32 and 55 characters had given three
  different ``edited.odb`` files (record of y1 and y2, section 1).
- Every committed view is equal byte for byte to the one r18 wrote: LEF,
  both Liberty models, the three SDC views and the scan description.
  ``rebuilt`` passed 7 of 7.
- Change 1's layout is y1's, so ``runs/layout_y1_change1.png`` stands as
  its picture.

The SHA-256 sums of the views that stay in the build folder
(``build/eco1/views/SHA256SUMS``) were:

.. code-block:: text

   1dbf15fde540000c...  chevrotain.gds         (holds date stamps)
   8e27c42fcef8b363...  chevrotain.v           (equal to y1's and y2's)
   00d7839cea650e4b...  chevrotain.slow.spef   (holds a date line)
   1722deb4bb14089d...  chevrotain.fast.spef   (holds a date line)

3 Sign-off
==========

Base configuration (``signoff/chevrotain.toml``) on r18's base database:

.. code-block:: text

   PASS  lock         3 of 3 items passed
   PASS  design, bench, size, structure, antenna, placement, equiv, grid,
         crossings, parasitics, electrical (28 of 28), slack (57 of 57),
         corners (15 of 15), coverage, mutants, macros, exceptions,
         clocks, constrained (26 of 26), gatesim, sdc (30 of 30), power,
         routing, rtl, ir, lvs (11 of 11), drc (3 of 3, 2566 s),
         goals (9 of 9)
   N/A   rebuilt, frozen, levels, faults, record (19 figures written)
   SIGNOFF PASS chevrotain: 29 passed

Configuration of change 1 (``signoff/chevrotain_eco1.toml``) on r18's
change 1:

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  rebuilt      7 of 7 items passed (LEF, both Liberty models, three
                      SDC views, scan description)
   PASS  design, bench, size, structure, placement, antenna, grid, equiv,
         crossings, parasitics, electrical (28 of 28), corners (15 of 15),
         slack (57 of 57), macros, mutants, frozen (7 of 7, 0 changes
         outside frozen.except), coverage, exceptions, clocks,
         constrained (26 of 26), sdc (30 of 30), gatesim, power, routing,
         rtl, ir, lvs (11 of 11), drc (3 of 3, 2656 s), goals (12 of 12)
   N/A   levels, faults, record (19 figures written)
   SIGNOFF PASS chevrotain_eco1: 31 passed

The ``slack``, ``corners``, ``constrained``, ``exceptions`` and ``sdc``
groups now hold the items of ``capture`` (57 slack items against 39 in
r17). ``runs/signoff.csv`` was renewed by ``--record``. Only the counts of
timed endpoints (91,052, was 60,702), exceptions (12, was 8) and excepted
endpoints (38,692, was 19,350) moved on the base, all from the capture
mode; change 1's wire length reads 4,887,700 um (4,887,680 in r17), as in
y1. DRC ran without the density rules, and the SRAMs are black boxes to
DRC and LVS, as in every release.

4 Capture against func
======================

Worst slack of each database and corner, from the sign-off's timing
reports (``build/signoff/<configuration>/timing/<mode>/<corner>/sta.tsv``),
in ns:

==========  ======  ====================  ====================  ==================
Database    Corner  capture setup         capture hold          func setup, hold
==========  ======  ====================  ====================  ==================
base        slow    +14.416 (recovery)    +0.225                +0.142, +0.225
base        fast    +17.830 (recovery)    +0.063                +2.389, +0.063
change 1    slow    +14.387 (recovery)    +0.224                +0.122, +0.224
change 1    fast    +17.820 (recovery)    +0.053                +2.380, +0.053
==========  ======  ====================  ====================  ==================

- **Setup in capture** binds on the reset bound of 20 ns from the port
  ``rst_n``, which ``test_mode`` routes around its synchronizer to the
  clear pins: ``u_context.entry[366]`` on the base and, by 1 ps,
  ``frame_length[3]`` on change 1 at the slow corner. In ``func`` the same
  clear pins are reached from ``u_reset.core_reset_n`` within a clk period
  (recovery +2.450 ns base, +2.423 ns change 1, slow corner).
- **Register paths in capture** are those of ``func`` at 40 ns in place of
  8.333 ns. The worst is ``func``'s own worst path, from
  ``u_log_high.u_macro/A_DOUT[48]`` to ``log_access_read_data[112]``:
  +31.809 ns (base) and +31.789 ns (change 1), that is ``func``'s slack
  plus 31.667 ns. The worst port path is the bound of ``rst_n`` into
  ``u_reset.core_reset_n`` (+18.787 ns slow), the worst output
  ``m_axis_report_tdata[24]`` (+27.427 ns slow).
- **Hold in capture** equals ``func``'s on every database and corner, on
  the same paths: ``u_log_writer.g_queue[1].word[17]`` to
  ``m_axis_report_tdata[17]`` at the fast corner, and
  ``log_low_write_data[11]`` to ``u_log_low.u_macro/A_DIN[11]`` at the slow
  corner. ``test_mode`` blocks the removal paths from the synchronizers,
  and the reset ports' hold checks are dropped with their reason in
  ``constraints/capture.sdc``.

No ``capture`` item failed, so no stage was added to change 1.

5 Own checks
============

The project's own checks in ``make signoff`` passed, each with its
self-test where it has one:

- **Capture pattern simulation** (``scripts/scan_capture/run.sh``): 9,684
  flip-flops compared after one capture edge, 5 patterns (three random,
  all zeros, all ones), 0 mismatches and 0 unknown bits on each database
  (base 461 s, change 1 562 s, beside the sign-off runs); the load check
  found no flip-flop off its pattern bit before capture. Self-test: 4
  mismatches with ``spine_frame_time[30]`` and
  ``u_spine.stage_frame_time[83]`` swapped in chain 0 of the scan
  description (355 s), 2 with the capture of ``s_axil_wready`` blocked
  (325 s).
- **Views against the flat layout** (``scripts/views_timing/run.sh``, the
  check of ``make views-check``) on change 1's database and the released
  views, in ``func``, ``shift`` and ``capture`` at both corners: no port
  reads more than 0.0022 ns more slack through the Liberty models than
  flat (bound 0.020 ns); the hand-off SDC views differ from the committed
  constraints by at most 0.0001 ns flat. Each mode and corner took 65 to
  77 s. Self-test: a model without ``s_axil_bready`` and a model 0.25 ns
  optimistic at ``frame_time[0]`` both failed.
- **Scan shift**: all eight chains in order on both databases (2,768
  shifts at 40 ns); the self-test's broken chain 7 failed.
- **Scan enable** settle time at the slow corner: 3.133 ns at a flip-flop
  and 3.037 ns at a clock gate (base), 3.148 and 3.038 ns (change 1),
  against the tester's 10 ns.
- **Clocks**: ``clk`` register mean 1.770 / 1.771 ns, spread 0.394 /
  0.408 ns, ``axil_clk`` +0.033 / +0.031 ns after ``clk`` (base / change
  1).
- **Change 1's status bench** (``make check-eco1-status``): 20 of 20
  faults caught. Floorplan and pin order, four-state on both RTLs, the
  context, MER power and counters' benches passed.

6 Releases 1.2 and 1.3 side by side
===================================

Release 1.3 is commit d062961. It is rebuilt from an empty build folder
by checking that commit out, at any path, beside the lock folder, and
running ``make signoff``.

=============================  ===================  ===================
Figure                         1.2 (r17)            1.3 (r18)
=============================  ===================  ===================
setup slack, func, slow        +0.122 ns            +0.122 ns
hold slack, func, fast         +0.053 ns            +0.053 ns
capture setup / hold           not timed            +14.387 / +0.053 ns
modes timed by sign-off        func, shift          func, shift, capture
timed endpoints                60,702               91,052
workload power                 34.56 mW             34.56 mW
clock power                    8.09 mW              8.09 mW
cell area                      1,448,670 um2        1,448,670 um2
wire length                    4,887,680 um         4,887,700 um
cells added / removed          483 / 135            483 / 135
nets rerouted                  1,155                1,154
mutants, all and control       26 of 30, 19 of 20   27 of 30, 19 of 20
line / branch coverage         99.17% / 98.40%      99.25% / 98.59%
views against flat layout      not run              at most 0.0022 ns
capture pattern simulation     none                 9,684 flip-flops, 5
                                                    patterns, 0 mismatches
rebuilt at any checkout path   no (r17's length)    yes (29, 45, 63
                                                    characters)
=============================  ===================  ===================

The base (release 1.1) is unchanged: setup +0.142 ns, hold +0.063 ns,
34.55 mW, 8.08 mW, 26 of 30 and 19 of 20 mutants, 99.13% of lines and
98.22% of branches, as in r14 and r17. Every goal of release 1.1 holds on
1.3.

7 What was not done
===================

- DRC ran without the density rules, and the SRAMs are black boxes to DRC
  and LVS (pending rows ``density-unchecked`` and ``sram-black-boxes``).
- The capture simulation compares the netlist with a copy of itself
  (pending row ``scan-capture-reference``); change 1's bench finds its
  boundary edge from the burst's report (``eco1-edge-reference``).
- The path proof of R-17 rests on three checkouts (29, 45 and 63
  characters) for change 1. The base's stages are unchanged; their
  database has been written equal at 10 (d7), 32 (r17) and 45 (r18)
  characters. No other thread count than 8 was tried.
