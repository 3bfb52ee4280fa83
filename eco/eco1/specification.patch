--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -82,7 +82,7 @@
 ==================  ====================  ======  ================================================
 0x0000              ``ID``                RO      0x4342_4D4C
 0x0004              ``CONTROL``           RW      [0] run
-0x0008              ``STATUS``            RO      [0] run, [1] log clear pass busy
+0x0008              ``STATUS``            RO      [0] run, [1] log clear pass busy, [2] burst in flight
 0x000C              ``FRAME_START``       RW      start time of the first frame, ticks
 0x0010              ``FRAME_LENGTH``      RW      ticks added to the frame start at each wrap
 0x0014              ``LATE_WINDOW``       RW      [15:0] ticks a due entry may be late
@@ -98,8 +98,10 @@
 0x2000 to 0x3FFC    ``LOG[0..511]``       RO      record r, word w at 0x2000 + 16 r + 4 w
 ==================  ====================  ======  ================================================
 
-Counters wrap and are cleared by a ``clk`` reset. The registers are cleared
-to 0 by a ``clk`` reset, except ``LATE_WINDOW`` (reset value 0x0100) and
+``BURSTS_DONE`` wraps. The five error counters, ``LATE_SKIPPED`` to
+``BURSTS_FLAGGED``, stop at 0xFFFF, so that a count that has overflowed never
+reads as a small one. Every counter is cleared by a ``clk`` reset. The
+registers are cleared to 0 by a ``clk`` reset, except ``LATE_WINDOW`` (reset value 0x0100) and
 ``DETECT`` (reset value 0x70, given in the signal processing specification).
 Bits outside the fields read as 0 and are ignored when written. Word w of a
 log record holds record bits [32 w + 31 : 32 w].
@@ -125,7 +127,9 @@
                           may still be allocated. Bursts in flight finish. A write of 1 while
                           run is 1 changes nothing.
 ``STATUS``                run follows ``CONTROL``. Bit 1 is high for the 512 cycles of the
-                          log clear pass after every ``clk`` reset.
+                          log clear pass after every ``clk`` reset. Bit 2 is high while any
+                          context entry holds a burst, from its allocation until the MER unit
+                          frees the entry (specification section 3.4).
 ``FRAME_START``           read when the run bit is set
 ``FRAME_LENGTH``          a write that executes in cycle E is used by a frame wrap from cycle
                           E + 2 on
@@ -135,11 +139,14 @@
 ``WAVEFORM[n]``           A write whose resulting length is odd, below 80 or above 640, or
                           whose modulation is 3, is refused with SLVERR and leaves the entry
                           as it was. With partial strobes the check applies to the merged word.
-                          The table is read by the scheduler and the engines while bursts run.
+                          A write while run is 1 or while ``STATUS`` bit 2 is 1 is refused in
+                          the same way, whatever its value. Software clears run, waits until
+                          bit 2 reads 0 and then writes the table.
 ``PLAN[n]``               written into the plan SRAM before the answer. A word that the walk
                           has read already is used at the next pass of the pointer.
 ``LOG[r]``                read-only, see the snapshot rule above
-Counters                  16 bits, each counts one event of its unit
+Counters                  16 bits, each counts one event of its unit. ``BURSTS_DONE`` wraps
+                          from 0xFFFF to 0. The error counters hold 0xFFFF once they reach it.
 ========================  ======================================================================
 
 A register write takes effect in ``clk`` before its answer is given, so a read
@@ -148,7 +155,20 @@
 (specification section 4.2). ``bvalid`` or ``rvalid`` is first high in the
 ``axil_clk`` cycle that begins at the third ``axil_clk`` edge after the edge
 that takes the address (for a write, the later of its address and data), or at
-the fifth for a plan access, when nothing is in the way.
+the fifth for a plan access, when nothing is in the way. A register access
+then executes in the ``clk`` cycle that begins at the second ``axil_clk`` edge
+after the edge that takes its address, or for a write the later of its address
+and its data. A read returns the register as it is in that cycle.
+
+``STATUS`` bit 2 falls at a ``clk`` edge, given in specification section 3.3.
+The first ``axil_clk`` edge at or after that ``clk`` edge is the boundary of
+the waveform table. A ``STATUS`` read that executes in the ``clk`` cycle that
+begins at the boundary returns bit 2 as 0, and a legal waveform write that
+executes there with run at 0 is accepted. An access that executes in the cycle
+that begins at the ``axil_clk`` edge before the boundary still sees bit 2 as
+1, so such a write is refused. With nothing in the way, the write whose address
+is taken two ``axil_clk`` edges before the boundary is therefore the first one
+accepted, and the write taken three edges before it is the last one refused.
 
 3 Streams
 =========
@@ -210,9 +230,12 @@
                                                                                    changes nothing while run is 1.
 Waveform table                  write with a length over 640, below 80 or odd,     refused with SLVERR, entry unchanged
                                 or modulation 3
-Waveform table                  write while a burst of that entry is in flight     the burst uses the new length and modulation
-                                                                                   from then on; software writes the table while run
-                                                                                   is 0
+Waveform table                  write while run is 1 or while any burst is in      refused with SLVERR, entry unchanged. The check
+                                flight                                             is made in the ``clk`` cycle in which the write
+                                                                                   executes, on run and on ``STATUS`` bit 2 as they
+                                                                                   are in that cycle.
+Counters                        event while an error counter holds 0xFFFF          the counter keeps 0xFFFF. ``BURSTS_DONE`` wraps to
+                                                                                   0 instead.
 Report queue                    full queue                                         report dropped and counted in ``REPORTS_DROPPED``,
                                                                                    record still written, ``sequence`` still advances
 Report queue                    report written while a word leaves                 the word leaves; the report is dropped if the queue
--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -293,6 +293,12 @@
 (the edge that ends the MER unit's W1 write) can be taken by a compare in the
 cycle that begins at the next edge.
 
+The five error counters (``LATE_SKIPPED``, ``CONTEXT_FULL``,
+``REPORTS_DROPPED``, ``BURSTS_MISSED`` and ``BURSTS_FLAGGED``) saturate at
+0xFFFF. Each counter register is clocked through its own clock gate, whose
+enable is the event gated by the counter not being at 0xFFFF. ``BURSTS_DONE``
+wraps, since software takes differences of it.
+
 The walk reads, decodes and compares one entry at a time. The held entry is
 compared in every cycle, against ``frame_time`` as it was at the port five
 cycles earlier, together with the symbol counters of that port cycle. The
@@ -352,6 +358,20 @@
 burst of an entry at its reset value is still reported and frees its entry,
 but its report fields are not defined.
 
+The scheduler and the engines read an entry for as long as a burst of it is
+in flight, so the table is written only while the block is idle. A write
+while run is 1, or while any context entry is not FREE, is refused with
+SLVERR and leaves the entry as it was. ``STATUS`` bit 2 is the OR of all
+entries that are not FREE, formed from their state fields with no register
+in between. It therefore falls at the ``clk`` edge that ends the MER unit's
+W1 write of the last such entry, the edge after the one at which that
+burst's result is transferred (section 4.1). The log writer writes the burst's record in
+the ``clk`` cycle that begins two edges after the falling edge of bit 2, so
+with an empty report queue the report is first offered in the cycle that
+begins three edges after it. The walk stops two cycles after run falls, and a
+burst allocated in those cycles shows in bit 2 before any later request
+executes, since one request takes more than four ``clk`` cycles to cross.
+
 3.4 Burst states and context entries
 ------------------------------------
 
