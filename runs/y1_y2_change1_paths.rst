..
   ===========================================================================
   y1_y2_change1_paths.rst : change 1 rebuilt alike from any checkout path
   ===========================================================================

============================================
Runs y1 and y2: change 1 at two path lengths
============================================

1 Cause
=======

Change 1's routing followed the length of the checkout's absolute path
(pending row ``eco1-path-length`` of release 1.2). The cause lies in the
patch stage's own script. ``flow/eco1_patch.tcl`` swept the gates that the
change left without a load in the order of ``lsort -unique`` over the nets'
Tcl handles. A handle spells the object's address, low byte first, so the
sort followed the heap's layout, which moves with the length of every path
that the process keeps. The order of the deletions then decides which table
slots the new cells of the later repairs take, and the resizer, legalizer
and router visit cells in slot order. The sweep now takes the nets by name.

The patch session up to its edited database (``edited.odb``, 20 s) was run
alone in two checkouts, with r17's inputs, under ``ECO1_OPENROAD``'s fixed
environment, before and after the fix. The hashes are given below.

=====================  ===========================  ===========================
Sweep order            ``/work/xa`` (8 characters)  55 characters
=====================  ===========================  ===========================
Tcl handles (1.2)      ``4ae6f745``, d7's           ``ed96d390``, a third
net names              ``2de8f030``                 ``2de8f030``
=====================  ===========================  ===========================

The 8-character run repeated d7's database (10 characters) and the
55-character run matched neither d7's nor r17's (32 characters), as
expected from a sort on addresses. With the fix both wrote the same file.
No other step of change 1's scripts orders anything by a handle.

The patch and repair stages now share their layout record, the locked
legalization and the reroute with antenna repair and fill, as procedures of
``flow/eco1_lib.tcl`` (R-20). The commands run in the order they did before.

2 Runs y1 and y2
================

y1 and y2 are ``make views`` at commit dcee3e6 in two fresh clones, at
``/var/cache/chevrotain/pa/main`` (29 characters) and
``/var/cache/chevrotain/proof-of-path-length/checkout-b-long/main`` (63
characters). The build folder was real in both, not a link. The base's
stage folders were copied from r17, whose base is byte for byte that of
r14, d7 and r16, so only change 1 and the views were built. Both started
at 09:40 and ran side by side at 8 threads. The wall times of y1 are listed
below, from the files that each stage wrote.

======================================  ========  =======
Stage                                   End       Minutes
======================================  ========  =======
change 1 synthesis                      09:41:27  1
near-critical cells and cones           09:43:53  2
patch, edited and placed                09:45:32  2
patch, routed                           10:00:28  15
repair, extraction and routing          10:08:12  8
final stage and GDS                     10:09:12  1
views                                   10:12:43  4
======================================  ========  =======

The two final databases are equal byte for byte (``final.odb``
``fe46548d735eee1c``), as are every committed view: LEF, both Liberty
models, the three SDC views and the scan description, and the netlist
(``chevrotain.v`` ``8e27c42fcef8b363``). The SPEF files differ only in
their ``*DATE`` line, and the GDS files only in the 220 date stamps of
their library and structure records (11,185,128 records, compared record
by record with the dates left out). ``views/`` now holds y1's views, and
the capture SDC and scan description were made again in both clones at
commit 711adbe with equal results.

3 Figures
=========

The sweep order changed which slots the repair buffers took, so change 1
routed slightly otherwise than in r17. The figures of sign-off on y1's
database (``signoff run signoff/chevrotain_eco1.toml`` with every group
but the bench, DRC and LVS) are compared below with those of r17.

==========================  =================  ==================
Figure                      r17 (1.2)          y1
==========================  =================  ==================
setup slack                 +0.122 ns          +0.122 ns
hold slack                  +0.053 ns          +0.053 ns
clock power                 8.09 mW            8.09 mW
workload power              34.56 mW           34.56 mW
cells added, removed        483, 135           483, 135
cells resized, moved        1, 0               1, 0
nets rerouted               1,155              1,154
wire length                 4,887,682 um       4,887,700 um
==========================  =================  ==================

Every group that ran passed on y1 except ``rebuilt``, which compared r17's
committed views with y1's (four values of the slow model up to 2.9 ps
apart, and the reference register of the ``clk`` arrivals in the SDC
views), and ``goals``, whose bench figures were not measured in that run.

4 Capture mode
==============

``constraints/capture.sdc`` times the capture cycle of scan: both clocks at
40 ns with aligned edges, ``scan_en`` 0 and ``test_mode`` 1 by case
analysis, the tester's 10 ns windows at the ports, and the resets of
``shift``. The sign-off's timing items of ``capture`` passed at every
corner on the base (r17's database, the same file as y1's base) and on
change 1 in r17 and y1. The worst slacks are compared below with ``func``.

==============  ======  ==================  ==================  ==================
Database        Corner  Capture setup       Capture hold        func setup, hold
==============  ======  ==================  ==================  ==================
base            slow    +14.416 ns          +0.225 ns           +0.142, +0.225 ns
base            fast    +17.830 ns          +0.063 ns           +2.389, +0.063 ns
change 1, r17   slow    +14.388 ns          +0.224 ns           +0.122, +0.224 ns
change 1, r17   fast    +17.821 ns          +0.053 ns           +2.380, +0.053 ns
change 1, y1    slow    +14.387 ns          +0.224 ns           +0.122, +0.224 ns
change 1, y1    fast    +17.820 ns          +0.053 ns           +2.380, +0.053 ns
==============  ======  ==================  ==================  ==================

The worst setup path in ``capture`` is the bound of 20 ns from ``rst_n`` to
the clear pin of ``u_context.entry[366]``, as in ``shift``. Register and port
paths keep about 26 ns. The worst hold path is that of ``func``
(``u_log_writer.g_queue[1].word[17]`` to ``m_axis_report_tdata[17]`` at
the fast corner), since ``test_mode`` blocks the removal paths from the
synchronizers and the reset ports' hold checks are dropped. On y1 the
timing groups took 396 s with capture, with 91,052 timed endpoints and 12
exceptions against 60,702 and 8 without it.

The capture pattern simulation (``scripts/scan_capture/run.sh``) loaded 5
patterns through the eight chains of each of y1's final databases and
compared all 9,684 flip-flops after one capture edge, with 0 mismatches
(base 312 s, change 1 294 s). Its self-test found 4 mismatches with two
flip-flops of chain 0 swapped in the scan description, and 2 with the
capture of ``s_axil_wready`` blocked, and passed.

``make views-check`` on r17's change 1 database read no port more
optimistic than 0.0021 ns (slow) and 0.0020 ns (fast) in all three modes.
It was not run on y1's database.

5 Not done
==========

- The release run of 1.3 (one ``make signoff SIGNOFF_FLAGS=--record`` at
  the release commit, from a fresh clone at a third path length) has not
  been made. y1 and y2 prove the fix on change 1's stages only, with the
  base copied from r17.
- DRC, LVS and the bench were not run on y1.
