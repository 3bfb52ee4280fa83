..
   ===========================================================================
   design_review.rst : review findings and the tests that cover them
   ===========================================================================

==========================================
Chevrotain-BML design review
==========================================

1 Findings
==========

The plan was read against the requirements in two rounds before design work
began, and nothing was run in either round. A third round read the landed
design, its bench and its flow against the requirements. Each finding below
is a case that fails on the design as it stood before the fix. The fix is now part of the specification, and
the last column names the bench run (``+test=NAME``) or flow run that covers
it. Severity is high where a burst result or a register access is wrong in
normal operation, and medium where it is wrong at a limit.

The findings of the first review are listed in the table below.

======  ==========================================  ========  ==============================================  ==========================
ID      Failing case                                Severity  Fix                                             Covered by
======  ==========================================  ========  ==============================================  ==========================
DR-01   536-symbol QPSK burst at Es/N0 5 to 10 dB   high      decision-directed phase tracking in blocks of   ``frequency``
        with up to 0.125% residual frequency: the             32 symbols, postamble phase checked against
        unique word to postamble phase difference             the track, slip flagged
        wraps and 15 to 40% of bursts slip a turn
DR-02   best sampling instant between two samples:  high      4-tap interpolator ahead of each derotator      ``timing``
        slicing the nearer one is up to T/4 off,              driven by the fractional timing estimate
        ISI alone caps MER at 7.5 dB
DR-03   two 16QAM bursts 6 dB apart: fixed slicer   medium    amplitude from the unique word scales the       ``modulation``
        thresholds mis-slice one of them                      slicer thresholds and ideal points
DR-04   first burst after power-up: records and     high      clear pass of 512 cycles after every ``clk``    ``reset_clk``, four-state
        plan hold power-up contents, X reaches                reset, run bit cleared by reset, valid bit in   simulation, gate-level
        ``bvalid`` in four-state simulation                   each plan word                                  starts from random states
DR-05   two engines reading one single-port ring    medium    fixed read order packer, MER unit, estimator,   ``workload``
        in one cycle, no order defined                        correlator; stalls counted in the budget
DR-06   plan write in flight when ``rst_n`` falls:  high      readies low while either domain is in reset,    ``reset_clk``,
        ``bvalid`` never comes, stale read answer             crossing state cleared by either reset, level   ``reset_axil``
        after ``axil_rst_n``                                  handshakes, SLVERR after a ``clk`` reset
DR-07   ``axil_rst_n`` during a plan write clears   high      every internal reset asserts and releases on    ``reset_axil``
        registers inside the SRAM's setup window              a clock edge through its synchronizer
DR-08   equal start times, a mid-frame ``clk``      medium    modular compare with a late window, late        ``limits_plan``, ``reset_clk``
        reset: an equality compare misses                     entries skipped and counted, run bit cleared
        entries, "at or before now" fills all                 by every reset
        contexts with stale ones
DR-09   1,616-symbol waveform overwrites the ring   medium    burst length limited and longer waveforms       ``limits_plan``
        before the MER unit reads the payload                 refused with SLVERR, overrun still flagged      ``limits_overrun``
DR-10   6.5 ns of logic between scan flip-flops     medium    5.5 ns of logic a stage, register to register   placement run, worst
        at the slow corner misses by 0.3 ns                   across bands and the spine                      paths by unit
DR-11   standard-cell area of 0.59 mm2 or less:     medium    ``u_plan`` turned 90 degrees at the east edge   floorplan run and the
        the north row of two rings and the plan               of the engine band                              floorplan check
        SRAM no longer fits the core
======  ==========================================  ========  ==============================================  ==========================

The findings of the second review are listed in the table below.

======  ==========================================  ========  ==============================================  ==========================
ID      Failing case                                Severity  Fix                                             Covered by
======  ==========================================  ========  ==============================================  ==========================
DR-12   a 16-bit start time field aliases every     high      plan words hold the gap to the previous         ``limits_plan``
        65,536 ticks, so a frame of 16 slots of               entry, start times accumulate in 32 bits,
        4,400 ticks runs wrongly from its second              frame start advances by ``FRAME_LENGTH``,
        frame                                                 filler entries for long gaps
DR-13   an empty slot is measured as a burst and    high      peak compared with a threshold scaled by the    ``missed+limits_signal``
        logged with the MER of noise                          window level; a missed burst is counted in
                                                              the record and reported with its flag
DR-14   four 900-symbol bursts closing together:    medium    longest burst 800 symbols, derived from the     ``limits_longest``
        the fourth is overwritten in its ring                 MER unit's cycle count, later cut to 640 by
        before the MER unit reads it                          R-1
DR-15   AXI write accepted on the ``axil_clk``      high      a ``clk`` reset first drops the readies and     ``reset_clk``
        edge after the ``clk`` logic entered                  resets the ``clk`` logic two ``axil_clk``
        reset, and a one-cycle ``clk`` reset not              periods later, for at least eight ``clk``
        seen by the register interface                        cycles
======  ==========================================  ========  ==============================================  ==========================

The findings of the third round, on the landed design, are listed in the table
below.

======  ==========================================  ========  ==============================================  ==========================
ID      Failing case                                Severity  Fix                                             Covered by
======  ==========================================  ========  ==============================================  ==========================
R-1     an 800-symbol burst arriving alone takes    medium    "without contention" defined in the             ``workload`` (ends with a
        about 605 cycles to its log write, over               specification, the longest waveform cut to      640-symbol burst alone),
        the 550-cycle limit, while the bench                  640 symbols from the latency bound, the bench   ``limits_longest``,
        reported only the least latency                       reports the worst latency without contention    ``shared``
R-2     no run makes two engines write port W1 in   medium    unit bench of the context file: W1 priority     ``make check-context``
        one cycle or reads an update on all four              and held requests, W0 and W1 in one cycle,
        ports in the next cycle                               every read port one cycle after a write
R-3     the sign-off comparison of the final        medium    see section 2                                   sign-off ``rtl`` check
        netlist with the RTL never finished
R-4     ``make signoff`` does not compare the       low       the pin-order, four-state and scan shift        ``make signoff``
        placed pins with the held pin-order file              checks run on the final database
R-5     this document said the plan was reviewed    low       the text says what was done                     this section
        by outside engineers who recomputed its
        budgets, which no record supports
R-6     ``constraints/*.sdc`` source a file of the  medium    hand-off SDC with resolved values, written by   ``make views``
        sign-off tool, so they do not stand alone             ``make views``
        at the chip
======  ==========================================  ========  ==============================================  ==========================

The findings of the review of release 1.0 are listed in the table below.
The run that covers each is the release run of 1.1 (r14).

======  ==========================================  ========  ==============================================  ==========================
ID      Failing case                                Severity  Fix                                             Covered by
======  ==========================================  ========  ==============================================  ==========================
R-7     the Liberty models read input setup slack   medium    setup and hold values found again from the      ``make views-check``,
        up to 0.233 ns and hold up to 0.323 ns                layout's paths with the SDC's derates, arcs     ``make views-selftest``
        better than the flat layout, and                      counted after the pins' driving cells, reset
        ``rst_n`` up to 8.4 ns in ``shift``,                  checks conditioned on ``test_mode``; the check
        since ``write_timing_model`` sets the                 fails a port more than 0.020 ns optimistic
        derates aside (r11)
R-8     the static IR drop is fed along the whole   low       feed points where an assumed TopMetal2 grid     sign-off ``ir`` with
        length of every TopMetal1 strap, while the            (10 um at 150 um per net) crosses the straps,   ``power.sources``
        chip feeds the block only where its                   written by ``scripts/power_sources.tcl``
        TopMetal2 straps cross them
R-9     ``scan_en`` settles 32.0 ns after the port  medium    the chain replaced by a five-level tree         ``make scan-enable`` on the
        at the slow corner through a chain of 75              (``flow/scan_enable.tcl``), the settle time     final database, with its
        buffers that the timing-driven placement              measured on the final database and held to      self-test
        strings across the die, so a tester                   the tester's 10 ns
        holding it for the documented 28.2 ns
        leaves 616 enable pins unsettled (r11)
R-10    the views' make rules follow file dates,    low       each view made again only when the content of   ``make views`` run twice,
        so a fresh clone writes every view again              the files it reads changes                      and after ``touch``
======  ==========================================  ========  ==============================================  ==========================

The findings of the review of run r13 are listed in the table below. The
run that covers each is the release run of 1.1 (r14).

======  ==========================================  ========  ==============================================  ==========================
ID      Failing case                                Severity  Fix                                             Covered by
======  ==========================================  ========  ==============================================  ==========================
R-11    a fresh clone of ``main`` holds no tags,    medium    each release named by its commit in the         README, section 2;
        so ``git checkout v1.0`` in the README                README and its release record, with the         ``runs/release_1.0.rst``,
        fails as a new user would try it                      command that rebuilds it from that commit;      ``runs/r14_release_1.1.rst``
                                                              tags set as well, but nothing relies on them
R-12    while a repair stage ran, ``make            medium    both targets check for the final database and   ``tests/measurement_``
        clock-latency`` and ``make scan-enable``              its parasitics and fail with a message naming   ``targets_selftest.sh`` in
        on the same build folder asked for the                them; they no longer depend on the stage rule   ``make ci``, seen failing
        final database and started a third                                                                    on the old rule
        repair stage (r13)
R-13    the trunk's estimate disagreed with its     medium    trunk routed at the layers' own width; every    ``*.clock.rpt`` of each
        extraction by 0.35 ns, and no record set              stage writes the register means of ``clk``      stage, table in
        the stages' estimates side by side                    and ``axil_clk`` (``flow_report_clock_means``)  ``runs/r14_release_1.1.rst``
======  ==========================================  ========  ==============================================  ==========================

The findings of the review of release 1.1 are listed in the table below.

======  ==========================================  ========  ==============================================  ==========================
ID      Failing case                                Severity  Fix                                             Covered by
======  ==========================================  ========  ==============================================  ==========================
R-14    release 1.1 was never built by one          high      the release run of 1.2 is one ``make signoff    r17 (commit 0a34c0c): base
        command at its own commit: two commits                SIGNOFF_FLAGS=--record`` at the release         equal to r14 byte for byte;
        came into the clone while it ran, the                 commit, from a fresh clone beside the lock      SIGNOFF PASS in both
        views were committed from another                     folder into an empty build folder. ``make       configurations, ``lock`` 3
        checkout, and ``lock`` read N/A since                 signoff`` builds the views that it compares,    of 3 and 2 of 2, ``rebuilt``
        the clone had no lock folder beside it                and the base stages must repeat r14's figures   6 of 6
R-15    a tree past its goals would pass: ``make    medium    ``make check-clocks`` runs the latency report   ``make check-clocks`` on
        clock-latency`` prints the ``clk`` mean               on a given database after its self-tests, and   r14 and e6, and in ``make
        and spread and the ``axil_clk`` offset                the report fails when the ``clk`` mean passes   signoff`` on both final
        but fails on no miss, while the repair's              2.4 ns, its spread 0.5 ns or the ``axil_clk``   databases; its self-test
        spread estimate of 0.392 ns came out at               offset 0.15 ns, or when a figure or bound       fails late clocks, a slow
        0.461 ns once routed (r14)                            cannot be read                                  leaf, a late ``axil_clk``
                                                                                                              and an unparsed bound
R-16    592 delay cells and 201 ``sg13g2_buf_1``    low       none needed, since every pin they drive is      ``make clock-cell-slew``
        drive the ``clk`` tree of r14, and no                 inside its limit (worst 0.168 ns at a           on r14, specification,
        figure showed the slew at their loads or              register clock pin against 0.17 ns) and they    section 5.4
        the derate that they take                             take the same 5% derate as every cell
======  ==========================================  ========  ==============================================  ==========================

The findings of the review of release 1.2 are listed in the table below.
The last column names the runs that cover each. r18 is the release run of
1.3 (``runs/r18_release_1.3.rst``), which passed on both configurations.

======  ==========================================  ========  ==============================================  ==========================
ID      Failing case                                Severity  Fix                                             Covered by
======  ==========================================  ========  ==============================================  ==========================
R-17    change 1's routing follows the length of    medium    the patch sweeps dead gates by net name. It     y1 (29 characters), r18
        the checkout's path: the patch stage of               sorted the nets' Tcl handles, which spell       (45) and y2 (63): equal
        x1 (10 characters) and x2 (32) wrote                  their addresses, and the order of the           final database and views;
        different databases from equal inputs,                deletions decides the table slots of the        before the fix 8 and 55
        so ``rebuilt`` passes only at r17's path              repairs' new cells                              characters wrote different
                                                                                                              edited databases
R-18    ``make views-check`` was not run on r17,    medium    ``make signoff`` runs the check and its         ``make views-check`` on
        so the Liberty models of release 1.2                  self-test on change 1's database and views      r17's database (at most
        were never timed against its layout                   in every mode, and fails past 0.020 ns          0.0021 ns); r18, at most
                                                                                                              0.0022 ns
R-19    a bit of ``entry_free`` dropped from the    medium    ``limits_alone`` reads ``STATUS`` with each     ``limits_alone``,
        OR for entries 1 to 14, or ``STATUS`` bit             of the 16 entries alone in flight, and          ``limits_edge`` and ``make
        2 delayed by a cycle or two, passes the               ``limits_edge`` writes in the last refused      check-eco1-status`` (20 of
        bench of change 1                                     and first accepted ``clk`` cycle around the     20 faults caught); mutant
                                                              edge where bit 2 falls (specification, 3.3)     draw 27 of 30 (ci21 and
                                                                                                              r18)
R-20    change 1's patch and repair scripts         low       the layout record, the locked legalization      y1 and y2, r18
        repeat each other's layout record,                    and the reroute with antenna repair and fill
        locked legalization and reroute                       are procedures of ``flow/eco1_lib.tcl``
======  ==========================================  ========  ==============================================  ==========================

The findings of the review of release 1.3 are listed in the table below.
r20 is the release run of 1.4 (``runs/r20_release_1.4.rst``).

======  ==========================================  ========  ==============================================  ==========================
ID      Failing case                                Severity  Fix                                             Covered by
======  ==========================================  ========  ==============================================  ==========================
R-21    a burst whose carrier stops delivering      high      change 2: a carrier whose counter does not      ``stopped_clear``,
        samples waits in ALLOCATED or WAIT_END                advance within 8,191 cycles is stopped, and     ``stopped_load`` and
        for ever: ``STATUS`` bit 2 stays 1, the               a burst that waits for its ring data is         ``stopped_resume``, which
        waveform table cannot be written, and 16              closed as missed (specification, sections       fail on change 1's RTL;
        such bursts refuse every later burst                  3.1 and 3.4). Changes 1 and 2 are laid out      r19 and r20
        of the other carriers                                 afresh, since the close needs new flip-flops
R-22    the size limit had been set to the          medium    none in the design: the limit is the            size check on both
        frozen netlist's count, so the size check             requirement's 31,000 cells again, and the       configurations (r20),
        passed while the block holds 2.4 times                miss stands in ``signoff/pending`` and the      ``signoff/pending``
        the requirement's cells                               README with its cause (specification, 1)
R-23    change 1's bounds on its patch were         medium    the bounds set before the trials are restored   ``signoff/pending``,
        raised after its trial to the measured                (400 cells added, 1,000 nets rerouted) and      specification, 6.2
        483 cells and 1,154 nets                              the misses are listed with r18's figures
R-24    the specification said that a write of 0    low       the walk stops two cycles after run falls,      none needed, documents
        to run stops the walk at once, gave the               and an entry compared in those cycles may       only
        Metal5 pitch as 50.4 um, and left ten                 still be allocated; the grid as built; ten
        timing and load rules open                            more rules given in cycles, edges or limits
======  ==========================================  ========  ==============================================  ==========================

2 Budgets rechecked
===================

The reading rounds recomputed these budgets of the plan by hand and found
them sound:
SRAM area of 0.98 mm2 in three rows, the SRAM read path with about 0.6 ns
left (1.0 ns with the early SRAM clock), SRAM input hold of up to 1.38 ns at
the slow corner and 0.64 ns at the fast corner, the port budgets, 124 south
and about 140 west pins, and the cycle counts of section 9 of the signal
processing specification.
