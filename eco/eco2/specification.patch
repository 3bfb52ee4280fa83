--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -91,7 +91,7 @@
 0x0024              ``LATE_SKIPPED``      RO      [15:0] burst entries skipped as late
 0x0028              ``CONTEXT_FULL``      RO      [15:0] due bursts not allocated
 0x002C              ``REPORTS_DROPPED``   RO      [15:0] reports lost to a full queue
-0x0030              ``BURSTS_MISSED``     RO      [15:0] bursts whose unique word was not found
+0x0030              ``BURSTS_MISSED``     RO      [15:0] bursts not found or closed for a stopped carrier
 0x0034              ``BURSTS_FLAGGED``    RO      [15:0] bursts with an overrun or a slip
 0x0040 to 0x005C    ``WAVEFORM[0..7]``    RW      [9:0] length, [13:12] modulation
 0x0800 to 0x0FFC    ``PLAN[0..511]``      RW      plan word of entry (address - 0x0800) / 4
@@ -193,6 +193,10 @@
                                                                                    that loses is repeated in the next cycle.
 Ring contents                   packer overwriting a burst still in flight         the burst finishes with the overrun flag (signal
                                                                                    processing section 6.7) and is logged and reported
+Ring contents                   carrier stopped while its bursts wait for ring     each such burst is closed as missed (specification
+                                data                                               section 3.4), logged, counted in ``BURSTS_MISSED``
+                                                                                   and reported with the missed flag. The bursts of
+                                                                                   the other carriers are not affected.
 Context file                    17th burst in flight                               not allocated, counted in ``CONTEXT_FULL``, the
                                                                                    walk goes on
 Context file, W0 and W1         scheduler and an engine writing one entry          cannot happen: each entry is owned by one unit, as
--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -231,6 +231,14 @@
 in the ring are given as such counter values (modulo 4,096), and the ring
 address is the low ten bits.
 
+A carrier is in service while each advance of its counter follows the one
+before within 8,191 cycles, which is at least 14.7 ksym/s when the symbols are
+evenly spaced. Every rate from there up to 15 Msym/s is accepted. A carrier
+whose counter does not advance within 8,191 cycles is stopped, from the cycle
+that begins at the 8,193rd edge after its last advance until two cycles after
+its next advance. The scheduler keeps a 13-bit count of the cycles since each
+counter last advanced for this purpose.
+
 The counter advances at the clock edge that registers the packer's write,
 and the ring takes the write at the next edge. An engine read in that cycle
 loses to the packer, so a symbol that the counter shows is in the ring for
@@ -318,7 +326,9 @@
 A write of 1 to the run bit while it is 0 restarts the walk at entry 0 with
 the frame start ``FRAME_START``. A write of 0 stops the walk at once. The
 held entry is dropped and nothing more is allocated, while the bursts in
-flight run on to their log update. ``FRAME_START`` is read only when the run
+flight run on to their log update. A burst reaches its log update whether or
+not its carrier delivers samples, since a burst that waits for ring data of a
+stopped carrier is closed as missed (section 3.4). ``FRAME_START`` is read only when the run
 bit is set. ``FRAME_LENGTH`` and ``LATE_WINDOW`` act two cycles after they are
 written, at the next frame wrap and the next compare. A plan word written
 after the walk has read it is used at the next pass of the pointer.
@@ -380,7 +390,7 @@
 [54:46]   record
 [45:34]   start        ring position of the burst's first symbol
 [33]      overrun      set by the MER unit
-[32]      missed       set by the estimator
+[32]      missed       set by the estimator or by a close
 [31:0]    engine       fields of the current stage
 ========  ===========  ==================================================
 
@@ -390,11 +400,11 @@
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
@@ -406,6 +416,19 @@
 from PREAMBLE straight to READY, and the MER unit passes it to the log writer
 without measuring it.
 
+An entry in ALLOCATED or WAIT_END whose lead condition is not met is closed
+when its carrier is stopped (section 3.1) at the check. The scheduler then
+offers a close in place of a job, through the same offer and W0 write, and
+the close moves the entry to READY with the missed bit set. The burst is
+then logged, counted in ``BURSTS_MISSED`` and reported as a missed burst. A
+close is offered at the first check of the entry after its carrier stops,
+which comes within 19 cycles when no other job is on offer, so the burst is
+closed within 8,230 cycles of the last advance of its carrier's counter. With
+other offers in the way the bound grows by 16 cycles for each of them. An
+entry whose lead condition is met is dispatched as before, even when its
+carrier has stopped since. A carrier in service never stops, so its bursts
+keep their results.
+
 The lead conditions of signal processing section 3.3 are checked with
 ``SEARCH_LEAD_SYMBOLS`` and ``POSTAMBLE_LEAD_SYMBOLS`` of the package, the
 difference for the postamble being taken as a signed 12-bit value. The
