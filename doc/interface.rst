..
   ===========================================================================
   interface.rst : ports, registers and shared resources
   ===========================================================================

==========================================
Chevrotain-BML interface
==========================================

1 Ports
=======

Every port is listed below by interface, with the edge of the macro that
carries it, its clock domain and its direction. Port budgets and the pin
order are those of the specification and the pin-order file.

===========================  =====  =====  ============  =====  ================================================
Port                         Width  Dir    Clock         Edge   Meaning
===========================  =====  =====  ============  =====  ================================================
**Sample stream**
``s_axis_sample_tdata``      24     in     ``clk``       south  sample word, layout in the specification (3.1)
``s_axis_sample_tvalid``     1      in     ``clk``       south  a sample is offered
``s_axis_sample_tready``     1      out    ``clk``       south  high outside ``clk`` reset and pending reset
**Frame time**
``frame_time``               32     in     ``clk``       south  free-running count of ``clk`` cycles
**Report stream**
``m_axis_report_tdata``      64     out    ``clk``       south  report word, layout in the specification (3.5)
``m_axis_report_tvalid``     1      out    ``clk``       south  a report is offered
``m_axis_report_tready``     1      in     ``clk``       south  the report is taken
**Register interface**
``s_axil_awaddr``            14     in     ``axil_clk``  west   write byte address
``s_axil_awvalid``           1      in     ``axil_clk``  west
``s_axil_awready``           1      out    ``axil_clk``  west
``s_axil_wdata``             32     in     ``axil_clk``  west
``s_axil_wstrb``             4      in     ``axil_clk``  west   byte strobes
``s_axil_wvalid``            1      in     ``axil_clk``  west
``s_axil_wready``            1      out    ``axil_clk``  west
``s_axil_bresp``             2      out    ``axil_clk``  west   OKAY (00) or SLVERR (10)
``s_axil_bvalid``            1      out    ``axil_clk``  west
``s_axil_bready``            1      in     ``axil_clk``  west
``s_axil_araddr``            14     in     ``axil_clk``  west   read byte address
``s_axil_arvalid``           1      in     ``axil_clk``  west
``s_axil_arready``           1      out    ``axil_clk``  west
``s_axil_rdata``             32     out    ``axil_clk``  west   0 with SLVERR
``s_axil_rresp``             2      out    ``axil_clk``  west   OKAY (00) or SLVERR (10)
``s_axil_rvalid``            1      out    ``axil_clk``  west
``s_axil_rready``            1      in     ``axil_clk``  west
**Clocks and resets**
``clk``                      1      in                   west   core clock, 120 MHz
``rst_n``                    1      in     async         west   ``clk`` domain reset, active low
``axil_clk``                 1      in                   west   register interface clock, ``clk`` / 2
``axil_rst_n``               1      in     async         west   ``axil_clk`` domain reset, active low
**Scan**
``scan_en``                  1      in     both          west   shift enable, opens every clock gate
``test_mode``                1      in     both          west   routes the reset ports around their synchronizers
``scan_in``                  8      in     both          west   chain inputs, seven on ``clk`` and one on ``axil_clk``
``scan_out``                 8      out    both          west   chain outputs, 0 in the RTL until chains are stitched
===========================  =====  =====  ============  =====  ================================================

Every output is driven from a register, through at most one gate
(``s_axis_sample_tready`` is the inverse of ``clk_reset_pending``). The report
stream holds ``tdata`` from ``tvalid`` to ``tready``. Both AXI4-Lite answers
hold ``bresp``, ``rresp`` and ``rdata`` from ``valid`` to ``ready``.

2 Register interface
====================

The register interface is an AXI4-Lite slave on ``axil_clk`` with a 14-bit
byte address and 32-bit data. Every access is one aligned 32-bit word, and
address bits [1:0] are ignored. Write strobes apply to registers bytewise and
to plan words through the SRAM bit mask. An access to an address that is not
listed below, a write to a read-only address and a refused waveform write are
answered with SLVERR and change nothing.

2.1 Address map
---------------

The address map is given in the table below.

==================  ====================  ======  ================================================
Address             Name                  Access  Contents
==================  ====================  ======  ================================================
0x0000              ``ID``                RO      0x4342_4D4C
0x0004              ``CONTROL``           RW      [0] run
0x0008              ``STATUS``            RO      [0] run, [1] log clear pass busy
0x000C              ``FRAME_START``       RW      start time of the first frame, ticks
0x0010              ``FRAME_LENGTH``      RW      ticks added to the frame start at each wrap
0x0014              ``LATE_WINDOW``       RW      [15:0] ticks a due entry may be late
0x0018              ``DETECT``            RW      [7:0] unique-word detection threshold
0x0020              ``BURSTS_DONE``       RO      [15:0] results passed to the log writer
0x0024              ``LATE_SKIPPED``      RO      [15:0] burst entries skipped as late
0x0028              ``CONTEXT_FULL``      RO      [15:0] due bursts not allocated
0x002C              ``REPORTS_DROPPED``   RO      [15:0] reports lost to a full queue
0x0030              ``BURSTS_MISSED``     RO      [15:0] bursts whose unique word was not found
0x0034              ``BURSTS_FLAGGED``    RO      [15:0] bursts with an overrun or a slip
0x0040 to 0x005C    ``WAVEFORM[0..7]``    RW      [9:0] length, [13:12] modulation
0x0800 to 0x0FFC    ``PLAN[0..511]``      RW      plan word of entry (address - 0x0800) / 4
0x2000 to 0x3FFC    ``LOG[0..511]``       RO      record r, word w at 0x2000 + 16 r + 4 w
==================  ====================  ======  ================================================

Counters wrap and are cleared by a ``clk`` reset. The registers are cleared
to 0 by a ``clk`` reset, except ``LATE_WINDOW`` (reset value 0x0100) and
``DETECT`` (reset value 0x70, given in the signal processing specification).
Bits outside the fields read as 0 and are ignored when written. Word w of a
log record holds record bits [32 w + 31 : 32 w].

A read of word 0 of a log record takes a snapshot of the whole 128-bit record.
A read of words 1 to 3 returns the snapshot when it is of the same record, and
otherwise takes a new snapshot first. A record is therefore read consistently
by reading words 0 to 3 in order. A ``clk`` or ``axil_clk`` reset drops the
snapshot.

2.2 Register behaviour
----------------------

The register behaviour that software and verification rely on is listed
below.

========================  ======================================================================
Register                  Behaviour
========================  ======================================================================
``CONTROL``               A write of 1 while run is 0 starts the plan walk at entry 0 with the
                          frame start ``FRAME_START``. After a write of 0 the walk stops two
                          cycles after run falls, and an entry compared in those two cycles
                          may still be allocated. Bursts in flight finish. A write of 1 while
                          run is 1 changes nothing.
``STATUS``                run follows ``CONTROL``. Bit 1 is high for the 512 cycles of the
                          log clear pass after every ``clk`` reset.
``FRAME_START``           read when the run bit is set
``FRAME_LENGTH``          a write that executes in cycle E is used by a frame wrap from cycle
                          E + 2 on
``LATE_WINDOW``           a write that executes in cycle E is used by the compares from cycle
                          E + 3 on
``DETECT``                passed to the estimator
``WAVEFORM[n]``           A write whose resulting length is odd, below 80 or above 640, or
                          whose modulation is 3, is refused with SLVERR and leaves the entry
                          as it was. With partial strobes the check applies to the merged word.
                          The table is read by the scheduler and the engines while bursts run.
``PLAN[n]``               written into the plan SRAM before the answer. A word that the walk
                          has read already is used at the next pass of the pointer.
``LOG[r]``                read-only, see the snapshot rule above
Counters                  16 bits, each counts one event of its unit
========================  ======================================================================

A register write takes effect in ``clk`` before its answer is given, so a read
that follows the answer returns the new value. The slave holds one write and
one read. A request crosses to ``clk`` as a level and is answered by a level
(specification section 4.2). ``bvalid`` or ``rvalid`` is first high in the
``axil_clk`` cycle that begins at the third ``axil_clk`` edge after the edge
that takes the address (for a write, the later of its address and data), or at
the fifth for a plan access, when nothing is in the way.

3 Streams
=========

``s_axis_sample_tready`` is high in every cycle outside a ``clk`` reset and
pending reset, so every sample offered then is taken. The sample and
``frame_time`` of one cycle travel together, and the nominal start of a burst
counts the carrier's symbols whose phase-1 sample was at the port before the
cycle in which ``frame_time`` equals its start time (signal processing
section 3.1, specification section 3.2).

Each burst, missed or not, gives one report word in the cycle its record is
written. The report queue holds four words. ``m_axis_report_tdata`` is the
oldest word and ``m_axis_report_tvalid`` is high while the queue holds one.

4 Shared resources
==================

Requests can meet on one address or resource in the places listed below.
Each row gives the outcome, or states that the order is free.

==============================  =================================================  ====================================================
Resource                        Requests                                           Outcome
==============================  =================================================  ====================================================
Ring SRAM                       packer write, reads of the MER unit, estimator     fixed order packer, MER unit, estimator,
                                and correlator in one cycle                        correlator. The packer never waits, and a read
                                                                                   that loses is repeated in the next cycle.
Ring contents                   packer overwriting a burst still in flight         with bursts of one carrier at least 4,400 ticks
                                                                                   apart (specification section 3.5), the burst
                                                                                   finishes with the overrun flag (signal processing
                                                                                   section 6.7) and is logged and reported
Context file                    17th burst in flight                               not allocated, counted in ``CONTEXT_FULL``, the
                                                                                   walk goes on
Context file, W0 and W1         scheduler and an engine writing one entry          cannot happen: each entry is owned by one unit, as
                                                                                   its state says. An assertion in the RTL checks it.
Context file, W1                two or three engines writing in one cycle          fixed order MER unit, estimator, correlator; the
                                                                                   others wait for their grant
Context file, W0                allocation and a job dispatch in one cycle         allocation first, the job is offered one cycle later
Plan SRAM                       AXI write and scheduler read in one cycle          scheduler first, the AXI write waits one cycle
Plan SRAM                       AXI read and scheduler read in one cycle           scheduler first, the AXI read waits one cycle
Plan entry                      start time already past the late window            a burst is skipped and counted in ``LATE_SKIPPED``,
                                                                                   a filler is passed
Plan entry                      two bursts with equal start times on different     both allocated, five cycles apart in plan order,
                                carriers                                           each with its exact nominal start. Their jobs are
                                                                                   dispatched in the order of the scheduler's sweep.
Plan entry                      AXI write to an entry that the walk has read       the walk keeps the word it read; the new word is
                                                                                   used at the next pass of the pointer
Log SRAMs                       AXI read and log writer update of one record       whole record read as one snapshot, before or after
                                                                                   the update, never half of it
Log SRAMs                       AXI read during the clear pass                     the read waits until the pass ends, up to 512
                                                                                   ``clk`` cycles
Log SRAMs                       two results for one record in a row                updated one after the other, no update is lost
Register interface              request accepted before a ``clk`` reset            answered with SLVERR after the release; a plan
                                                                                   write may have taken effect
Register interface              AXI read and write both waiting                    the write is done first, then the read
Register interface              write to ``CONTROL`` run while frames run          see section 2.2: after 0 the walk stops two
                                                                                   cycles after run falls, and an entry compared in
                                                                                   those two cycles may still be allocated. 1
                                                                                   changes nothing while run is 1.
Waveform table                  write with a length over 640, below 80 or odd,     refused with SLVERR, entry unchanged
                                or modulation 3
Waveform table                  write while a burst of that entry is in flight     the burst uses the new length and modulation
                                                                                   from then on; software writes the table while run
                                                                                   is 0
Report queue                    full queue                                         report dropped and counted in ``REPORTS_DROPPED``,
                                                                                   record still written, ``sequence`` still advances
Report queue                    report written while a word leaves                 the word leaves; the report is dropped if the queue
                                                                                   held four words at the start of the cycle
``clk`` domain                  ``rst_n`` alone                                    specification section 2.2: the ``clk`` logic is
                                                                                   cleared, a log clear pass follows, plan and log
                                                                                   SRAMs keep their contents, accepted requests get
                                                                                   SLVERR, the register interface keeps its state
``axil_clk`` domain             ``axil_rst_n`` alone                               specification section 2.2: the slave and the
                                                                                   crossing are cleared, an access in progress in
                                                                                   ``clk`` completes with its answer discarded, and no
                                                                                   answer is given without a new request
==============================  =================================================  ====================================================
