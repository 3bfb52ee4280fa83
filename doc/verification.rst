..
   ===========================================================================
   verification.rst : top-level testbench and its runs
   ===========================================================================

==========================================
Chevrotain-BML verification
==========================================

1 Testbench
===========

The top-level testbench ``chevrotain_tb`` (``tb/chevrotain_tb.sv``) checks
``chevrotain`` through its ports alone. It is written from the specification,
the interface description and the signal-processing definition, and it takes
its expected reports, records and counters from the cases that
``model/generate_cases.py`` writes into ``tests/cases``. It has no
hierarchical reference into the design, no DPI and no file output, and it
overrides no parameter.

One process makes both clocks. ``clk`` has the period given by
``+period_ns`` (8.333 ns by default), and ``axil_clk`` toggles on every
``clk`` rising edge, so its period is exactly two ``clk`` periods and its
rising edges are aligned with every other ``clk`` rising edge. Inputs change
1 ns after the clock edge of their domain and outputs are sampled at the
edge. Driving inputs in the time step of the edge would race the design's
gated clocks in a zero-delay simulation. ``scan_en``, ``test_mode`` and
``scan_in`` are held at 0.

A case run loads the case, resets both domains, waits for the log clear
pass, makes the register accesses of ``setup.txt`` and then drives one line
of ``samples.txt`` a ``clk`` cycle with ``frame_time = start + k``. After the
stream ``frame_time`` keeps counting. The bench waits for every expected
report or ``drain_cycles``, reads all four words of every record in
``records.txt`` in order, and reads the registers of the ``final_read`` lines.

Each run ends with the line ``BENCH PASS``, or with ``BENCH FAIL`` and the
count of errors. Every error is printed with its simulation time and ``clk``
cycle. A watchdog fails the run when it outlasts the cycle count that its
case allows.

2 Checks in every run
=====================

The monitors below run in every cycle of every run from the first reset
onward. Unknown values, report words and AXI4-Lite answers are judged once
the power-up reset has acted.

=====================  ==========================================================================
Interface              Rule
=====================  ==========================================================================
Sample stream          ``s_axis_sample_tready`` is known, high in every cycle outside a ``clk``
                       reset and low while the ``clk`` logic is in reset or pending reset
Report stream          ``m_axis_report_tvalid`` is known, low while the ``clk`` logic is in
                       reset, and once high stays high with ``tdata`` unchanged until
                       ``tready``
Report words           each word equals an unused expected word in bits [63:11], in any order;
                       ``sequence`` counts 0, 1, 2 and so on, with gaps only where the queue
                       is held full; no word comes while no burst can be in flight
AXI4-Lite answers      ``bvalid`` and ``rvalid`` are known and held until their ready, with
                       ``bresp``, ``rresp`` and ``rdata`` unchanged; every response is OKAY or
                       SLVERR and answers an accepted request
AXI4-Lite in reset     every ready is low while either domain is in reset; no answer is given
                       while ``axil_clk`` is in reset or before a ``clk`` reset is released
=====================  ==========================================================================

The reset windows follow the edges of the reset sequence in the
specification (section 2.2), where edge 1 is the first edge that samples the
port at its new level. The ``clk`` logic is released at edge 15 after
``rst_n`` falls or edge 3 after it rises, whichever is later, called the
release edge below. The bench samples outputs at the clock edge, so a state
that the sequence enters at edge n is seen at edge n + 1. The windows are
listed below, as the edges at which the bench sees them.

=========================================  ==============================================================
Signal                                     Rule
=========================================  ==============================================================
``s_axis_sample_tready``                   low from ``clk`` edge 4 to the release edge, high from the
                                           edge after it
``m_axis_report_tvalid``                   low from ``clk`` edge 8 to the release edge
AXI4-Lite readies, ``clk`` reset           low at every ``axil_clk`` edge from ``clk`` edge 6 to the
                                           edge after the release edge
AXI4-Lite answers, ``clk`` reset           none from ``clk`` edge 8 to the edge after the release edge;
                                           a request accepted before the reset is answered by edge 7,
                                           or with SLVERR from the third edge after the release edge
AXI4-Lite readies and answers,             low from ``axil_clk`` edge 3 after ``axil_rst_n`` falls to
``axil_clk`` reset                         edge 4 after it rises; with no access in ``clk``, every
                                           ready is high at edge 5 after it rises
=========================================  ==============================================================

3 Runs
======

The runs are listed below with the findings of the design review and the
rules of the specification that they cover. The case runs other than the
workload hold ``m_axis_report_tready`` low in a random quarter of the cycles
and ``s_axil_bready`` and ``s_axil_rready`` low in a random third, so that
every held transfer is checked. The workload run holds them high. Cases
joined by ``+`` run one after the other, each from its own power-up reset.

==============================================  ==================================================  ==========================
Run                                             Checks                                              Covers
==============================================  ==================================================  ==========================
``+test=workload``                              four carriers of 536-symbol QPSK bursts closing     DR-05, R-1, throughput
                                                in each of three slots, then one 640-symbol         and latency limits
                                                burst alone: reports, records, counters, the
                                                figures of section 4
``+test=modulation``                            QPSK, 8PSK and 16QAM at two levels 6 dB apart       DR-03
``+test=timing``                                timing offsets over one symbol in eighths and       DR-02
                                                up to 15.75 symbols
``+test=frequency``                             offsets over plus and minus 2 % at 6, 10 and        DR-01
                                                15 dB, several beyond the phase ambiguity
``+test=missed+limits_signal``                  planned slots with noise only: missed flag,         DR-13, detection
                                                records and ``BURSTS_MISSED``. Then ``DETECT``      threshold, timing clamp,
                                                0x68 with a burst whose ratio equals it, unique     slicer levels, MER 255
                                                words at both edges of the search window, a
                                                noiseless burst at MER 255, 16QAM with an outer
                                                level above 511, weak 80-symbol bursts
``+test=limits_plan``                           late entry skipped and counted, equal start         DR-08, DR-09, DR-12
                                                times, frame wrap by ``FRAME_LENGTH``,
                                                ``frame_time`` through 2**32, refused waveforms
``+test=limits_context``                        17 bursts due at once, the 17th counted in          context file rule
                                                ``CONTEXT_FULL``
``+test=limits_overrun``                        a ring overwritten before the MER unit reads it,    DR-09, DR-14
                                                overrun flag
``+test=limits_longest``                        four 640-symbol bursts closing together while       longest burst limit
                                                the stream goes on, none of them overrun
``+test=reset_clk +case=timing``                nine ``rst_n`` resets in mid-traffic, a stop of     DR-04, DR-06, DR-08,
                                                the walk by the run bit (section 5), then the       DR-15
                                                whole case again
``+test=reset_axil +case=workload``             eight ``axil_rst_n`` resets during the case         DR-06, DR-07
                                                (section 6), every report and record still
                                                checked
``+test=shared +case=workload``                 clear pass, map, strobes, refused waveforms,        shared resources of the
                                                snapshots, plan writes during the walk, full        interface
                                                report queue (section 7)
==============================================  ==================================================  ==========================

DR-10 and DR-11 are covered by the placement and floorplan runs, not by the
bench.

4 Figures
=========

The workload run prints the figures below. The bench places each burst from
the plan, the waveform table and the stream itself. The nominal start ``N``
counts the carrier's symbols whose phase-1 sample reached the port before the
cycle of the start time, and the found start is ``S = N + (timing >>> 3)``
with the report's timing field. The burst's first sample is the phase-0
sample of symbol ``S``, and its last postamble sample is the phase-1 sample
of symbol ``S + L - 1``. A report counts from the first cycle in which its
word is valid.

============================  ====================================================================
Figure                        Definition
============================  ====================================================================
``slot_clear_cycles``         for four bursts on four carriers with one start time, the first last
                              postamble sample to the last report; the largest over the slots
``log_latency_cycles``        last postamble sample to the report, greatest over the bursts that
                              meet no contention. A burst meets contention when another burst's
                              span from its first sample to its report overlaps its own span
                              from the last postamble sample to the report. The run fails when
                              no burst is free of contention.
``least_log_latency_cycles``  last postamble sample to the report, least over all bursts
``burst_cycles``              first sample to the report, of the burst with the least log latency
``sustained_end_ns``          time of the last report of a burst that meets contention, the end
                              of the power window
============================  ====================================================================

5 clk reset run
===============

The run loads the plan, writes eight spare plan entries past the case's
plan, and starts the case. Each event but the last waits for bursts in
flight, starts an
access, waits until it is accepted and then for the given number of
``axil_clk`` edges, and pulls ``rst_n`` low at the given time after an
``axil_clk`` rising edge. The stream keeps running while ``rst_n`` is low.
``rst_n`` rises at the given time after a ``clk`` rising edge, and a second
access starts in the first ``axil_clk`` cycle after the release.

The access in flight must be answered before the register interface sees
the reset (by ``clk`` edge 6), or with SLVERR after the release. After each
event the bench waits for the clear pass and checks that ``CONTROL``,
``STATUS``, the counters, ``FRAME_START``, ``FRAME_LENGTH`` and the waveform
table read 0, that ``LATE_WINDOW`` and ``DETECT`` read their reset values,
that every record of the case reads 0, that the plan reads back unchanged
and that each spare entry holds its old value or the one written during the
reset. It then replays the case from its first sample. After event 7 the
replay writes 0 to the run bit between the last two start times of the plan.
Every burst that started before must still report and update its record,
no later burst may report, ``BURSTS_DONE`` must count the earlier bursts and
the records of the later ones must read 0. Event 8 follows, and after it the
whole case is checked.

The events are listed below.

=====  ========================  ======  ==========  ==========  ==========  ========================
Event  Access in flight          Edges   Fall (ns)   Low edges   Rise (ns)   First access
=====  ========================  ======  ==========  ==========  ==========  ========================
0      plan write                0       0.6         24          2.9         read ``CONTROL``
1      plan write                2       9.0         1           3.1         read a log record
2      plan write                4       12.7        9           6.1         read ``ID``
3      log read                  0       4.9         3           1.3         write ``FRAME_START``
4      plan read                 1       15.9        60          7.7         write a spare entry
5      ``LATE_WINDOW`` write     0       2.2         5           5.0         read plan entry 0
6      plan write                6       7.5         2           0.4         read ``STATUS``
7      none                      0       10.4        12          4.4         read ``CONTROL``
8      plan write                1       14.2        16          6.6         read ``ID``
=====  ========================  ======  ==========  ==========  ==========  ========================

Event 1 is a pulse with a single ``clk`` rising edge, which the register
interface must still see. Its log read must wait for the clear pass and
return 0. After event 6 the stream is restarted without the run bit, so that
event 7 resets the block while samples arrive and nothing is scheduled.

6 axil_clk reset run
====================

The run starts the case and makes eight ``axil_rst_n`` events spread over the
stream, timed as in section 5. The bench drops its own valids when it pulls
``axil_rst_n`` low, and starts an access in the first ``axil_clk`` cycle after
the release. An access in flight may be answered OKAY only before the slave
enters reset. After the release no answer may come without a new request,
the first access returns its own data, ``CONTROL`` and the registers that
setup wrote keep their values, and the plan reads back with each spare entry
holding its old value or the one written during the reset. The sample stream
is never refused, and every report, record and counter of the case is
checked at the end.

The events are listed below.

=====  ========================  ======  ==========  ==========  ==========  ========================
Event  Access in flight          Edges   Fall (ns)   Low edges   Rise (ns)   First access
=====  ========================  ======  ==========  ==========  ==========  ========================
0      plan write                0       0.6         4           2.9         read ``ID``
1      plan write                1       9.0         1           3.1         read plan entry 0
2      log read                  0       4.9         6           12.2        write a spare entry
3      plan read                 2       12.7        3           7.7         read ``ID``
4      plan write                3       15.9        10          5.0         read ``CONTROL``
5      ``ID`` read               0       2.2         2           14.1        read plan entry 0
6      none                      0       7.5         8           10.4        read ``ID``
7      plan write                5       13.3        2           1.5         read ``STATUS``
=====  ========================  ======  ==========  ==========  ==========  ========================

7 Shared resources run
======================

The run first reads ``STATUS`` in the first ``axil_clk`` cycle after the
power-up reset, which must show the clear pass busy, and then a log word,
which must be answered no earlier than 512 ``clk`` cycles after the release
and return 0. A write and a read of one register, and of one plan word, that arrive
in the same cycle must both be answered OKAY with the read returning the
written value, since the write goes first. It checks the reset value of
every register as a whole word, SLVERR for
reads and writes of unmapped addresses and for writes of read-only ones with
no change, byte strobes on ``FRAME_LENGTH`` and on a plan word, bits outside
the fields of ``CONTROL``, ``LATE_WINDOW``, ``DETECT`` and a waveform entry
reading as 0, and SLVERR with no change for waveform writes with an odd
length, a length below 80 or above 640 (642 and 802) and modulation 3, also where a
partial write makes the merged word so.

It then runs the workload case with ``m_axis_report_tready`` low until
``BURSTS_DONE`` reads 5, so that the fifth result finds the queue full. The
first four reports received must carry sequence 0 to 3 and the fifth
received must not carry 4. Meanwhile the bench reads the records that one
burst updates, words 0 to 3 in order, each of which must read either as
cleared or as the final record. Once reports flow again it reads word 0 of
the record whose burst ended first and waits for that record's report,
which enters the queue in the cycle of the update, before it reads words 1
to 3, so that the update falls inside the snapshot. Around the start time of
every plan entry it rewrites the live plan entries with their own values
back to back while the scheduler reads the plan, and at other times it
writes and reads back the spare entries. At the end the received reports
must show as many sequence gaps as expected reports that never came,
``REPORTS_DROPPED`` must equal that count, every record must match, and
words of two records read out of order must return each record's own data.
The run fails when no snapshot read spans an update.

8 Running the bench
===================

The sign-off command builds the bench with Verilator (``--binary --timing``)
and runs it once for each run of section 3 with ``+period_ns`` appended. The
same build by hand, from the project root, is:

.. code-block:: text

   verilator --binary --timing -Wno-fatal --top-module chevrotain_tb \
     +define+FUNCTIONAL -Mdir build/bench/obj -o chevrotain_tb \
     $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
     $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
     $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
     rtl/chevrotain_pkg.sv rtl/*.sv tb/chevrotain_tb.sv
   build/bench/obj/chevrotain_tb +test=workload +period_ns=8.333

Verilator simulates two states, so the checks for unknown outputs act only
in four-state and gate-level simulation.

9 Own checks
============

Four short scripts cover what the sign-off command does not simulate: a
four-state run of the RTL through the power-up reset, a scan shift through
every chain of the placed netlist, a capture of scan patterns through the
same chains, and a unit bench of the context register file. Each prints one
``PASS`` or
``FAIL`` line a check and closes with ``N passed, N failed``. It exits
non-zero on a failure, and also when a tool, a model, a file or a report is
missing, when a compile or a run fails, or when the output lacks a result.
Each has a self-test that runs the same check on a bad input and passes only
when the check fails there. Scratch files go to ``build/four_state``,
``build/scan_shift``, ``build/scan_capture`` and ``build/context``.

The commands, from the project root, are listed below.

==================================================  ==================================================
Command                                             Run
==================================================  ==================================================
``scripts/four_state/run.sh``                       four-state power-up run of the RTL
``scripts/four_state/run.sh --selftest``            the same run without the reset of ``bvalid``
``scripts/scan_shift/run.sh FOLDER [STAGE]``        scan shift of the netlist of
                                                    ``FOLDER/STAGE/STAGE.odb`` (``STAGE`` is
                                                    ``place`` unless given)
``scripts/scan_shift/run.sh --selftest FOLDER``     the same shift with one flip-flop dropped
                                                    from chain 7
``scripts/scan_capture/run.sh FOLDER [STAGE]``      capture patterns through the chains of the
                                                    netlist of ``FOLDER/STAGE/STAGE.odb``
                                                    (``STAGE`` is ``final`` unless given)
``scripts/scan_capture/run.sh --selftest FOLDER``   the same run with two flip-flops swapped in
                                                    the scan description, and with one
                                                    flip-flop's capture blocked
``tests/context/run.sh [FOLDER]``                   unit bench of the context register file, and
                                                    the same bench with two writes on one entry
``tests/context/run.sh --selftest [FOLDER]``        the bench on two broken copies of the file:
                                                    W1 priority swapped, read port 0 registered
==================================================  ==================================================

``tests/measurement_targets_selftest.sh`` runs ``make clock-latency`` and
``make scan-enable`` on an empty build folder and passes only when each
fails within a minute, names the missing final database and leaves no
stage folder behind. ``make ci`` runs it. It was seen to fail on a copy of
the project whose ``clock-latency`` rule still named the final database as
a prerequisite: that target started synthesis, ran past the minute and
left ``setup/`` and ``synth/`` behind.

``make check-context`` runs the context bench after its self-test. ``make
ci`` and ``make signoff`` run it, and ``make signoff`` also runs the
floorplan check (pin order, outline, keep-outs, chains) on the final
database, the four-state run and the scan shift of the final netlist.

9.1 Four-state power-up run
---------------------------

The bench ``scripts/four_state/four_state_tb.sv`` is compiled by Icarus
Verilog 13 (``iverilog -g2012``) with the files of ``design.json`` and the
functional SRAM models of the kit (``FUNCTIONAL`` defined). Nothing is
initialized, so every register, latch and SRAM word starts unknown. Icarus
leaves out the concurrent assertions of the RTL.

Both clocks come from one process, ``clk`` at 8.333 ns and ``axil_clk``
toggling at every ``clk`` rising edge, so that their rising edges fall in
the same time step. Inputs change 1 ns after an edge and are 0 unless a
transfer is made. Both reset ports are low from time 0 for the shortest
power-up reset of the specification (section 2.2): ``rst_n`` for 16 ``clk``
cycles and ``axil_rst_n`` for 2 ``axil_clk`` cycles. ``clk`` edge 1 is the
first edge that samples ``rst_n`` low, so the ``clk`` logic enters reset at
``clk`` edge 7 and the ``axil_clk`` logic at ``axil_clk`` edge 2, which is
``clk`` edge 3. The ``clk`` logic is released at ``clk`` edge 19 and the log
clear pass ends at edge 531. The run lasts 900 ``clk`` edges.

The register interface makes six accesses in order. The first write is offered
after ``axil_clk`` edge 3, while the readies are still low, and waits for
them. The log read waits for the clear pass. Eight samples, both phases
of each carrier, are offered after ``clk`` edge 39. The accesses are listed below.

=====  =================================  ======================================================
Order  Access                             Checked
=====  =================================  ======================================================
1      write ``FRAME_START``              answered
2      read ``STATUS``                    answered
3      write ``PLAN[0]``, valid bit 0     answered
4      read word 0 of record 0            answered, and not before ``clk`` edge 531
5      read ``PLAN[0]``                   answered
6      read ``ID``                        answered
=====  =================================  ======================================================

The outputs are sampled at every falling ``clk`` edge, from the cycle after
``clk`` edge 7 to the end. Each output below passes when it is 0 or 1 in
every sample. ``s_axil_bresp`` and ``s_axil_rresp`` are judged in the samples
in which their valid is high, and fail when it never is.

=========================  ==================================================
Output                     Judged
=========================  ==================================================
``s_axis_sample_tready``   every sample
``m_axis_report_tvalid``   every sample
``s_axil_awready``         every sample
``s_axil_wready``          every sample
``s_axil_bvalid``          every sample
``s_axil_arready``         every sample
``s_axil_rvalid``          every sample
``s_axil_bresp``           while ``s_axil_bvalid`` is high
``s_axil_rresp``           while ``s_axil_rvalid`` is high
=========================  ==================================================

The self-test copies the design files into ``build/four_state/selftest``,
removes the reset of ``bvalid`` from the copy of ``chevrotain_axil.sv``
with ``tests/cases/four_state_bad/remove_bvalid_reset.sed``, and requires
``FAIL s_axil_bvalid``. It fails when the edit no longer changes the file.

9.2 Scan shift run
------------------

The script writes a Verilog netlist without supply pins from the database
with ``openroad`` (``read_db``, ``write_verilog``) and reads the chain
lengths from ``FOLDER/place/scan_chains.rpt``, which the flow writes when it
stitches the chains after global placement. A first check requires the
netlist's flip-flop count to equal the sum of the chain lengths, so that
every flip-flop is on a chain.

The bench ``scripts/scan_shift/scan_shift_tb.sv`` simulates the netlist in
Icarus with the kit's standard-cell and functional SRAM models. The cell
models are copied into the scratch folder with a delay of 1 ns on every
register output. The kit's models have no delay, so a register behind a
clock gate or a clock buffer samples the new output of the register ahead
of it in the same time step and the chain loses bits. Without the delay the
netlist after clock tree synthesis fails on every ``clk`` chain.

The netlist runs in ``shift`` (``scan_en`` = 1, ``test_mode`` = 1), both
reset ports high and every other input 0. Both clock ports run at 25 MHz
with aligned edges. Every chain is shifted at the same time, and each gets a
pattern of its length plus 32 bits: 64 alternating bits, then pseudo-random
bits from a seed of its own. ``scan_in`` changes and ``scan_out`` is sampled
at the falling edge. A chain of length ``L`` passes when every pattern bit
is seen at its ``scan_out`` exactly ``L`` shifts after it was applied, with
no bit wrong or unknown. A chain that is shorter, longer, inverting or out of
order fails. The run makes ``2 L + 32`` shifts for the longest chain.

The self-test writes a second netlist with
``tests/cases/scan_shift_bad/break_chain.tcl``, in which the fourth
flip-flop from the end of chain 7 takes the scan input of the flip-flop
ahead of it, so that the chain is one shorter. It requires chain 7 to fail
and the seven other chains to pass.

9.3 Context register file bench
-------------------------------

The bench ``tests/context/context_tb.sv`` drives ``chevrotain_context`` alone
in Verilator 5, since Icarus cannot run its concurrent assertion, and checks
all four read ports, the three W1 grants and ``entry_free`` against a model
in every cycle. In the second half of each cycle every port reads every
entry, so a change to an entry that no port names is also seen. The directed
part writes W1 from two and three clients in one cycle, to different entries
and to one entry, and checks that grants follow the order MER unit,
estimator, correlator while the losers hold their requests. It writes W0
beside each W1 client in one cycle, and reads the written entry on all four
ports in the write cycle and the next, for W0 and for each W1 client. Every
state code is written and ``entry_free`` followed. 4,000 cycles of random
masked writes and read indices follow, from a fixed seed, with a second
reset in mid-traffic and writes in its first cycle after. The run fails if
any of 17 listed events never occurs.

A second run writes W0 and W1 to one entry in one cycle, which the
specification forbids, and passes only if the assertion ``w0_w1_apart``
fires at exactly those edges. In that case W0's update lands, W1's is lost
and the W1 client still sees its grant.

9.4 Limits
----------

The scan shift run judges the chains in ``shift`` alone. It does not load a
pattern in capture, which the capture run of section 9.5 does, or check the
reset ports in ``shift``, and since both
clocks run together it does not show on which clock each chain shifts. On
the placed database the netlist has no clock tree, and a later stage is
checked by giving its name as ``STAGE``. The four-state run judges the
control outputs, not data outputs such as ``s_axil_rdata`` and
``m_axis_report_tdata``. The SRAM models ignore an access whose enable is
unknown instead of corrupting the memory, so an unknown enable reaches no
output through them.

The context bench simulates two states without delays, so unknown values
are not judged. Its random traffic keeps W0 away from entries with a W1
request pending instead of modelling which unit owns each entry, and it
does not cover requests during reset or ``scan_en`` high.

9.5 Scan capture run
--------------------

The script writes the netlist of the database as the shift run does and
takes the chain order from the scan description, ``views/chevrotain.scan.json``
unless ``SCAN_DESCRIPTION`` names another file. The description is the one by
which the tester loads and unloads patterns, and the run judges it against
each database. It has not changed since the views of run r11, and both final
databases hold its chains, because change 1 adds no flip-flop and keeps the
chains stitched at placement. ``scripts/scan_capture/write_flops.py`` turns it
into tables for the bench. It fails when a scan flip-flop of the netlist is
missing from the description or stands in it twice, when a name of the
description is not a scan flip-flop of the netlist, when a chain is
inverting, and when the netlist contains a latch other than the clock gates.
The netlist has no lockup latch.

The bench ``scripts/scan_capture/scan_capture_tb.sv`` simulates two copies of
the netlist in Icarus with the cell models of the shift run. Both have
``test_mode`` at 1, both reset ports at 1, so that every reset is inactive,
and the same values on the other inputs. The loaded copy takes each pattern
through ``scan_in`` at 25 MHz with ``scan_en`` at 1. ``scan_en`` then falls
for 20 ns before and after one rising edge on both clocks, and the chains are
unloaded through ``scan_out`` while the next pattern is loaded. In the
reference copy, the pattern bit of each flip-flop is forced at the input of
its storage element and taken on one edge with ``scan_en`` at 1, so that every
clock gate passes it. ``scan_en`` then falls and one capture edge follows. In
both copies each clock gate's latch follows the functional enable that the
pattern gives while the clocks are low.

The SRAMs are on no chain, and their read data at the capture edge follow the
accesses made during the shift. The read register of each SRAM model in the
reference is therefore set to that of the loaded copy before the capture
edges. The first load starts from unknown flip-flops and writes unknown words
into the SRAMs, so the bench sets every word and read register of the loaded
copy's SRAMs to pseudo-random values once the first pattern is in the chains.

Two checks are made for each pattern. Before the capture edge every
flip-flop of the loaded copy must hold its pattern bit, found by its name in
the description (``load``). After the unload every flip-flop's bit must equal
the value of the reference exactly (``pattern``), and an unknown value of the
reference counts as a mismatch. The patterns are listed below. Random bits
come from a 32-bit xorshift generator seeded from the pattern number, so every
run repeats them.

==========  ==============  ========================================================
Pattern     Flip-flops      Other inputs (not clocks, resets, ``scan_en``, ``test_mode``)
==========  ==============  ========================================================
random 0    pseudo-random   pseudo-random, from the same generator
random 1    pseudo-random   pseudo-random, from the same generator
random 2    pseudo-random   pseudo-random, from the same generator
zeros       0               0
ones        1               1
==========  ==============  ========================================================

The results on the base's final database, which r17 and y1 share, and on
change 1's final database of y1 (``runs/y1_y2_change1_paths.rst``) are given
below. A flip-flop is counted as changed when its captured value differs
from its pattern bit. No value of the reference and no SRAM read bit was
unknown. The databases of r17 gave the same counts, and in the release run
r18 (``runs/r18_release_1.3.rst``), whose databases are y1's, so did both
(base 461 s and change 1 562 s there, beside the sign-off runs).

==================  ==========  ========  ==========  ======================  ==========
Database            Flip-flops  Patterns  Mismatches  Changed by capture      Time
==================  ==========  ========  ==========  ======================  ==========
base (1.1)          9,684       5         0           19 to 2,052             312 s
change 1 (y1)       9,684       5         0           19 to 2,052             294 s
==================  ==========  ========  ==========  ======================  ==========

``make signoff`` runs the check and its self-test on both final databases.

The self-test runs two patterns on each of two bad inputs side by side. The
first is a copy of the description, written by
``tests/cases/scan_capture_bad/swap_order.py``, in which positions 1029 and
1030 of chain 0 (``spine_frame_time[30]`` and ``u_spine.stage_frame_time[83]``)
are swapped. It must fail the load at exactly these two flip-flops and fail
the capture. The second is a netlist written by
``tests/cases/scan_capture_bad/block_capture.tcl``, in which the D input of
``s_axil_wready`` joins its own Q, simulated as the loaded copy beside an
unchanged reference. It must pass the load and fail the capture at that
flip-flop alone. Each of the named flip-flops changes on the capture edge of
both patterns. On the base database the swap gave 4 mismatches in random 1
and none in random 0, whose bits at the two positions are equal, and the
blocked flip-flop was the only mismatch of both patterns.

Both copies are the same netlist, so the run does not see a fault of the
netlist's own logic. It shows that a pattern loaded by the description,
captured and unloaded gives what that logic gives from the pattern, through
the clock gates, the SRAM read data and the reset bypass. A swap of two
flip-flops that keep their bits through the capture is not seen by the
capture compare, because each bit returns to the position at which it was
loaded. A swap of positions 50 and 51 of chain 2 failed the load and passed
the capture in this way, so the load check must stay. It reads the
flip-flops directly, which a tester cannot. Outputs are not compared, the
capture is not timed, only one capture edge is given, the reset ports stay
inactive and the SRAM contents are set by the bench.

9.6 Antenna ratios of the GDS
-----------------------------

The sign-off command's antenna check reads the routed database, where an
SRAM pin carries the gate and metal areas of the macro's LEF and not the
wire and gates inside the macro. The kit's antenna deck reads the GDS, but
counts a driver or diode on a net at every layer once any layer joins it.
``scripts/antenna_strict/run.sh GDS OUT [ODB]`` runs a copy of the kit's
deck, made at run time, in which a driver or diode protects a gate only
from the layer whose metal joins them, on the top cell of the GDS. It fails
on every gate that the copy reports (cumulative metal ratio of 200 and
the deck's other antenna rules), and names the cell over each gate when
given the database. It also fails when one of the four edits of the deck
does not take, when KLayout fails, runs over three hours or stops before
the deck's last rule, and when a report item cannot be read. ``make
check-antenna`` runs it on ``FOLDER/final/chevrotain.gds`` after its
self-test, and ``make signoff`` runs that on the base and on change 2.

The self-test (``--selftest OUT``) writes the layout of
``tests/cases/antenna/antenna_cases.py``: four gates of 0.5 um2, three
joined to a Metal3 wire of 200 um2 and one to 20 um2. One has no diode, one
a diode joined on Metal1 and one a diode joined only through Metal4. It
passes only when the copy reports exactly the gate without a diode and the
gate whose diode joins on Metal4, each from Metal3 at a ratio of 401.25;
when the kit's deck reports the gate without a diode alone; and when the
check fails on that layout.

10 Coverage and mutants
=======================

The sign-off command measures line and branch coverage over all runs, and
draws mutants of the RTL, 30 over all modules and 20 in control logic, each
of which some run must catch. The figures of the base's sign-off in run r17
are listed below; run r18 repeated them.

=====================  ============================  ==========
Measure                Result                        Bar
=====================  ============================  ==========
Lines                  99.13 %                       90 %
Branches               98.22 %                       90 %
Mutants, all           26 of 30 caught               26
Mutants, control       19 of 20 caught               14
=====================  ============================  ==========

The points that no run reaches are listed below. Those called unreachable
cannot be reached from the ports.

=================================  =============================  ===============================================
Module                             Point                          Reason
=================================  =============================  ===============================================
``chevrotain_correlator``          timing below -128              unreachable: at offset 0 the left neighbour is
                                                                  0, so the fraction is not negative and the
                                                                  found position is at least 0
``chevrotain_mer_amplitude``       amplitude above 1023           unreachable: 8-bit samples bound ``|z|`` and
                                                                  the amplitude to 724
``chevrotain_mer_power``           MER clamped to 255 with an     not reached: the MER must exceed 63.75 dB with
                                   error power above 0            an error power above 0, which needs an ideal
                                                                  power 2.5 million times the error power
``chevrotain_log_writer``          ``mer_sum`` saturated          not reached: needs about 66,000 measured bursts
                                                                  of one record
``chevrotain_correlator``,         context write not granted      not reached: no case makes two engines write
``chevrotain_estimator``,          at once                        on W1 in one cycle
``chevrotain_mer``
``chevrotain_mer``                 result not taken at once       not reached: no result meets the log writer busy
``chevrotain_axil``                register access executed       not reached: needs an ``axil_clk`` reset seen in
                                   after an ``axil_clk`` reset    the cycle the access executes
``chevrotain_reset_control``,      ``test_mode`` arm              unreachable: the bench holds ``test_mode`` at 0
``chevrotain_reset_sync``
five modules                       ``default`` of a ``case``      unreachable: unused state codes and table
                                                                  indices
=================================  =============================  ===============================================

The mutants that survive the default draw are listed below. None of them
changes a port in any run of the top-level bench.

======  ===============================================  =====================================================
Number  Mutant                                           Reason
======  ===============================================  =====================================================
2       ``u_mer.u_power.ideal_low[6]`` inverted at the   the MER reads the sums only through their leading
        adder input ``{1'b0, ideal_low}``                one and the six bits below it; the unit bench of
                                                         ``make check-mer-power`` compares every bit of both
                                                         sums and fails on this mutant in its self-test
23      ``u_mer.u_derotator_odd.held_q`` never reset     the register is loaded in the cycle before every
                                                         product load, and the product registers are reset
24      ``A_CLK`` of ``u_log_high`` inverted             the log writer holds the macros' inputs for whole
                                                         cycles and captures read data in the next cycle, in
                                                         which the macros are idle, so an access at the
                                                         falling edge gives the same contents and read data
26      ``A_REN`` of ``u_plan`` high during writes       a write then also drives the read data, but the
                                                         plan's read data register captures only in the
                                                         cycle after a read
92      ``u_correlator.divide_step`` never reset         the step count is cleared before every division and
                                                         read only during it
======  ===============================================  =====================================================

Unit bench of the power sums
============================

``tests/mer_power/mer_power_tb.sv`` drives ``chevrotain_mer_power`` with 200
bursts of random levels, error values and ideal codes (one burst in three
with levels of 12 or less and errors of 15 or less, so that the low bits of
the sums reach the MER), sums the squared error magnitudes and squared
levels itself, and compares them bit by bit with the unit's ``error_power``
and ``ideal_power``, read through the hierarchy, once the unit gives its
MER. It does not check the MER's logarithm. ``make check-mer-power`` runs
its self-test first, in which the bench must fail on two edited copies of
the unit: bit 6 of the ideal sum inverted at the adder (mutant 2 of the
sign-off draw) and the error sum's carry into its high half dropped. Both
``make ci`` and ``make signoff`` run it. The sign-off mutant check judges
its mutants by the top-level bench only, so it still counts mutant 2 as a
survivor.
