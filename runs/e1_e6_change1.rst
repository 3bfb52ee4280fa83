..
   ===========================================================================
   e1_e6_change1.rst : trials of change 1 on the database of r14
   ===========================================================================

====================================================
Runs e1 to e6: change 1 on the routed database of r14
====================================================

1 Runs
======

Change 1 (specification, section 6) was placed and routed into a copy of
the final database of run r14, the release build of 1.1, in a build folder
of its own with 8 threads. Each trial ran the patch stage and the final
stage of change 1 from that copy, and e6 also ran the repair after routing.
The cone analysis was the same in every trial but e4: 38 changed ends (25
register inputs and 13 clock gate enables), 157 cone cells and 180 inputs,
proved equal to the patched netlist at every end by ABC. The trials are
compared below at the slow corner, as the final stage reports them.

=====  ==================================================  =========  =======  ======  =====
Run    Change from the trial before                        Setup      Hold     Added   Nets
=====  ==================================================  =========  =======  ======  =====
e1     new loads on the drivers' own nets, cells at the    -0.708 ns  +0.072   195     793
       mean of all their pins
e2     cones gathered at their registers, a buffer on      +0.061 ns  +0.070   474
       nets with loads over 40 um away or past fanout 8
e3     near-critical nets (0.35 ns) not read, a buffer     -0.235 ns  +0.069   453
       for more than one load or one over 100 um away
e4     near-critical bound 0.5 ns, a buffer unless one     -2.506 ns  +0.069   561
       load within 20 um
e5     near-critical bound 0.35 ns again                   +0.080 ns  +0.063   486
e6     buffers of near-critical paths left out of the      +0.116 ns  +0.063   483     1153
       drivers' buffer trees, repair after routing
=====  ==================================================  =========  =======  ======  =====

Added cells and rerouted nets are those of sign-off's ``frozen`` check
where it ran (e1, e6), else the patch stage's count. Release 1.1 read
+0.140 ns and +0.063 ns on the same reports.

2 Causes and fixes
==================

On e1 the new cells were placed at the mean of all their pins, so a cone
spread along the wires to its inputs, and weak gates of the old cones
drove new branches hundreds of um long. Ends to ``u_axil.response_data``
missed setup by 0.708 ns, and 14 pins broke the slew limit:

.. code-block:: text

   eco1_cell_95/A                          1.00    1.47   -0.47 (VIOLATED)
   _224308_/Y                              1.00    1.47   -0.47 (VIOLATED)

From e2 on, a cone gathers at the registers that it feeds, and a net of
the layout feeds far loads through a buffer beside its driver, which the
repair of the new nets then buffers along its length. On e2 five new loads
within 40 um went straight onto the net of an ``sg13g2_inv_1`` on an old
path, and on e3 one load 90 um away did the same to another net of that
path:

.. code-block:: text

   2    0.034    0.491    0.450    6.882 v _223369_/Y (sg13g2_nand3_1)
   u_axil.response_data[11]$_DFF_PN0_/D (sg13g2_sdfrbpq_2)    9.60    9.84   -0.24 (VIOLATED)

From e4 on, a net gets a buffer of its own for its new loads unless it has
one load within 20 um. e4 also copied every gate with less than 0.5 ns of
slack into the cones instead of reading its net, which made the new cones
as deep as the old paths but at synthesis sizes, 10 ns long:

.. code-block:: text

   u_axil.response_data[3]$_DFF_PN0_/D (sg13g2_sdfrbpq_2)    9.48   11.99   -2.51 (VIOLATED)

e5 went back to 0.35 ns, and one clock gate enable of the scheduler fell
from +0.20 to +0.08 ns. None of its nets had a new pin, and e6, which also
kept the taps off the buffers of near-critical paths, read the same path.
Its wires had moved: the router reroutes some neighbours of the nets that
it routes again. The repair after routing of e6 sized one cell of that
path (``place25067``) on the patch's own extraction:

.. code-block:: text

   [INFO RSZ-0094] Found 1 endpoints with setup violations.
   [INFO RSZ-0051] Resized 1 instances: 1 up, 0 up match, 0 down, 0 VT
   slow  setup_wns    0.116  setup_tns      0.000  hold_wns    0.224  hold_tns      0.000
   fast  setup_wns    2.402  setup_tns      0.000  hold_wns    0.063  hold_tns      0.000

3 Sign-off of e6
================

The sign-off of change 1 ran on e6 with ``-D build`` naming its folder.
Every check passed but ``rebuilt``, since the views of e6 were committed
after the run had started, and ``record``, since ``runs/signoff.csv`` had
no row of change 1 yet. A second run with ``--record``, started once
the views were committed, read SIGNOFF PASS (31 passed, ``record`` not
applicable while it writes the rows of change 1 into ``runs/signoff.csv``). The base configuration read SIGNOFF PASS on the database of r14
(30 passed) after its modes, ports and power were moved into
``signoff/chevrotain.common.toml``. The figures of e6 are set against r14
below.

==========================  ==========  ==========  ==========
Figure                      r14 (1.1)   e6          Goal
==========================  ==========  ==========  ==========
Setup slack                 +0.142 ns   +0.122 ns   >= +0.10
Hold slack                  +0.063 ns   +0.053 ns   >= +0.04
Workload power              34.55 mW    34.56 mW    <= 40.0
Clock power                 8.08 mW     8.09 mW     <= 12.5
``clk`` mean latency        1.770 ns    1.771 ns    <= 2.4
``clk`` spread              0.394 ns    0.408 ns    <= 0.5
``axil_clk`` after ``clk``  +0.033 ns   +0.031 ns   <= 0.15
IR drop, VSS                0.117%      0.117%      <= 3%
Cells added                 none        483         <= 550
Cells removed               none        135         <= 150
Cells resized               none        1           none
Cells moved                 none        0           0
Nets rerouted               none        1,153       <= 1,600
Mutants, all                26 of 30    26 of 30    >= 26
==========================  ==========  ==========  ==========

The project's checks passed on e6: the floorplan and pin order, the
four-state run of the patched RTL, the shift of all eight chains, the
``scan_en`` settle time (3.15 ns to the flip-flops, against 3.13 ns on
r14) and the clock goals of ``make check-clocks``. The counters' unit bench
drives each error counter to 0xFFFF and one event more, and
``BURSTS_DONE`` across its wrap, and passes on the patched RTL, and its
self-test fails on the RTL of 1.1, where the counters wrap.

4 Not done
==========

e6 is a candidate for release 1.2, not its release build. It was built
from a copy of r14's database with the scripts as they stood while the
trials ran, and not by one ``make signoff`` from an empty build folder at a
release commit beside the lock folder, as review finding R-14 asks. That
run takes about 3.5 hours (r14's 90 minutes of base stages, about 40 of
change 1 and an hour of sign-off) and was not started, so release 1.2 is
not yet named. ``make views`` of change 1, run on a copy of r14's build folder to show
that ``make`` repeats e6, wrote the same cones, near-critical list and
lists of added, removed and rerouted cells and nets as e6, byte for byte,
and the same timing after placement. Its repair and final stages gave
the same slacks (+0.116 and +0.063 ns) and resized the same cell. Its views
did not all come out equal: ``signoff run --only rebuilt`` failed 3 of 6.

.. code-block:: text

   fail views/chevrotain_slow_1p08V_125C.lib: 4 entries differ ...
     s_axis_sample_tdata[11]/timing/rise_constraint/values (-0.00323 against -0.00005)
   fail views/chevrotain.func.sdc: differs from build/eco1/views/chevrotain.func.sdc

The SDC names another register nearest the clock mean, with the same
arrival, so the choice among registers of equal arrival differs between
sessions. It must be made by name before the release run, whose
``rebuilt`` check would fail otherwise (pending row ``views-tie-break``).
