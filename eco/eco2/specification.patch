--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -92,6 +92,7 @@
 0x0028              ``CONTEXT_FULL``      RO      [15:0] due bursts not allocated
 0x002C              ``REPORTS_DROPPED``   RO      [15:0] reports lost to a full queue
 0x0030              ``BURSTS_MISSED``     RO      [15:0] bursts whose unique word was not found
+                                                  or that were closed for a stopped carrier
 0x0034              ``BURSTS_FLAGGED``    RO      [15:0] bursts with an overrun or a slip
 0x0040 to 0x005C    ``WAVEFORM[0..7]``    RW      [9:0] length, [13:12] modulation
 0x0800 to 0x0FFC    ``PLAN[0..511]``      RW      plan word of entry (address - 0x0800) / 4
@@ -180,6 +181,9 @@
 cycle in which ``frame_time`` equals its start time (signal processing
 section 3.1, specification section 3.2).
 
+A carrier is in service while each advance of its symbol counter follows the
+one before within 8,191 ``clk`` cycles (specification section 3.1).
+
 Each burst, missed or not, gives one report word in the cycle its record is
 written. The report queue holds four words. ``m_axis_report_tdata`` is the
 oldest word and ``m_axis_report_tvalid`` is high while the queue holds one.
@@ -202,6 +206,11 @@
                                                                                    section 6.7) and is logged and reported
 Context file                    17th burst in flight                               not allocated, counted in ``CONTEXT_FULL``, the
                                                                                    walk goes on
+Context file                    burst waiting for ring data of a stopped carrier   closed as missed within 8,212 cycles of the
+                                                                                   carrier's last counter advance, 16 more for each
+                                                                                   other offer in the way, then logged, counted in
+                                                                                   ``BURSTS_MISSED`` and reported with the missed flag
+                                                                                   (specification section 3.4)
 Context file, W0 and W1         scheduler and an engine writing one entry          cannot happen: each entry is owned by one unit, as
                                                                                    its state says. An assertion in the RTL checks it.
 Context file, W1                two or three engines writing in one cycle          fixed order MER unit, estimator, correlator; the
--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -240,6 +240,16 @@
 in the ring are given as such counter values (modulo 4,096), and the ring
 address is the low ten bits.
 
+A carrier is in service while each advance of its counter follows the one
+before within 8,191 cycles, which is at least 14.7 ksym/s when the symbols are
+evenly spaced. Every rate from there up to 15 Msym/s is accepted. A carrier
+whose counter does not advance within 8,191 cycles is stopped, from the cycle
+that begins at the 8,193rd edge after its last advance until two cycles after
+its next advance. A carrier that has not advanced since a ``clk`` reset is
+stopped from the cycle that begins at the 8,191st edge after the release. The
+scheduler keeps a 13-bit count of the cycles since each counter last advanced
+for this purpose.
+
 The counter advances at the clock edge that registers the packer's write,
 and the ring takes the write at the next edge. An engine read in that cycle
 loses to the packer, so a symbol that the counter shows is in the ring for
@@ -330,11 +340,13 @@
 the frame start ``FRAME_START``. After a write of 0 the walk stops two cycles
 after run falls, and an entry compared in those two cycles may still be
 allocated. The held entry is then dropped and nothing more is allocated, while
-the bursts in flight run on to their log update. ``FRAME_START`` is read only
-when the run bit is set. A ``LATE_WINDOW`` write that executes in cycle E is
-used by the compares from cycle E + 3 on, and a ``FRAME_LENGTH`` write by a
-frame wrap from cycle E + 2 on. A plan word written after the walk has read it
-is used at the next pass of the pointer.
+the bursts in flight run on to their log update. A burst reaches its log
+update whether or not its carrier delivers samples, since a burst that waits
+for ring data of a stopped carrier is closed as missed (section 3.4).
+``FRAME_START`` is read only when the run bit is set. A ``LATE_WINDOW`` write
+that executes in cycle E is used by the compares from cycle E + 3 on, and a
+``FRAME_LENGTH`` write by a frame wrap from cycle E + 2 on. A plan word
+written after the walk has read it is used at the next pass of the pointer.
 
 3.3 Waveform table
 ------------------
@@ -397,7 +409,7 @@
 [54:46]   record
 [45:34]   start        ring position of the burst's first symbol
 [33]      overrun      set by the MER unit
-[32]      missed       set by the estimator
+[32]      missed       set by the estimator or by a close
 [31:0]    engine       fields of the current stage
 ========  ===========  ==================================================
 
@@ -407,11 +419,11 @@
 Code    State         Waiting for                              Left by
 ======  ============  =======================================  ==============
 0       FREE          allocation                               scheduler
-1       ALLOCATED     search window in the ring                scheduler
+1       ALLOCATED     search window in the ring, or a close    scheduler
 2       SEARCH        correlator                               correlator
 3       FOUND         estimator                                scheduler
 4       PREAMBLE      estimator (preamble job)                 estimator
-5       WAIT_END      last postamble symbol in the ring        scheduler
+5       WAIT_END      last postamble symbol, or a close        scheduler
 6       POSTAMBLE     estimator (postamble job)                estimator
 7       READY         MER unit                                 scheduler
 8       MEASURE       MER unit                                 MER unit
@@ -423,6 +435,21 @@
 from PREAMBLE straight to READY, and the MER unit passes it to the log writer
 without measuring it.
 
+An entry in ALLOCATED or WAIT_END whose lead condition is not met is closed
+when its carrier is stopped (section 3.1) at the check. The scheduler then
+offers a close in place of a job, through the same offer and W0 write, and the
+close moves the entry to READY with the missed bit set. The burst is then
+logged, counted in ``BURSTS_MISSED`` and reported as a missed burst. The check
+reads the stopped state of the cycle before it. The first check of the entry
+that sees its carrier stopped comes within 16 cycles of the stop, and the
+close is written on W0 two cycles after that check when no other job is on
+offer, or three when the held burst takes W0 first. The burst is therefore
+closed within 8,212 cycles of the last advance of its carrier's counter. With
+other offers in the way the bound grows by 16 cycles for each of them. An
+entry whose lead condition is met is dispatched as before, even when its
+carrier has stopped since. A carrier in service never stops, so its bursts
+keep their results.
+
 The lead conditions of signal processing section 3.3 are checked with
 ``SEARCH_LEAD_SYMBOLS`` and ``POSTAMBLE_LEAD_SYMBOLS`` of the package, the
 difference for the postamble being taken as a signed 12-bit value. The
