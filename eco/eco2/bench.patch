--- a/tb/chevrotain_tb.sv
+++ b/tb/chevrotain_tb.sv
@@ -207,6 +207,9 @@
   longint       case_key[string];
   logic [13:0]  final_address[$];
   logic [31:0]  final_data[$];
+  logic [8:0]   close_record_index[$];
+  int           close_record_offers[$];
+  logic [8:0]   searched_record_index[$];
   longint       control_cycle[$];
   byte          control_op[$];
   logic [13:0]  control_address[$];
@@ -215,6 +218,15 @@
   logic [31:0]  stream_start_time;
   longint       stream_cycles;
 
+  // The cases of change 2 first, then those of change 1
+  function automatic string case_folder(input string name);
+    int fd;
+    fd = $fopen({"tests/cases/eco2/", name, "/case.txt"}, "r");
+    if (fd == 0) return {"tests/cases/eco1/", name};
+    $fclose(fd);
+    return {"tests/cases/eco2/", name};
+  endfunction
+
   function automatic int open_case_file(input string name);
     int fd;
     fd = $fopen({case_dir, "/", name}, "r");
@@ -249,7 +261,7 @@
     longint      value;
     int          count;
 
-    case_dir = {"tests/cases/eco1/", name};
+    case_dir = case_folder(name);
     setup_op.delete();
     setup_address.delete();
     setup_data.delete();
@@ -261,6 +273,9 @@
     case_key.delete();
     final_address.delete();
     final_data.delete();
+    close_record_index.delete();
+    close_record_offers.delete();
+    searched_record_index.delete();
     control_cycle.delete();
     control_op.delete();
     control_address.delete();
@@ -338,6 +353,21 @@
         final_address.push_back(address[13:0]);
         final_data.push_back(data);
       end
+      else if (word == "close_record") begin
+        if ($sscanf(line, "%s %h %h", word, address, data) != 3) begin
+          fail({"case.txt: unreadable close_record line: ", line});
+          continue;
+        end
+        close_record_index.push_back(address[8:0]);
+        close_record_offers.push_back(int'(data));
+      end
+      else if (word == "searched_record") begin
+        if ($sscanf(line, "%s %h", word, address) != 2) begin
+          fail({"case.txt: unreadable searched_record line: ", line});
+          continue;
+        end
+        searched_record_index.push_back(address[8:0]);
+      end
       else begin
         if ($sscanf(line, "%s %h", word, value) != 2) begin
           fail({"case.txt: unreadable line: ", line});
@@ -1218,7 +1248,13 @@
 
   // One case from setup to records
   task automatic run_case(input string name, input ready_mode_t ready_mode);
+    ready_mode_t report_mode;
     load_case(name);
+
+    // A closed or searched burst is timed by its report, which a held stream
+    // would delay.
+    report_mode = close_record_index.size() + searched_record_index.size() > 0 ? READY_HIGH
+                                                                                : ready_mode;
     watchdog_cycles = cycle + 4 * CLEAR_CYCLES + 20 * setup_op.size() + 40 * control_op.size()
                       + stream_cycles + case_key["drain_cycles"] + 80 * record_index.size()
                       + 20000;
@@ -1227,13 +1263,15 @@
     wait_clear_pass();
     apply_setup();
     open_reports(1'b0);
-    report_ready_mode = ready_mode;
+    report_ready_mode = report_mode;
     wait_clk(4);
     start_stream();
     apply_control();
     wait_case_end();
     report_ready_mode = READY_HIGH;
     check_reports_complete();
+    check_closes();
+    check_searched();
     check_records();
     check_counters();
     axil_throttle = 1'b0;
@@ -1437,7 +1475,7 @@
     string word;
     bit    found;
     found = 1'b0;
-    fd = $fopen({"tests/cases/eco1/", name, "/case.txt"}, "r");
+    fd = $fopen({case_folder(name), "/case.txt"}, "r");
     if (fd == 0) return 1'b0;
     while (next_data_line(fd, line)) begin
       if ($sscanf(line, "%s", word) == 1 && word == "edge_record") found = 1'b1;
@@ -1586,6 +1624,133 @@
     end
   endtask
 
+  // ---------------------------------------------------------------------------
+  // Closed bursts
+  // ---------------------------------------------------------------------------
+  // A carrier's counter advances at the fourth clk edge after its phase-1
+  // sample is at the port, and the carrier stops at the 8,193rd edge after
+  // that. A burst that waits then is closed within 20 cycles, and one
+  // allocated later within 20 cycles of the W0 write that allocates it, six
+  // edges after its start time is at the port. Each offer in the way adds 16
+  // cycles. The MER job of the closed entry is offered within 19 cycles. The
+  // specification gives no bound for the MER unit to pass on a missed burst
+  // and free its entry, and the bench allows 32 cycles for it.
+  localparam int ADVANCE_AFTER_PORT  = 4;
+  localparam int STOP_EDGES          = 8193;
+  localparam int ALLOCATE_AFTER_PORT = 6;
+  localparam int CLOSE_CYCLES        = 20;
+  localparam int OFFER_CYCLES        = 16;
+  localparam int DISPATCH_CYCLES     = 19;
+  localparam int MISSED_PASS_CYCLES  = 32;
+
+  // Each closed burst is freed after its carrier stopped and its entry was
+  // allocated, and within the bound after the later of the two. The report
+  // of the entry is first offered three cycles after the free.
+  task automatic check_closes();
+    int          report;
+    logic [1:0]  carrier;
+    longint      start;
+    longint      first;
+    longint      last;
+    longint      free_cycle;
+    longint      last_sample;
+    longint      stop_cycle;
+    longint      allocate_cycle;
+    longint      close_from;
+    longint      latest;
+
+    foreach (close_record_index[k]) begin
+      report = -1;
+      foreach (expected_report[i]) begin
+        if (expected_report[i][63:55] == close_record_index[k]) report = i;
+      end
+      if (report < 0 || !expected_report[report][49]) begin
+        fail($sformatf("record %0d has no missed report to close", close_record_index[k]));
+        continue;
+      end
+      if (expected_seen_cycle[report] < 0) begin
+        fail($sformatf("closed burst of record %0d never reported", close_record_index[k]));
+        continue;
+      end
+      void'(place_burst(report, start, first, last));
+      if (start < 0) begin
+        fail($sformatf("closed burst of record %0d not in the plan", close_record_index[k]));
+        continue;
+      end
+
+      carrier     = expected_report[report][54:53];
+      free_cycle  = expected_seen_cycle[report] - REPORT_AFTER_FREE;
+      last_sample = -1;
+      foreach (symbol_end[carrier][n]) begin
+        if (stream_first_cycle + symbol_end[carrier][n] < free_cycle) begin
+          last_sample = symbol_end[carrier][n];
+        end
+      end
+      stop_cycle     = stream_first_cycle + last_sample + ADVANCE_AFTER_PORT + STOP_EDGES;
+      allocate_cycle = stream_first_cycle + start + ALLOCATE_AFTER_PORT;
+      close_from     = stop_cycle > allocate_cycle ? stop_cycle : allocate_cycle;
+      latest         = close_from + CLOSE_CYCLES + OFFER_CYCLES * close_record_offers[k]
+                       + DISPATCH_CYCLES + MISSED_PASS_CYCLES;
+      note($sformatf("record %0d carrier %0d: stopped in cycle %0d, allocated by %0d, freed in %0d",
+                     close_record_index[k], carrier, stop_cycle, allocate_cycle,
+                     free_cycle));
+      if (last_sample < 0) begin
+        fail($sformatf("closed burst of record %0d: carrier %0d sent no symbol",
+                       close_record_index[k], carrier));
+      end
+      else if (free_cycle <= close_from) begin
+        fail($sformatf("burst of record %0d freed in cycle %0d, not after cycle %0d",
+                       close_record_index[k], free_cycle, close_from));
+      end
+      else if (free_cycle > latest) begin
+        fail($sformatf("burst of record %0d freed in cycle %0d, %0d cycles after cycle %0d",
+                       close_record_index[k], free_cycle, free_cycle - close_from, close_from));
+      end
+    end
+  endtask
+
+  // A burst whose lead was met before its carrier fell silent runs its own
+  // jobs, so its entry is freed before the carrier stops. A close would free
+  // it after the stop.
+  task automatic check_searched();
+    int          report;
+    logic [1:0]  carrier;
+    longint      free_cycle;
+    longint      last_sample;
+    longint      stop_cycle;
+
+    foreach (searched_record_index[k]) begin
+      report = -1;
+      foreach (expected_report[i]) begin
+        if (expected_report[i][63:55] == searched_record_index[k]) report = i;
+      end
+      if (report < 0 || expected_seen_cycle[report] < 0) begin
+        fail($sformatf("searched burst of record %0d never reported", searched_record_index[k]));
+        continue;
+      end
+
+      carrier     = expected_report[report][54:53];
+      free_cycle  = expected_seen_cycle[report] - REPORT_AFTER_FREE;
+      last_sample = -1;
+      foreach (symbol_end[carrier][n]) begin
+        if (stream_first_cycle + symbol_end[carrier][n] < free_cycle) begin
+          last_sample = symbol_end[carrier][n];
+        end
+      end
+      stop_cycle = stream_first_cycle + last_sample + ADVANCE_AFTER_PORT + STOP_EDGES;
+      note($sformatf("record %0d carrier %0d: freed in %0d, carrier stops in cycle %0d",
+                     searched_record_index[k], carrier, free_cycle, stop_cycle));
+      if (last_sample < 0) begin
+        fail($sformatf("searched burst of record %0d: carrier %0d sent no symbol",
+                       searched_record_index[k], carrier));
+      end
+      else if (free_cycle >= stop_cycle) begin
+        fail($sformatf("searched burst of record %0d freed in cycle %0d, not before cycle %0d",
+                       searched_record_index[k], free_cycle, stop_cycle));
+      end
+    end
+  endtask
+
   // ---------------------------------------------------------------------------
   // Plan and register checks
   // ---------------------------------------------------------------------------
--- a/design.json
+++ b/design.json
@@ -70,13 +70,13 @@
     "plusargs": [
       "+test=workload",
       "+test=modulation",
-      "+test=timing",
+      "+test=timing+stopped_resume",
       "+test=frequency",
       "+test=missed+limits_signal+limits_weak",
       "+test=limits_plan+limits_alone+limits_edge",
       "+test=limits_context+limits_waveform",
-      "+test=limits_overrun",
-      "+test=limits_longest",
+      "+test=limits_overrun+stopped_clear",
+      "+test=limits_longest+stopped_load",
       "+test=reset_clk +case=timing",
       "+test=reset_axil +case=workload",
       "+test=shared +case=workload"
--- a/doc/verification.rst
+++ b/doc/verification.rst
@@ -108,8 +108,11 @@
                                                 burst alone: reports, records, counters, the
                                                 figures of section 4
 ``+test=modulation``                            QPSK, 8PSK and 16QAM at two levels 6 dB apart       DR-03
-``+test=timing``                                timing offsets over one symbol in eighths and       DR-02
-                                                up to 15.75 symbols
+``+test=timing+stopped_resume``                 timing offsets over one symbol in eighths and       DR-02, stopped carrier
+                                                up to 15.75 symbols. Then two carriers stopped      rule
+                                                together and resumed, with bursts closed in
+                                                ``WAIT_END`` and ``ALLOCATED`` and measured
+                                                after the resume (3.2)
 ``+test=frequency``                             offsets over plus and minus 2 % at 6, 10 and        DR-01
                                                 15 dB, several beyond the phase ambiguity
 ``+test=missed+limits_signal+limits_weak``      planned slots with noise only: missed flag,         DR-13, detection
@@ -133,10 +136,17 @@
                                                 ``STATUS`` bit 2 while bursts are in flight
                                                 and when idle, and a write taken once a poll
                                                 reads bit 2 as 0 (3.1)
-``+test=limits_overrun``                        a ring overwritten before the MER unit reads it,    DR-09, DR-14
-                                                overrun flag
-``+test=limits_longest``                        four 640-symbol bursts closing together while       longest burst limit
-                                                the stream goes on, none of them overrun
+``+test=limits_overrun+stopped_clear``          a ring overwritten before the MER unit reads it,    DR-09, DR-14,
+                                                overrun flag. Then run cleared while a burst        stopped carrier rule
+                                                waits on a stopped carrier, which is closed,
+                                                logged and reported as missed, ``STATUS`` bit 2
+                                                falling and the waveform table taken after the
+                                                close (3.2)
+``+test=limits_longest+stopped_load``           four 640-symbol bursts closing together while       longest burst limit,
+                                                the stream goes on, none of them overrun. Then      stopped carrier rule
+                                                88 bursts on four carriers with carrier 3
+                                                stopped, whose bursts are closed as missed
+                                                while the others are measured (3.2)
 ``+test=reset_clk +case=timing``                nine ``rst_n`` resets in mid-traffic, a stop of     DR-04, DR-06, DR-08,
                                                 the walk by the run bit (section 5), then the       DR-15
                                                 whole case again
@@ -317,6 +327,174 @@
 No case drives a counter near 0xFFFF. The unit bench of the event counters
 checks the limit and the wrap instead.
 
+3.2 Engineering change 2
+------------------------
+
+Engineering change 2 closes a burst that waits for ring data of a stopped
+carrier (specification, sections 3.1 and 3.4). Its cases are written into
+``tests/cases/eco2`` by the generator that writes those of change 1, and the
+bench looks for a case there before it looks in ``tests/cases/eco1``.
+
+The model takes each carrier's counter advances at the fourth edge after its
+phase-1 samples are at the port, and its stops from the gaps between them. A
+burst is closed when a stop begins before the lead condition of its current
+wait is met, in ``ALLOCATED`` or ``WAIT_END``. The MER unit then passes it to
+the log writer as a missed burst with every figure 0. No case of change 1
+has a stop while a burst waits, and the patched generator writes those cases
+unchanged. The generator fails when a lead condition is met or a wait starts
+within 300 cycles of the start or end of a stop, and when a burst that the
+plan allocates after the stream would be closed before the final reads end.
+A case can name the outcome of each plan entry (measured, missed, closed in
+``ALLOCATED`` or closed in ``WAIT_END``), and the generator then fails when
+the model gives another.
+
+The case ``stopped_clear`` has one 80-symbol QPSK burst on carrier 3, record
+5, with its start time at cycle 2,800. Each carrier sends the two samples of
+a symbol back to back, carrier c in cycles 8k + 2c and 8k + 2c + 1, so every
+carrier runs at 15 Msym/s. Carrier 3 sends nothing from cycle 3,120, 40
+symbols into the burst, and the burst waits for its search lead. The
+counter of carrier 3 last advances four edges after cycle 3,119, so the
+carrier stops in cycle 11,316. The accesses during the stream are listed
+below.
+
+=================  ==============================================  ======================================
+Cycle              Access                                          Expected
+=================  ==============================================  ======================================
+3,220              write 0 to ``CONTROL``, read ``CONTROL``        OKAY, 0
+3,220              read ``STATUS``                                 0x4, the burst waits
+3,720 to 10,720    read ``STATUS`` every 1,000 cycles              0x4
+11,720 to 22,720   read ``STATUS`` every 1,000 cycles              0x0, the burst closed and logged
+23,220             write 0x1078 (120 symbols, 8PSK) to             OKAY, 0x1078, 0x0
+                   ``WAVEFORM[0]``, read it back, read ``STATUS``
+=================  ==============================================  ======================================
+
+The burst must report as missed with every figure 0, its record must count
+one missed burst with ``flags_last`` at missed, and ``BURSTS_DONE`` and
+``BURSTS_MISSED`` must read 1.
+
+The case ``stopped_load`` has 22 slots of 4,400 cycles from cycle 300, with
+one 80-symbol QPSK burst on each carrier in each slot. Carrier c starts
+300 + 1,100 c cycles into the slot, and the burst of slot s on carrier c has
+record 300 + 4 s + c. The bursts of carriers 0 to 2 have their unique words
+up to 15 symbols from the nominal start, frequency offsets up to 1 % and an
+Es/N0 of about 20 dB. Carrier 3 sends nothing from cycle 1,500 and stops in
+cycle 9,692. Its bursts of slots 0 and 1 wait for their search lead and are
+closed at the stop, and those of slots 2 to 21 are closed when they are
+allocated. Run stays 1. The 66 bursts of carriers 0 to 2 must report the
+model's figures and the 22 of carrier 3 must report as missed, with
+``CONTEXT_FULL`` at 0, ``BURSTS_MISSED`` at 22 and ``BURSTS_DONE`` at 88.
+
+The case ``stopped_resume`` runs all four carriers at 15 Msym/s, carrier c
+in cycles 4k + c, with noise of 4 LSB rms and ``DETECT`` at 0x90. Carriers 1
+and 2 send nothing from cycle 2,991, right after a phase-1 sample of each,
+until cycles 12,600 and 13,400. Their counters last advance four edges after
+cycles 2,989 and 2,990, so they stop in cycles 11,186 and 11,187. Carrier 0
+has an 80-symbol QPSK burst every 2,200 cycles from cycle 300, and carrier 3
+every 2,200 cycles from cycle 1,400, besides one at cycle 300. These are all
+measured. The bursts of carriers 1 and 2 are listed below, with their start
+cycles. Every burst other than the two slots of noise has its unique word up
+to 4 symbols from the nominal start, a frequency offset up to 1 % and an
+Es/N0 of about 20 dB.
+
+======  =======  ======  ===============================================  ==================================
+Record  Carrier  Start   Burst                                            Outcome
+======  =======  ======  ===============================================  ==================================
+451     1        300     80 symbols                                       measured
+452     2        300     80 symbols                                       measured
+460     1        1,970   256 symbols, with 128 symbols from its nominal   found, closed in ``WAIT_END`` at
+                         start sent before the silence                    the stop
+461     2        2,603   80-symbol slot of noise, whose search lead is    missed by the estimator and freed
+                         met by the last symbol before the silence        before the stop
+462     2        5,000   80-symbol slot of noise, allocated during the    closed in ``ALLOCATED`` at the
+                         silence                                          stop
+463     1        14,600  80 symbols                                       measured
+464     2        15,200  80 symbols                                       measured
+======  =======  ======  ===============================================  ==================================
+
+Record 460 first takes the figures of the burst of carrier 3 at cycle 300.
+The close must then add one to ``missed``, set ``flags_last`` to missed and
+leave every other field as it is, ``freq_last``, ``timing_last`` and
+``amp_last`` among them, while the report of the closed burst shows the
+missed flag with every figure 0. Run stays 1. The case gives 24 reports,
+and ``BURSTS_DONE`` must read 24, ``BURSTS_MISSED`` 3 and the others 0.
+
+Each ``close_record`` line of ``case.txt`` names a closed burst and the
+number n of offers that may stand in the way of its close and its MER job,
+two for each other burst in flight within 300 cycles of the close by the
+schedule estimate. The bench holds ``m_axis_report_tready`` high in such a
+case, so that the entry is freed in cycle f, three cycles before its report
+is first offered (specification, section 3.3). The carrier's stop s is the
+cycle that begins at the 8,193rd edge after its last counter advance, taken
+four edges after its last phase-1 sample at the port before f, and the entry
+is allocated by cycle a, six edges after the start time is at the port. With
+c the later of s and a, the bench requires c < f <= c + 20 + 16 n + 19 + 32.
+The close comes within 19 cycles of the stop (8,212 less 8,193, section
+3.4) and within 20 of the allocation, each offer in the way adds 16, and the
+MER job is offered within 19 cycles. The specification gives no bound for
+the MER unit to pass on a missed burst and free its entry, and the bench
+allows 32 cycles for it.
+
+Each ``searched_record`` line names a burst that is not closed although its
+carrier falls silent while it is in flight and stops during the stream. The
+generator writes one when the carrier's last advance before a stop lies
+between the burst's allocation and its free by the schedule estimate, and
+fails when that free lies within 300 cycles of the stop. The bench requires
+f < s, with f and s found as for a closed burst, because a close would free
+the entry only after the stop. The report alone cannot tell the two apart,
+since a burst closed in ``ALLOCATED`` and one missed by the estimator give
+the same report and record.
+
+The three runs fail on the RTL of change 1 alone and pass with change 2, as
+listed below. The count of 24 in ``CONTEXT_FULL`` was read from a build of
+the bench that prints every error, since the run stops printing after 40.
+
+=========================================  ==============================================  ==============================================
+Run                                        RTL of change 1                                 RTL of change 2
+=========================================  ==============================================  ==============================================
+``+test=limits_overrun+stopped_clear``     fails with 22 errors. ``STATUS`` reads 0x4      passes. The entry is freed 28 cycles after
+                                           from cycle 11,720 on, the write to              the stop.
+                                           ``WAVEFORM[0]`` is refused, no report comes
+                                           and ``BURSTS_MISSED`` reads 0.
+``+test=limits_longest+stopped_load``      fails with 151 errors. 48 of the 88 reports     passes. The bursts of slots 0 and 1 are freed
+                                           come, ``CONTEXT_FULL`` reads 24, and the 18     24 and 57 cycles after the stop, and every
+                                           bursts of carriers 0 to 2 in slots 16 to 21     later one 34 cycles after its allocation.
+                                           are not allocated.
+``+test=timing+stopped_resume``            fails with 9 errors. The burst of record 460    passes. The bursts of records 460 and 462 are
+                                           waits in ``WAIT_END`` until carrier 1 resumes   freed 35 and 67 cycles after their stops, and
+                                           and reports figures, that of record 462 is      that of record 461 7,599 cycles before its
+                                           searched once carrier 2 resumes and freed in    stop.
+                                           cycle 14,166, record 460 differs and
+                                           ``BURSTS_MISSED`` reads 2.
+=========================================  ==============================================  ==============================================
+
+The close bound was checked once on two faulty copies of the RTL of change 2,
+whose count of cycles since an advance is 14 and 12 bits wide. With the wider
+count the burst of ``stopped_clear`` and the first four closed bursts of
+``stopped_load`` are freed more than the bound after their stop or
+allocation. With the narrower count the bursts that wait at the stop are freed
+before it. In ``stopped_load`` these are the only errors, since the reports,
+records and counters come out as expected.
+
+Two more faulty copies of the RTL of change 2 were run once through all
+twelve runs. In the first, the check of an entry in ``WAIT_END`` ignores the
+stopped state. ``+test=timing+stopped_resume`` then fails with 8 errors, the
+errors of the RTL of change 1 less that of record 462, while the runs of
+``stopped_clear`` and ``stopped_load`` pass. In the second, the search lead
+needs 50 symbols in place of 49. Only ``+test=timing+stopped_resume`` fails,
+with the one error of its ``searched_record`` check: the burst of record 461
+waits until the stop, is closed and is freed 29 cycles after it. No other
+check of the bench finds this fault.
+
+The cases leave parts of the rule unchecked. No entry meets its lead
+condition while its carrier is stopped. That needs an engine wait of more
+than 8,193 cycles after the advance that met the lead, while a search with
+all 15 other entries ahead of it waits about 5,000 cycles by the schedule
+estimate (330 cycles a search). The burst of record 461 is the nearest case
+that the generator can place. No wait starts within 300 cycles of a resume,
+at most two carriers are stopped at once, and the counts after a ``clk``
+reset are not tested. The bench sees the free and not the close, so a close
+up to 23 cycles early passes.
+
 4 Figures
 =========
 
