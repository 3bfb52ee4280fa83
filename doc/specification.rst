..
   ===========================================================================
   specification.rst : Chevrotain-BML block specification
   ===========================================================================

==========================================
Chevrotain-BML burst MER logger
==========================================

1 Design
========

Chevrotain-BML measures every burst of four MF-TDMA return carriers of a
DVB-RCS2 hub receiver. Matched-filtered samples at two samples per symbol are
written into one ring memory per carrier. Each burst named in the burst time
plan is searched for its unique word, estimated, sliced and measured, and the
result updates the terminal's log record and is sent as one report word.

The block is one flat hard macro, ``chevrotain``, in IHP SG13G2. Its core clock
runs at 120 MHz, which is eight cycles per symbol at 15 Msym/s. It holds
seven single-port SRAM macros and, with ``LANES`` = 4, 74,487 logic cells
after synthesis as sign-off counts them (buffers and ties aside), which place
as about 91,000 instances with the clock trees and repair buffers. The
requirement asks for about 31,000 placed cells, and sign-off allows 46,500
synthesized cells, so the size is missed. The figure of 31,000 is the plan's
estimate from before the RTL. At the lowest lane count that the requirement
accepts, the RTL holds 9,684 flip-flops, since every engine is pipelined for
120 MHz and the context file keeps its 1,024 bits in flip-flops with four
read ports.

The signal processing (unique word, correlator, estimator, MER unit and
their number formats) is specified in :doc:`signal_processing`. The ports,
registers and the outcome wherever requests meet are given in
:doc:`interface`.

2 Clocks, resets and modes
==========================

2.1 Clocks
----------

Both clocks come from one source on the chip. Their rising edges are aligned
at the block pins, and they are timed together as related clocks.

The clocks are listed in the table below.

=============  ===========  ==================  ===========================================
Clock          Function     Shift and capture   Registers
=============  ===========  ==================  ===========================================
``clk``        8.333 ns     40 ns               everything but the register interface
``axil_clk``   16.666 ns    40 ns               AXI4-Lite slave, request and response state
=============  ===========  ==================  ===========================================

``axil_clk`` is exactly half the rate of ``clk``. Signals that pass between
the domains are registered on the sending side and captured by a register of
the receiving side, and are timed as ordinary synchronous paths. No
synchronizer is used between the two clocks.

2.2 Resets
----------

Each domain has an active-low reset port (``rst_n`` for ``clk``,
``axil_rst_n`` for ``axil_clk``). The port is asynchronous. In ``func`` it is
data to a two-stage synchronizer of its own domain, so every internal reset
asserts and releases on a clock edge, and both clocks must run during reset.
In ``shift`` and ``capture`` (``test_mode`` = 1) each internal reset follows
its port directly.

The ``clk`` reset is sequenced so that the register interface never accepts a
transfer while the logic behind it is in reset, and never misses a short
reset:

1. The synchronized ``rst_n`` assertion sets ``clk_reset_pending``. The
   register interface sees it at its next ``axil_clk`` edge and drops every
   ready from then on.
2. Four ``clk`` cycles (two ``axil_clk`` periods) later the ``clk`` logic
   enters reset.
3. The ``clk`` logic stays in reset for at least eight ``clk`` cycles, and
   until the synchronized ``rst_n`` is released.
4. ``clk_reset_pending`` clears with the release. The readies return once
   both domains are out of reset and the crossing is idle.

Edges are counted from the first edge that samples the port at its new level,
which is edge 1. A pulse that no edge samples is missed. The steps fall on
the edges given in the table below.

=====================================================  ==============================================
Step                                                   Edge
=====================================================  ==============================================
``clk_reset_pending`` set                              ``clk`` edge 3 after ``rst_n`` falls
``clk`` logic in reset, ``m_axis_report_tvalid`` low   ``clk`` edge 7 after ``rst_n`` falls
``clk`` logic released, ``clk_reset_pending`` cleared  ``clk`` edge 15 after ``rst_n`` falls or edge 3
                                                       after it rises, whichever is later
``axil_clk`` logic in reset, readies and answers low   ``axil_clk`` edge 2 after ``axil_rst_n`` falls
``axil_clk`` logic released                            ``axil_clk`` edge 2 after ``axil_rst_n`` rises
readies high again after an ``axil_clk`` reset         ``axil_clk`` edge 4 after ``axil_rst_n`` rises,
                                                       or later while ``clk`` still completes an access
=====================================================  ==============================================

Edges count from the first fall of a sequence. A further pulse before the
release only moves the release to edge 3 after its own rise.

``s_axis_sample_tready`` is low exactly while ``clk_reset_pending`` is set.
The sequence registers have no reset of their own and fill from the
synchronized ``rst_n``. At power-up both clocks must run and ``rst_n`` must
be low for at least 16 ``clk`` cycles, and ``axil_rst_n`` for at least 2
``axil_clk`` cycles.

A reset of one domain alone has these effects:

==============================  =================================================  ==============================================
Reset                           Cleared                                            Kept
==============================  =================================================  ==============================================
``clk`` (``rst_n``)             scheduler (run bit cleared), context file,         SRAM contents (a log clear pass starts
                                engines, packer pointers, report queue,            at the release), register interface state
                                counters, waveform table, frame registers,
                                crossing state on the ``clk`` side
``axil_clk`` (``axil_rst_n``)   AXI4-Lite slave, response state, crossing state    everything in ``clk``; a plan write or log
                                on both sides                                      read in progress in ``clk`` completes
                                                                                   and its answer is discarded
==============================  =================================================  ==============================================

A request that was accepted before a ``clk`` reset is answered with SLVERR
once both domains are out of reset. Such a request may have taken effect
before the reset, which matters only for a plan write, because the registers
are cleared. ``s_axis_sample_tready`` is low while the ``clk`` logic is in
reset or pending reset, and samples offered then are lost.
``m_axis_report_tvalid`` is low in reset.

2.3 Modes
---------

The modes are listed in the table below.

========  ===========  =============  ================================================
Mode      ``scan_en``  ``test_mode``  Clocks
========  ===========  =============  ================================================
func      0            0              ``clk`` 120 MHz, ``axil_clk`` 60 MHz
shift     1            1              both clock ports at 25 MHz from the tester
capture   0            1              one edge on both clock ports, 40 ns after the
                                      last shift edge
========  ===========  =============  ================================================

In ``shift`` every clock gate is held open by ``scan_en``. All registers are
scan flip-flops on eight chains, seven on ``clk`` and one on ``axil_clk``.
The SRAM BIST ports are tied inactive in every mode, and the SRAMs are on no
chain.

In ``capture`` the chains hold a loaded pattern, and the tester gives one
rising edge on ``clk`` and ``axil_clk`` together, one 40 ns period after the
last shift edge. With ``scan_en`` at 0 every scan flip-flop takes its
functional input and every clock gate follows its functional enable, so a
gate is open at the capture edge when the enable that the loaded registers
give is 1, as it would be in ``func``. ``test_mode`` stays at 1, so both
resets go around their synchronizers as in ``shift``. The tester holds
``rst_n`` and ``axil_rst_n`` high through shift and capture, so that no
register is cleared. The SRAMs take the capture edge on their clock pins
with the enables, address and data that the loaded registers give. Their
read data at that edge are not set by the pattern, so the registers that
capture them hold values that the tester must not compare.

The tester holds ``scan_en`` at 0 for at least 10 ns before the capture edge
and for 10 ns after it, before it raises ``scan_en`` for the first shift
edge. Every mode holds ``scan_en`` by case analysis, so its switching is not
timed, and ``make scan-enable`` holds its settle time at every scan
flip-flop and clock gate to these 10 ns instead.

The port delays of both scan modes follow from the tester's timing, which
is taken as windows of 10 ns at the block's ports, counted from the clock
edge at the block's registers (their mean arrival) and including the chip's
delay between its pins and the block. In each 40 ns period the tester
changes an input only within the first 10 ns after a clock edge and holds
it until the next edge, and it strobes every output within the last 10 ns
before the next edge. The clocks, ``scan_en``, ``test_mode`` and the resets
are excepted. The delays are therefore as listed below.

==================  ==========  ==========  ==============================================
Ports               Min (ns)    Max (ns)    Reason
==================  ==========  ==========  ==============================================
inputs              0           10          applied within 10 ns of an edge, held until
                                            the next one
outputs             0           10          strobed 10 ns before the next edge, changed
                                            only after the block's own edge
reset ports         0           0           held high by the tester, and the wire from the
                                            pin to the clear pins bounded to 20 ns, half
                                            a period
==================  ==========  ==========  ==============================================

An input path then has 40 - 10 - 0.25 = 29.75 ns to reach its register,
less the register's setup time, and an output path has the same 29.75 ns
from its register's clock edge to the port, where 0.25 ns is the setup
uncertainty. In ``capture`` the pattern's inputs are
applied in the window after the last shift edge and the outputs are strobed
in the window before the capture edge, so the outputs show the loaded state
and the capture edge takes the pattern's inputs.

3 Data path
===========

3.1 Sample stream and ring memories
-----------------------------------

A sample is one beat of ``s_axis_sample``. The data mover cannot be stalled,
so ``s_axis_sample_tready`` is high in every cycle outside reset.

The sample word is laid out as follows.

========  ===========================================================
Bits      Field
========  ===========================================================
[7:0]     I, two's complement
[15:8]    Q, two's complement
[17:16]   carrier
[18]      sample phase (0 on the symbol, 1 half a symbol later)
[23:19]   unused, ignored
========  ===========================================================

The sample stream and ``frame_time`` are registered at the south pins and
travel up the spine through the same number of pipeline registers, so that
they stay aligned. A port register and two spine registers put both three
cycles behind the port at the packer. The ingress packer holds each carrier's
phase-0 sample. When the carrier's phase-1 sample arrives, it writes the symbol (both samples)
into the carrier's ring at the carrier's symbol counter and advances the
counter. A phase-1 sample without a phase-0 sample since the last write uses
the held value. Each ring holds 1,024 symbols, two to a 64-bit word, and the
half of the word is selected by the SRAM bit mask.

Ring word layout (symbol counter ``n``, word ``n[9:1]``):

==========  ============================  ==============================
Bits        Symbol ``n[0]`` = 0            Symbol ``n[0]`` = 1
==========  ============================  ==============================
[31:0]      this symbol
[63:32]                                   this symbol
==========  ============================  ==============================

A 32-bit symbol holds I0 in [7:0], Q0 in [15:8], I1 in [23:16] and Q1 in
[31:24], where sample 0 is on the symbol and sample 1 half a symbol later.
Each carrier's symbol counter is 12 bits wide and wraps. Positions of a burst
in the ring are given as such counter values (modulo 4,096), and the ring
address is the low ten bits.

The counter advances at the clock edge that registers the packer's write,
and the ring takes the write at the next edge. An engine read in that cycle
loses to the packer, so a symbol that the counter shows is in the ring for
every read that is granted.

Ring reads are arbitrated in the fixed order packer write, MER unit,
estimator, correlator. The packer never waits. An engine whose request is not
granted repeats it in the next cycle. The read data of a granted request
reach the engine exactly three cycles later: one cycle in the macro, one in
the register at the macro, and one in the register stage that crosses the
engine band.

3.2 Burst time plan
-------------------

The plan SRAM holds up to 512 plan words. Plan words hold the gap to the
previous entry, so start times are accumulated in 32 bits and never alias.

Plan word layout:

========  ===========  =========================================================
Bits      Field        Meaning
========  ===========  =========================================================
[31]      valid        0 ends the frame: the pointer returns to entry 0
[30]      burst        1 a burst, 0 a filler entry that only advances the time
[29:28]   carrier      ring and carrier of the burst
[27:25]   waveform     entry of the waveform table
[24:16]   record       terminal record, 0 to 511
[15:0]    gap          ticks from the previous entry's start time
========  ===========  =========================================================

``frame_time`` is a free-running 32-bit count of ``clk`` cycles (ticks),
supplied by the chip's frame timer. When software sets the run bit, the
scheduler sets the frame start to ``FRAME_START`` and reads entry 0. The start
time of an entry is the previous start time (the frame start for entry 0)
plus its gap, in 32 bits. When an invalid word is read, or after entry 511,
the frame start advances by ``FRAME_LENGTH`` and the pointer returns to entry
0. A gap longer than 65,535 ticks is made of filler entries.

With ``d = (frame_time - start) mod 2**32``, an entry is

* waiting while ``d >= 2**31``,
* due while ``d < LATE_WINDOW``, and then allocated (a burst) or passed
  (a filler),
* late when ``LATE_WINDOW <= d < 2**31``, and then skipped and counted in
  ``LATE_SKIPPED`` (a burst) or passed (a filler).

The scheduler reads each plan word once, and holds the next one while it
waits. A due burst takes a free context entry. With none free it is not
allocated and is counted in ``CONTEXT_FULL``. An entry freed at a ``clk`` edge
(the edge that ends the MER unit's W1 write) can be taken by a compare in the
cycle that begins at the next edge.

The walk reads, decodes and compares one entry at a time. The held entry is
compared in every cycle, against ``frame_time`` as it was at the port five
cycles earlier, together with the symbol counters of that port cycle. The
first entry is first compared in cycle E + 7, where E is the cycle in which
the write of the run bit executes (interface section 2.2), against
``frame_time`` at the port in cycle E + 2. Every later entry is first compared
in the fifth cycle after the entry before it was allocated, passed or skipped,
or the eighth when an invalid word lies between them.

An entry is compared in time when its first compare finds it waiting or
``d = 0``. A due burst compared in time is allocated in the compare with
``d = 0``, so its nominal start is exactly the counter of signal processing
section 3.1. The four counters of that compare are kept, and every entry of an
unbroken run of gap-0 entries behind an entry compared in time takes them as
well, so bursts with one start time on different carriers all get their exact
nominal start. A due burst whose first compare finds ``d > 0`` is allocated in
that compare, and its nominal start is the counter for the frame time compared
then, ``d`` ticks after its start time.

A plan is compared in time throughout when its first start time is not
earlier than ``frame_time`` when the write of the run bit is answered, and
every entry with a gap other than 0 starts at least 5 ticks per entry after
the last such entry before it, counting that entry and those between them
(3 more across an invalid word). Entries that share a start time are
compared 5 ticks apart, so the late window must exceed 5 ticks for each of
them after the first.

A write of 1 to the run bit while it is 0 restarts the walk at entry 0 with
the frame start ``FRAME_START``. After a write of 0 the walk stops two cycles
after run falls, and an entry compared in those two cycles may still be
allocated. The held entry is then dropped and nothing more is allocated, while
the bursts in flight run on to their log update. ``FRAME_START`` is read only
when the run bit is set. A ``LATE_WINDOW`` write that executes in cycle E is
used by the compares from cycle E + 3 on, and a ``FRAME_LENGTH`` write by a
frame wrap from cycle E + 2 on. A plan word written after the walk has read it
is used at the next pass of the pointer.

3.3 Waveform table
------------------

The waveform table has eight entries, written over AXI4-Lite:

========  ============  ===================================================
Bits      Field         Meaning
========  ============  ===================================================
[9:0]     length        burst length in symbols, even, 80 to 640
[13:12]   modulation    0 QPSK, 1 8PSK, 2 16QAM, 3 refused
========  ============  ===================================================

Every burst is a 32-symbol unique word, a payload of ``length - 48`` symbols
and a 16-symbol postamble. A write with an odd length, a length out of range
or modulation 3 is refused with SLVERR and leaves the entry as it was. The
640-symbol limit follows from the log latency and the ring depth, as derived
in :doc:`signal_processing`, section 9.

A plan names only waveform entries written since the last ``clk`` reset. A
burst of an entry at its reset value is still reported and frees its entry,
but its report fields are not defined.

3.4 Burst states and context entries
------------------------------------

Bursts in flight keep their state in the context register file, 16 entries of
64 bits in flip-flops with four read ports and two write ports. A read port
returns the entry that its index names in the same cycle. An update written on
either write port is returned by every read port in the next cycle. Port W0 is
the scheduler's. Port W1 serves the MER unit, the estimator and the correlator
in that fixed order of priority. Each entry is owned by one unit at a time, as
its state says, so two writes never meet on one entry. Writes are masked, so
a unit replaces only its own fields.

The common fields of an entry are listed below. The engine fields in [31:0]
are replaced as the burst advances, and are listed in
:doc:`signal_processing`.

========  ===========  ==================================================
Bits      Field        Meaning
========  ===========  ==================================================
[63:60]   state        see the next table
[59:58]   carrier
[57:55]   waveform
[54:46]   record
[45:34]   start        ring position of the burst's first symbol
[33]      overrun      set by the MER unit
[32]      missed       set by the estimator
[31:0]    engine       fields of the current stage
========  ===========  ==================================================

The states and who moves an entry out of each are given below.

======  ============  =======================================  ==============
Code    State         Waiting for                              Left by
======  ============  =======================================  ==============
0       FREE          allocation                               scheduler
1       ALLOCATED     search window in the ring                scheduler
2       SEARCH        correlator                               correlator
3       FOUND         estimator                                scheduler
4       PREAMBLE      estimator (preamble job)                 estimator
5       WAIT_END      last postamble symbol in the ring        scheduler
6       POSTAMBLE     estimator (postamble job)                estimator
7       READY         MER unit                                 scheduler
8       MEASURE       MER unit                                 MER unit
======  ============  =======================================  ==============

The scheduler reads one entry a cycle on R3 in turn, and dispatches a job
when its data are in the ring and the engine is idle. The MER unit frees the
entry when its result has been taken by the log writer. A missed burst goes
from PREAMBLE straight to READY, and the MER unit passes it to the log writer
without measuring it.

The lead conditions of signal processing section 3.3 are checked with
``SEARCH_LEAD_SYMBOLS`` and ``POSTAMBLE_LEAD_SYMBOLS`` of the package, the
difference for the postamble being taken as a signed 12-bit value. The
scheduler checks an entry two cycles after it reads it, with counters that
are at most four cycles old, and offers one job at a time, only to an engine
that was idle at the check. The offer is taken when ``job_ready`` is high. It
waits one cycle when the held burst may need W0 for its allocation, which
comes first. An entry that becomes ready for its next job is therefore
dispatched within 19 cycles when its engine is idle and no other job is on
offer.

3.5 Log records and reports
---------------------------

Each terminal has one 128-bit log record. Bits [63:0] are in ``u_log_low`` and
bits [127:64] in ``u_log_high`` at the record's address. SRAM contents are
undefined at power-up, so after every ``clk`` reset the log writer clears all
512 records, both SRAMs in parallel, in 512 cycles. Log reads wait until the
pass has ended.

Log record layout:

==========  =============  ======================================================
Bits        Field          Update per burst
==========  =============  ======================================================
[15:0]      measured       +1 for a burst that is neither missed nor flagged
[23:16]     missed         +1 for a missed burst, saturating at 255
[31:24]     flagged        +1 for an overrun or slipped burst, saturating at 255
[55:32]     mer_sum        + MER of a measured burst, in quarter dB
[63:56]     mer_last       MER of the last measured or flagged burst
[71:64]     mer_min        least MER of measured bursts
[79:72]     mer_max        greatest MER of measured bursts
[91:80]     freq_last      frequency offset of the last burst that was found
[99:92]     timing_last    timing offset of the last burst that was found
[107:100]   amp_last       amplitude of the last burst that was found
[110:108]   flags_last     flags of the last burst (missed, overrun, slip)
[127:111]   reserved       0
==========  =============  ======================================================

``measured`` wraps. ``mer_sum`` saturates at all ones. ``mer_min`` and
``mer_max`` take the first measured burst's MER when ``measured`` is 0.
``flags_last`` holds missed in bit 110, overrun in bit 109 and slip in bit
108. A missed burst counts its MER as 0, also in ``mer_last`` when it is
flagged too.

The log writer reads the record in the cycle after it takes a result from
the MER unit, and writes it back three cycles later. A record read from the
register interface waits for the current update, goes ahead of the next
result, and reads both halves of the record in one cycle.

Each burst, missed or not, gives one report word on ``m_axis_report``:

========  =============  ==================================================
Bits      Field          Meaning
========  =============  ==================================================
[63:55]   record
[54:53]   carrier
[52:50]   waveform
[49]      missed
[48]      overrun
[47]      slip
[46:39]   mer            quarter dB, 0 when missed
[38:27]   freq           as in :doc:`signal_processing`, 0 when missed
[26:19]   timing         as in :doc:`signal_processing`, 0 when missed
[18:11]   amplitude      as in :doc:`signal_processing`, 0 when missed
[10:0]    sequence       count of bursts completed since the ``clk`` reset
========  =============  ==================================================

A report enters the queue in the cycle its record is written. The first
report after a ``clk`` reset carries sequence 0.

The record of a burst that meets no contention is written within 550 cycles of
its last postamble sample at ``s_axis_sample``. When the two symbols of the
postamble lead (signal processing section 3.3) take longer than 16 cycles to
arrive, the excess is added. A burst meets no contention when no other burst
is in the block between its own last postamble sample and its record write,
that is, when no other burst has arrived at the port and not yet had its
record written in that time. A burst that meets contention waits for the jobs
ahead of it, and four bursts closing in one slot clear within the shortest
slot of 4,400 cycles. For a burst that the correlator places later than it
lies, the 550 cycles count from the last postamble sample at its found
position (start field plus length).

Bursts of one carrier start at least 4,400 ticks apart, the shortest slot.
With a denser plan, the report of a burst whose search window is overwritten
before its search is not defined.

The report queue holds four words. When it is full, the report is dropped and
counted in ``REPORTS_DROPPED``, and the record is still written, so a gap in
``sequence`` shows the drop. The queue is full when it holds four words at
the start of the cycle, even if one leaves in that cycle.

4 Units
=======

The units and their instances are listed below.

==================  ============================  ==================================================
Instance            Module                        Job
==================  ============================  ==================================================
``u_packer``        ``chevrotain_packer``         de-interleaves samples, writes symbols
``u_ring0..3``      ``chevrotain_ring_port``      ring SRAM, read arbitration, read registers
``u_scheduler``     ``chevrotain_scheduler``      plan walk, allocation, job dispatch
``u_correlator``    ``chevrotain_correlator``     unique-word search, ``LANES`` lanes
``u_estimator``     ``chevrotain_estimator``      phase, frequency, timing, amplitude
``u_mer``           ``chevrotain_mer``            interpolation, derotation, slicing, MER
``u_context``       ``chevrotain_context``        16 x 64 context register file
``u_log_writer``    ``chevrotain_log_writer``     record update, clear pass, report queue
``u_axil``          ``chevrotain_axil``           AXI4-Lite slave, registers, plan and log access
``u_plan``          ``chevrotain_sram_512x32``    burst time plan
``u_log_low/high``  ``chevrotain_sram_512x64``    log records
``u_reset``         ``chevrotain_reset_control``  reset synchronizers and ``clk`` reset sequence
``u_spine``         ``chevrotain_spine``          port and spine registers of samples and frame time
``u_ring_switch``   ``chevrotain_ring_switch``    engine requests to rings, read data to engines
==================  ============================  ==================================================

The SRAMs, clock gates and reset synchronizers are behind wrappers
(``chevrotain_sram_512x64``, ``chevrotain_sram_512x32``,
``chevrotain_clock_gate``, ``chevrotain_reset_sync``). Each SRAM wrapper names
its macro ``u_macro``, and each ring port names its wrapper ``u_sram``, so the
seven macros are ``u_ring0.u_sram.u_macro`` to ``u_ring3.u_sram.u_macro``,
``u_plan.u_macro``, ``u_log_low.u_macro`` and ``u_log_high.u_macro``.

4.1 Engine interfaces
---------------------

The correlator, estimator and MER unit share one set of interfaces to the
scheduler, the context file and the rings. Every internal register uses the
active-low reset of its domain, asserted and released on a clock edge by the
reset synchronizer.

The engine ports are listed below. Directions are seen from the engine.

=====================  =====  ===========  =====================================================
Port                   Dir    Width        Meaning
=====================  =====  ===========  =====================================================
``clk``, ``rst_n``     in     1            core clock and its synchronized reset
``scan_en``            in     1            test enable of the clock gate wrappers
``job_valid``          in     1            scheduler offers a job
``job_index``          in     4            context entry of the job
``job_postamble``      in     1            estimator only: 1 postamble job, 0 preamble job
``job_ready``          out    1            engine idle; a job is taken when both are high
``ctx_rd_index``       out    4            index on the engine's own read port
``ctx_rd_data``        in     64           entry, same cycle
``ctx_wr_req``         out    1            write request on W1
``ctx_wr_index``       out    4
``ctx_wr_data``        out    64
``ctx_wr_mask``        out    64           1 for each bit written
``ctx_wr_gnt``         in     1            the write is done at this clock edge
``ring_rd_req``        out    1            ring read request
``ring_rd_carrier``    out    2            ring to read
``ring_rd_addr``       out    9            word address
``ring_rd_gnt``        in     1            request taken at this clock edge
``ring_rd_valid``      in     1            read data of the request granted three cycles ago
``ring_rd_data``       in     64
``symbol_count``       in     4 x 12       each carrier's symbol counter
``waveform_table``     in     8 x 12       length [9:0] and modulation [11:10] of each entry
=====================  =====  ===========  =====================================================

When it takes a job, the scheduler writes the new state (SEARCH, PREAMBLE,
POSTAMBLE or MEASURE) on W0 in the same cycle. The engine writes its results
and the next state on W1 when it finishes, and raises ``job_ready`` again in
the cycle after its write is granted.

The estimator also has ``detect_threshold`` (8 bits). The MER unit hands each
result to the log writer on a valid-ready interface with the fields record,
carrier, waveform, missed, overrun, slip, mer (8), freq (12), timing (8) and
amplitude (8), and frees the context entry with a W1 write in the cycle after
the transfer.

The result ports of the MER unit are listed below. A result is taken when
``result_valid`` and ``result_ready`` are both high, and the fields hold from
``result_valid`` to the transfer.

=====================  =====  ===========  =====================================================
Port                   Dir    Width        Meaning
=====================  =====  ===========  =====================================================
``result_valid``       out    1            a result is offered
``result_ready``       in     1            log writer idle
``result_record``      out    9            terminal record
``result_carrier``     out    2
``result_waveform``    out    3
``result_missed``      out    1            unique word not found
``result_overrun``     out    1
``result_slip``        out    1
``result_mer``         out    8            report field, section 3.5
``result_freq``        out    12
``result_timing``      out    8
``result_amplitude``   out    8
=====================  =====  ===========  =====================================================

On the ring ports and the switch the engines are numbered in their order of
priority: 0 the MER unit, 1 the estimator, 2 the correlator.

4.2 Register interface crossing
-------------------------------

The slave in ``axil_clk`` holds at most one write (address and data, in
either order) and one read. It passes one request at a time to its ``clk``
side as a level with its payload, and the ``clk`` side answers with a level
and the response. Each side drops its level after it has seen the other's,
so a request crosses four times in all. The ``clk`` side copies a plan access
into registers beside the plan SRAM, so that no path from the register
interface to the macro has logic on the long wire. A write that waits to
start goes ahead of a read that waits.

The signals that cross are registered on the sending side and captured by a
register of the receiving side. They are listed below.

======================================  =============  ==================================================
Signal                                  Direction      Meaning
======================================  =============  ==================================================
request, request payload                to ``clk``     level held until answered, address, data, strobes
acknowledge, response, busy             to ``axil``    level held until the request drops, data, SLVERR
``clk_reset_pending``                   to ``axil``    ``clk`` reset pending or in progress
``axil_clk`` logic active               to ``clk``     low while ``axil_clk`` is in reset
======================================  =============  ==================================================


5 Floorplan and clocking
========================

5.1 Outline
-----------

The outline is a 4:3 rectangle with its long edge south. Its core holds the
standard cells of the frozen netlist, counted with their scan flip-flops,
and the seven SRAMs at 53% utilization. The SRAMs take 980,334 um2. The
standard-cell area and the outline that it gives are listed in the README
with the run that measured them.

5.2 Macros
----------

The SRAMs stand in three rows with their pin edges facing the logic that
uses them, as listed below. All SRAM pins are on one long edge.

==================  ===========  ===========================================
Instance            Orientation  Place
==================  ===========  ===========================================
``u_ring0``         R0           north row, west, pins facing south
``u_ring1``         R0           north row, east, pins facing south
``u_ring2``         MX           middle row, west, pins facing north
``u_ring3``         MX           middle row, east, pins facing north
``u_log_low``       R0           below ``u_ring2``, pins facing south
``u_log_high``      R0           below ``u_ring3``, pins facing south
``u_plan``          R270         east edge of the engine band, pins west
==================  ===========  ===========================================

The engine band between the north and middle rows holds the ring ports, the
correlator, the context file, the estimator, the MER unit and the scheduler.
The spine of about 400 um between the west and east macro columns carries
the sample stream and ``frame_time`` pipeline registers from the south pins
to the packer. The service band south of the log SRAMs holds the log writer,
the report queue and the port registers. Each macro keeps 30 um of
placement keep-out along its pin edge and 10 um along its other edges.
Each SRAM input that no tie cell drives has an antenna diode on its net
just outside that keep-out, and each gate that an SRAM output drives has
one beside it, since the macros' LEFs leave out most of their inner wire
and gates.

5.3 Power grid
--------------

The grid has Metal1 rails under every row, Metal5 horizontal straps of 2.2 um
over the logic in pairs one row apart, every 52.92 um at an offset of
17.01 um, Metal5 straps at a pitch of 20.16 um over the SRAMs, where they meet
the SRAMs' Metal4 supply pins, and TopMetal1 vertical straps of 4.0 um at a
pitch of 75.6 um that carry the block's supply pins. The turned ``u_plan``
joins TopMetal1 from its Metal4 pins directly. There is no core ring, and
TopMetal2 is left to the chip.

5.4 Clock trees
---------------

Both clock trees are built by ``flow/cts.tcl`` from the placed registers,
not by the tree builder. ``clk`` reaches 9,574 registers, 7 SRAM clock pins
and 149 clock gates of the netlist, which hold 8,160 of the registers. The
gates' registers lie far apart: the 16 context entries each spread their 63
registers over about 800 x 550 um, and the correlator's line gate spreads
1,024 registers over 1,050 x 620 um. A tree that keeps one cell a gate
needs up to nine buffer levels below it, and the registers without a gate
then need delay buffers to match, which is what the tree builder did in
release 1.0 (3.363 ns of mean latency, 0.971 ns of spread). Every register
is therefore given the same seven cells between its clock port and its
clock pin, listed from the port in the table below.

=====  ==================  ==============  ======  =============  =============================================
Level  Cell                Drive           Fanout  Span           Place
=====  ==================  ==============  ======  =============  =============================================
1      root                ``buf_16``      2       trunk          10 um inside the west edge, at the port
2      center              ``buf_16``      8       half the core  centroid of its branches
3      branch              ``buf_16``      7       any            centroid of its twigs
4      twig                ``buf_8``       8       400 um         centroid of its gates
5      gate or stand-in    ``slgcp_1``     1       beside         on its gate buffer
6      gate buffer         ``buf_8``       8       400 um         centroid of its leaves
7      leaf buffer         ``buf_4``       8       120 um         centroid of its registers
=====  ==================  ==============  ======  =============  =============================================

The fanout of every level is held to the Liberty limit of eight. The kit's
clock gate with a test enable, ``sg13g2_slgcp_1``, has a drive of one, so a
gate drives only the ``buf_8`` placed beside it and never its registers.
A gate is cloned by place, one clone for each group of up to eight leaf
buffers within 400 um, and each clone takes the functional and test
enables of its gate. Registers without a gate are grouped in the same way
behind an ``sg13g2_buf_1`` that stands in for the gate. On the frozen
netlist this gives 482 gates and stand-ins (279 clones), 2,303 leaf
buffers, 87 twigs, 13 branches and 2 centers. Groups are cut by the method
of means and medians, across the longer side of their box until they meet
the fanout and span of their level, and each cell is placed at the
centroid of what it drives, so no level turns back on the level below.
The spans keep a leaf's output slew under 0.15 ns at the slow corner
(0.72 times that at the typical corner, against the limit of 150 ps).

The engine band and the SRAM rows are balanced by level count, not by
geometry, because the registers lie unevenly around the SRAM rows and an
H-tree would put taps over the macros. What is left of the skew comes from
wire lengths and loads within a level. Once the tree is placed, each level
from the centers down is balanced by size against the upper quartile of
its output arrivals: a cell whose clock arrives more than 0.03 ns before
that target is made one size smaller, from ``buf_16`` through ``buf_1`` to
``sg13g2_dlygate4sd1_1``, so that early groups are delayed rather than late
ones driven harder. A late cell may grow one size above its level's own
cell, and any cell grows again where its slew would pass 0.15 ns. A cell
that drives an SRAM tap is never made smaller, since the tap's latency was
set against it. In release 1.1's first build (r13) a median target and
free growth made 1,093 of the 2,303 leaf buffers ``buf_16`` and 537 of them
delay cells.

Every clock net, the trunk included, is routed like a signal net on
Metal2 to Metal5 at the layers' own width and spacing. A rule of double
width and spacing on the nets of the root, the centers and the branches
was tried in r13 and dropped: the router's second repair round read back
the first round's rule-routed trunk wires as broken (``DRT-0206``, see
``runs/r14_release_1.1.rst``), and the tree and global-route stages, which
estimate every wire at the layer's own width, read ``clk`` 0.35 ns slower
than its extraction. The tree stage estimates the clock wires as Metal4;
the global route stage reads them from their guides.

The tree stage balances on estimated wires. The repair stage after
routing balances again on the extracted ones (``flow/clock_repair.tcl``),
once the SRAM taps, the repairs and the routed loads are in place: a gate
buffer whose registers' mean lies more than 0.1 ns from the mean of
``clk`` takes one size step, and a leaf buffer whose latest register lies
more than 0.2 ns after that mean, or whose earliest lies more than 0.2 ns
before it, takes one, as long as its other end stays 0.05 ns inside that
window, in up to three rounds, each slew held under 0.15 ns when a cell is
made smaller.

The expected latency of each level at the slow corner is given below, from
the cells' Liberty at their loads and the placed wires of trial t6.

====================  ================================================  ===========
Level                 Load                                              Delay (ns)
====================  ================================================  ===========
port and root         port driver ``buf_8``, root into the trunk        0.15
trunk and center      about 1.2 mm of trunk, 0.5 to 0.7 pF per center   0.55
branch                six to seven twigs, about 0.25 pF                 0.27
twig                  up to eight gates within 400 um                   0.20
gate or stand-in      one ``buf_8`` beside it                           0.22
gate buffer           up to eight leaves within 400 um                  0.18
leaf buffer           up to eight registers within 120 um               0.20
total                                                                   1.8 to 1.9
====================  ================================================  ===========

The tree stage's estimate of r14, 1.856 ns, came out at 1.770 ns once
routed and extracted, and the global route's 1.750 ns lay within 0.013 ns
of the extraction. The SRAM clock pins are tapped
from the branches and twigs by a ``buf_8`` beside each macro, aimed 0.4 ns
ahead of the registers' mean, which gives the SRAM read path, whose
clock-to-output is 6.4 to 6.6 ns at the slow corner, the time to reach its
capture register beside the macro.

``axil_clk`` has the same seven levels over its 110 registers beside the
west pins, which makes it about 0.9 ns shorter than ``clk``. It is brought
to the mean of ``clk`` by a chain of ``buf_4`` at its port, about 0.13 ns
each. The tree stage sets the chain against the estimated mean of
``clk``; the repair stage after routing sets it again from the extracted
wires, taking buffers out or adding them until the two means lie within
0.07 ns (0.15 ns is the release goal). Matched means keep the crossings
between the clocks free of hold buffers. Port budgets count from the mean
register arrival, so the constraints are read again once the tree is
built.

A clock gate latches its enable on the clock at its own ``CLK`` pin, two
cells (its gate buffer and a leaf buffer) and its own delay ahead of its
registers, about 0.6 ns at the slow corner. The enable path from a
register to a gate's ``GATE`` pin therefore has the clock period less
that lead and less the gate's setup time. No exception is set on these
paths: they are timed and repaired like any register path, with that
budget, and the run record lists their worst slack after repair.

The balance leaves 592 delay cells (``sg13g2_dlygate4sd1_1``) and 201
``sg13g2_buf_1`` in the ``clk`` tree of run r14. Of the delay cells, 581
are leaf buffers with one to four registers each (1.9 on average) and 11
are gate buffers.
The ``sg13g2_buf_1`` are 129 leaf buffers, 54 stand-ins, 17 gate buffers
and one twig. The slew at the pins that these cells drive is listed below,
as ``make clock-cell-slew`` measured it on the final database of r14 with
its extracted wires at the slow corner. Sign-off holds the register clock
pins to 150 ps at the typical corner, which the repair after routing takes
as 0.17 ns at the slow corner. The clock pins of the clock gates and the
inputs of the tree cells are held to the design's 1.0 ns, the limit that
the timer applies there, and every input of the standard-cell Liberty
allows 2.507 ns.

========================  =====  =====================  =====  =========  ==========  ==========
Cell                      Cells  Pins driven            Count  Mean (ns)  Worst (ns)  Limit (ns)
========================  =====  =====================  =====  =========  ==========  ==========
``sg13g2_dlygate4sd1_1``  592    register clock pins    1,109  0.096      0.155       0.17
\                                tree cell inputs       19     0.093      0.130       1.0
``sg13g2_buf_1``          201    register clock pins    289    0.116      0.168       0.17
\                                clock gates            2      0.106      0.106       1.0
\                                tree cell inputs       82     0.068      0.137       1.0
========================  =====  =====================  =====  =========  ==========  ==========

Every one of these pins is inside its limit. The worst ``sg13g2_buf_1``
leaf, at 0.168 ns, lies just under the repair's threshold, and it is about
0.12 ns at the typical corner. The one ``sg13g2_buf_1`` of ``axil_clk``
drives a gate buffer at 0.037 ns. The timer also applies the design's
1.0 ns to the register clock pins, and it does not apply the 0.5 ns that
the constraints set for clock paths.

On-chip variation is taken as one derate in both modes, 0.95 early and 1.05
late on every cell and net delay, on clock and data paths alike, with the
common part of the launch and capture clock paths removed. The delay cells
get exactly this derate and no larger one. Every clock cell, the delay
cells included, shows a ratio of late to early delay of 1.105, so a delay
cell of 0.256 ns moves a path's clock arrival by 0.013 ns each way, against
0.008 ns for an ``sg13g2_buf_1`` of 0.158 ns.

5.5 Drivers and loads
---------------------

Data inputs are driven by ``sg13g2_buf_4`` and the clock ports by
``sg13g2_buf_8``. Every output drives 10 fF. Signals use Metal2 to Metal5
and no signal runs above Metal5. Each repair after routing reads the
extracted wires and holds slew and capacitance to 80% of their limits and
fanout to its limit, and it holds every antenna ratio of the technology to
85% of its limit.

6 Changes 1 and 2
=================

Change 1 refuses a write to the waveform table while the table is in use,
shows bursts in flight in ``STATUS`` bit 2, and stops the five error
counters at 0xFFFF. Change 2 closes the bursts of a stopped carrier as
missed, so that every burst reaches its log update. Their text for sections
3 and 4 and for the interface is held in ``eco/eco1/specification.patch``
and ``eco/eco2/specification.patch``, with the RTL, model and bench changes
beside them. The design of release 1.1 is left as it is. The patches are
applied in order to a copy of its sources, and the copy is laid out by the
base's flow in a build folder of its own, with the base's outline, pin
order, floorplan, power grid and clock plan.

Change 2 adds 55 flip-flops: the four 13-bit stop counts, the stop flag of
the check stage and two bits of the offer register. New flip-flops need scan
and clock tree sinks, which the flow of an ECO on the routed database does
not provide, so both changes are laid out afresh. The sign-off of
``signoff/chevrotain_eco2.toml`` holds the new layout to the ports, pin
shapes, pin order and outline of release 1.1.

6.1 Change 1 on the routed database
-----------------------------------

Releases 1.2 and 1.3 made change 1 alone as an ECO on the routed database
of release 1.1, with ``flow/eco1_*.tcl``, ``flow/eco1_diff.py`` and the
configuration ``signoff/chevrotain_eco1.toml``. These run at release 1.3 and
are not part of the build of change 2. Release 1.1 holds no spare cells, so the new logic needs new cells on the
base layers and the change is made on all layers. The patched RTL is
synthesized with the base's script. ABC maps the whole flat netlist afresh,
so the two netlists differ in structure almost everywhere, and the changed
registers are found by function. Random patterns at seven densities of ones
find the register inputs, clock gate enables and ports whose function
changed, and ABC proves every other one equal. The fan-in cone of each
changed input is taken from the patched netlist and cut where a net of the
layout computes the same function, which a second proof confirms for the
patched base netlist as a whole.

The cones never read a net of a gate that lies on a path with less than
0.35 ns of setup slack in the layout, measured on its extraction. Such gates
are copied into the cone instead, so that the near-critical paths of
release 1.1 keep their loads. The cones are added to a copy of the final
database, each changed input is moved to its new cone, and gates left
without a load are removed back to the registers. New cells start at the
mean of the new cells and changed inputs that they connect to, which
gathers each cone at the registers that it feeds, and are legalized with
every unchanged cell locked. A net of the layout feeds its new loads
through a buffer of its own beside its driver, unless it gets one new load
within 20 um, so that an old path sees one small pin more at most. The new
loads go on the net of the driver's buffer tree with the fewest loads,
leaving out the buffers of near-critical paths. Only
the new nets are repaired, and only the new cells are sized. Every net
whose pins changed is routed again, on top of the routing of release 1.1.
The routed patch is then extracted, and cells on paths left with less than
0.12 ns of setup slack are sized in place, since the router moves some
wires next to those that it routes again and so slows a few old paths.

6.2 Size of change 1's patch
----------------------------

The bounds of ``chevrotain_eco1.toml`` and the figures of the release run
of 1.3 (r18) are given below. The patch holds 157 cone cells, 172 buffers
that keep the new loads off the layout's nets and 154 repair buffers, and
the router moves wires of nets beside those that it routes again, which
sign-off counts as rerouted. Two of the three bounds are missed.

==========================  =============  ======  ======
Figure                      Bound          r18     Result
==========================  =============  ======  ======
Cells added                 at most 400    483     missed
Cells removed               at most 150    135     met
Nets rerouted               at most 1,000  1,154   missed
==========================  =============  ======  ======
