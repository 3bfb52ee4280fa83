diff -ruN a/tb/chevrotain_tb.sv b/tb/chevrotain_tb.sv
--- a/tb/chevrotain_tb.sv
+++ b/tb/chevrotain_tb.sv
@@ -207,6 +207,10 @@
   longint       case_key[string];
   logic [13:0]  final_address[$];
   logic [31:0]  final_data[$];
+  longint       control_cycle[$];
+  byte          control_op[$];
+  logic [13:0]  control_address[$];
+  logic [31:0]  control_data[$];
   int           samples_fd;
   logic [31:0]  stream_start_time;
   longint       stream_cycles;
@@ -245,7 +249,7 @@
     longint      value;
     int          count;
 
-    case_dir = {"tests/cases/", name};
+    case_dir = {"tests/cases/eco1/", name};
     setup_op.delete();
     setup_address.delete();
     setup_data.delete();
@@ -257,6 +261,10 @@
     case_key.delete();
     final_address.delete();
     final_data.delete();
+    control_cycle.delete();
+    control_op.delete();
+    control_address.delete();
+    control_data.delete();
 
     // setup.txt
     fd = open_case_file("setup.txt");
@@ -275,6 +283,21 @@
     end
     $fclose(fd);
 
+    // control.txt
+    fd = open_case_file("control.txt");
+    while (next_data_line(fd, line)) begin
+      if ($sscanf(line, "%h %s %h %h", value, word, address, data) != 4
+          || !(word == "W" || word == "X" || word == "R" || word == "Y" || word == "P")) begin
+        fail({"control.txt: unreadable line: ", line});
+        continue;
+      end
+      control_cycle.push_back(value);
+      control_op.push_back(word.getc(0));
+      control_address.push_back(address[13:0]);
+      control_data.push_back(data);
+    end
+    $fclose(fd);
+
     // reports.txt
     fd = open_case_file("reports.txt");
     while (next_data_line(fd, line)) begin
@@ -338,6 +361,9 @@
     note($sformatf("case %s: %0d setup accesses, %0d stream cycles, %0d reports, %0d records",
                    name, setup_op.size(), stream_cycles, expected_report.size(),
                    record_index.size()));
+    if (control_op.size() > 0) begin
+      note($sformatf("case %s: %0d accesses during the stream", name, control_op.size()));
+    end
   endfunction
 
   function automatic void open_samples();
@@ -1056,18 +1082,73 @@
     end
   endtask
 
+  task automatic apply_access(input byte op, input logic [13:0] address, input logic [31:0] data);
+    case (op)
+      "W": write_expect(address, data, 4'hF, OKAY);
+      "X": write_expect(address, data, 4'hF, SLVERR);
+      "R": read_expect(address, data, 32'hFFFF_FFFF);
+      "Y": read_refused(address);
+      "P": poll_until_clear(address, data);
+      default: fail("register operation unknown");
+    endcase
+  endtask
+
   task automatic apply_setup();
     foreach (setup_op[i]) begin
-      case (setup_op[i])
-        "W": write_expect(setup_address[i], setup_data[i], 4'hF, OKAY);
-        "X": write_expect(setup_address[i], setup_data[i], 4'hF, SLVERR);
-        "R": read_expect(setup_address[i], setup_data[i], 32'hFFFF_FFFF);
-        "Y": read_refused(setup_address[i]);
-        default: fail("setup operation unknown");
-      endcase
+      if (setup_op[i] == "P") fail("setup.txt: no poll before the stream");
+      else apply_access(setup_op[i], setup_address[i], setup_data[i]);
     end
   endtask
 
+  // The accesses of control.txt, each once the stream has reached its cycle.
+  // An access follows a poll at the next axil_clk edge after the answer.
+  task automatic apply_control();
+    foreach (control_op[i]) begin
+      wait (stream_index >= control_cycle[i] || stream_finished);
+      if (stream_index < control_cycle[i]) fail("control.txt: access past the end of the stream");
+      apply_access(control_op[i], control_address[i], control_data[i]);
+    end
+  endtask
+
+  // Reads the register back to back until the masked bits read 0
+  task automatic poll_until_clear(input logic [13:0] address, input logic [31:0] mask);
+    logic [31:0] data;
+    logic [1:0]  response;
+    for (int polls = 1; polls <= AXIL_TIMEOUT; polls++) begin
+      axil_read(address, data, response);
+      if (response != OKAY) begin
+        fail($sformatf("poll of %h: %s", address, response_name(response)));
+        return;
+      end
+      if ((data & mask) == 0) begin
+        note($sformatf("poll of %h: %h after %0d reads", address, data, polls));
+        return;
+      end
+    end
+    fail($sformatf("poll of %h: bits %h never clear", address, mask));
+  endtask
+
+  // A burst is surely in flight once its start time is 32 stream cycles past
+  // while its last postamble sample has not reached the port. A missed burst
+  // is left out, since it is freed after its preamble.
+  function automatic bit burst_surely_in_flight();
+    longint start;
+    longint first;
+    longint last;
+    foreach (expected_report[i]) begin
+      if (expected_used[i] || expected_report[i][49]) continue;
+      if (place_burst(i, start, first, last) == 0 && start >= 0 && start + 32 <= stream_index) begin
+        return 1'b1;
+      end
+    end
+    return 1'b0;
+  endfunction
+
+  // A legal waveform word other than the given one
+  function automatic logic [31:0] other_waveform(input logic [31:0] word);
+    return {18'd0, word[13:12], 2'd0, word[9:0] == 10'd640 ? 10'd80 : 10'd640};
+  endfunction
+
   // Reads every record of records.txt, words 0 to 3 in order
   task automatic check_records();
     logic [31:0] data;
@@ -1133,8 +1214,9 @@
   // One case from setup to records
   task automatic run_case(input string name, input ready_mode_t ready_mode);
     load_case(name);
-    watchdog_cycles = cycle + 4 * CLEAR_CYCLES + 20 * setup_op.size() + stream_cycles
-                      + case_key["drain_cycles"] + 80 * record_index.size() + 20000;
+    watchdog_cycles = cycle + 4 * CLEAR_CYCLES + 20 * setup_op.size() + 40 * control_op.size()
+                      + stream_cycles + case_key["drain_cycles"] + 80 * record_index.size()
+                      + 20000;
     power_up();
     axil_throttle = (ready_mode == READY_RANDOM);
     wait_clear_pass();
@@ -1143,12 +1225,12 @@
     report_ready_mode = ready_mode;
     wait_clk(4);
     start_stream();
+    apply_control();
     wait_case_end();
     report_ready_mode = READY_HIGH;
     check_reports_complete();
     check_records();
     check_counters();
-    read_expect(ADDR_STATUS, 32'h0000_0001, 32'hFFFF_FFFF);
     axil_throttle = 1'b0;
     note($sformatf("case %s: %0d reports received", name, reports_received));
   endtask
@@ -1798,7 +1880,13 @@
     wait (stream_index >= stop);
     write_expect(ADDR_CONTROL, 32'h0, 4'hF, OKAY);
     read_expect(ADDR_CONTROL, 32'h0, 32'hFFFF_FFFF);
-    read_expect(ADDR_STATUS, 32'h0, 32'hFFFF_FFFF);
+
+    // Bursts of the earlier start time are still in flight, so the table
+    // stays locked after run falls.
+    if (!burst_surely_in_flight()) fail("no burst in flight when the run bit was cleared");
+    read_expect(ADDR_STATUS, 32'h0000_0004, 32'hFFFF_FFFF);
+    write_expect(ADDR_WAVEFORM, other_waveform(setup_value(ADDR_WAVEFORM, 32'h0)), 4'hF, SLVERR);
+    read_expect(ADDR_WAVEFORM, setup_value(ADDR_WAVEFORM, 32'h0), 32'hFFFF_FFFF);
     wait (stream_finished);
     wait_clk(int'(case_key["drain_cycles"]));
 
@@ -1895,7 +1983,15 @@
     case (kind)
       FIRST_READ_ID:      read_expect(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF);
       FIRST_READ_CONTROL: read_expect(ADDR_CONTROL, 32'h1, 32'hFFFF_FFFF);
-      FIRST_READ_STATUS:  read_expect(ADDR_STATUS, 32'h1, 32'hFFFF_FFFF);
+      FIRST_READ_STATUS: begin
+        if (burst_surely_in_flight()) begin
+          read_expect(ADDR_STATUS, 32'h5, 32'hFFFF_FFFF);
+        end
+        else begin
+          note("STATUS bit 2 not judged: no burst surely in flight");
+          read_expect(ADDR_STATUS, 32'h1, 32'hFFFF_FFFB);
+        end
+      end
       FIRST_READ_PLAN:    read_expect(ADDR_PLAN, setup_value(ADDR_PLAN, 32'h0), 32'hFFFF_FFFF);
       FIRST_WRITE_PLAN: begin
         spare_value[SPARES - 1]  = spare_value[SPARES - 1] + 32'h0000_2002;
--- a/design.json
+++ b/design.json
@@ -74,7 +74,7 @@
       "+test=frequency",
       "+test=missed+limits_signal",
       "+test=limits_plan",
-      "+test=limits_context",
+      "+test=limits_context+limits_waveform",
       "+test=limits_overrun",
       "+test=limits_longest",
       "+test=reset_clk +case=timing",
--- a/doc/verification.rst
+++ b/doc/verification.rst
@@ -29,10 +29,12 @@
 
 A case run loads the case, resets both domains, waits for the log clear
 pass, makes the register accesses of ``setup.txt`` and then drives one line
-of ``samples.txt`` a ``clk`` cycle with ``frame_time = start + k``. After the
-stream ``frame_time`` keeps counting. The bench waits for every expected
-report or ``drain_cycles``, reads all four words of every record in
-``records.txt`` in order, and reads the registers of the ``final_read`` lines.
+of ``samples.txt`` a ``clk`` cycle with ``frame_time = start + k``. During
+the stream it makes the accesses of ``control.txt``, each once the stream
+has reached its cycle. After the stream ``frame_time`` keeps counting. The
+bench waits for every expected report or ``drain_cycles``, reads all four
+words of every record in ``records.txt`` in order, and reads the counters
+and ``STATUS`` of the ``final_read`` lines.
 
 Each run ends with the line ``BENCH PASS``, or with ``BENCH FAIL`` and the
 count of errors. Every error is printed with its simulation time and ``clk``
@@ -119,8 +121,14 @@
 ``+test=limits_plan``                           late entry skipped and counted, equal start         DR-08, DR-09, DR-12
                                                 times, frame wrap by ``FRAME_LENGTH``,
                                                 ``frame_time`` through 2**32, refused waveforms
-``+test=limits_context``                        17 bursts due at once, the 17th counted in          context file rule
-                                                ``CONTEXT_FULL``
+``+test=limits_context+limits_waveform``        17 bursts due at once, the 17th counted in          context file rule,
+                                                ``CONTEXT_FULL``, and ``STATUS`` bit 2 while        waveform table rule
+                                                context entry 15 alone is in flight. Then
+                                                waveform writes refused while run is 1 and
+                                                while a burst is in flight after run falls,
+                                                ``STATUS`` bit 2 while bursts are in flight
+                                                and when idle, and a write taken in the first
+                                                cycle after bit 2 falls (3.1)
 ``+test=limits_overrun``                        a ring overwritten before the MER unit reads it,    DR-09, DR-14
                                                 overrun flag
 ``+test=limits_longest``                        four 640-symbol bursts closing together while       longest burst limit
@@ -139,6 +147,109 @@
 DR-10 and DR-11 are covered by the placement and floorplan runs, not by the
 bench.
 
+3.1 Engineering change 1
+------------------------
+
+Engineering change 1 refuses a waveform write while run is 1 or while a
+burst is in flight, adds ``STATUS`` bit 2, and holds the five error counters
+at 0xFFFF. Every case's setup now ends with a legal write to
+``WAVEFORM[0]`` after the run bit, which must be refused, and a read-back of
+the entry. Every case ends with a read of ``STATUS``, which the model gives.
+
+The case ``limits_waveform`` makes the accesses below during its stream.
+One 640-symbol and one 160-symbol burst start at cycle 300, and two more
+entries are due at cycle 3,000, after run has been cleared.
+
+======  ================================================  ==========================================
+Cycle   Access                                            Expected
+======  ================================================  ==========================================
+100     read ``STATUS``, before the first start time      0x1, run and no burst in flight
+100     legal write to ``WAVEFORM[1]``, then read it      SLVERR, entry unchanged
+1,200   read ``STATUS``                                   0x5, both bursts in flight
+1,200   legal write to ``WAVEFORM[0]``, then read it      SLVERR, entry unchanged
+2,000   write 0 to ``CONTROL``, read ``CONTROL``          OKAY, 0
+2,000   read ``STATUS``                                   0x4, the 640-symbol burst in flight
+2,000   legal write to ``WAVEFORM[0]``, then read it      SLVERR, entry unchanged
+2,000   read ``STATUS`` back to back until bit 2 is 0     OKAY on every read
+2,000   the same write at the next ``axil_clk`` edge      OKAY, the new entry reads back
+2,000   read ``STATUS``                                   0x0
+======  ================================================  ==========================================
+
+The two bursts must report and update their records. The entries due after
+the stop must not report, their records must read 0, and ``BURSTS_DONE``
+must read 2.
+
+The case ``limits_context`` checks ``STATUS`` bit 2 on the last context
+entry alone. Entries are allocated lowest free first, so entry 15 takes the
+16th of the 17 bursts due at cycle 300. Its waveform is 640 symbols long and
+its carrier, carrier 3, runs at half rate (7.5 Msym/s), so by the schedule
+estimate the other fifteen entries are free from cycle 5,855 and entry 15
+stays in flight until cycle 11,045. The generator allocates the entries as
+the specification does and fails unless entry 15 is the only entry in flight
+during each access before the poll, with 300 cycles of margin at each end of
+that window. The accesses are listed below.
+
+======  ================================================  ==========================================
+Cycle   Access                                            Expected
+======  ================================================  ==========================================
+8,000   read ``STATUS``                                   0x5, run and entry 15 in flight
+8,000   write 0 to ``CONTROL``, read ``CONTROL``          OKAY, 0
+8,000   read ``STATUS``                                   0x4, entry 15 alone in flight
+8,000   legal write to ``WAVEFORM[1]``, the entry of      SLVERR, entry unchanged
+        entry 15's burst, then read it
+8,000   read ``STATUS`` back to back until bit 2 is 0     OKAY on every read
+8,000   the same write at the next ``axil_clk`` edge      OKAY, the new entry reads back
+8,000   read ``STATUS``                                   0x0
+======  ================================================  ==========================================
+
+These checks answer the mutant of the sign-off draw in which bit 2 ignores
+entry 15 (``u_context.entry_free[15]`` stuck at 1 in ``~&entry_free``),
+which the other cases let through. With it both ``STATUS`` reads lack bit 2,
+the write is taken, and entry 15's burst then ends with the new length, so
+its report and record differ as well. Entry 15's burst finds the unique word
+of the carrier's 128-symbol burst and only noise at its postamble, so it
+reports a slip.
+
+The sign-off of change 1 gives the figures below for coverage and mutants.
+
+=====================  ============================  ==========
+Measure                Result                        Bar
+=====================  ============================  ==========
+Lines                  99.2 % (2,396 of 2,416)       90 %
+Branches               98.4 % (1,048 of 1,065)       90 %
+Mutants, all           26 of 30 caught               26
+Mutants, control       19 of 20 caught               14
+=====================  ============================  ==========
+
+The five survivors are those of section 10, in the power sums, the odd
+derotator, the log and plan macros and the correlator's divider. None of
+them lies in logic that the change touches.
+
+The bench expectations that the change alters are listed below. With the
+frozen bench, the runs of ``limits_plan``, ``reset_clk`` and ``reset_axil``
+fail on the changed RTL for exactly these reasons.
+
+==============================  ==================================  ==================================================
+Run and check                   Before, after                       Reason
+==============================  ==================================  ==================================================
+``limits_plan``, ``STATUS``     0x1, 0x5 (``final_read``)           the plan's frames go on after the stream, so
+after the drain                                                     the first entry of the fourth frame is allocated
+                                                                    and waits for samples that never come
+``reset_clk``, ``STATUS``       0x0, 0x4                            the bursts of the earlier start time are still
+after run is cleared (5)                                            in flight. A legal write to ``WAVEFORM[0]`` is
+                                                                    now made there too and must be refused.
+``reset_axil`` event 7, first   0x1, 0x5                            the 640-symbol burst of the workload is in
+access ``STATUS`` (6)                                               flight at eight ninths of the stream
+==============================  ==================================  ==================================================
+
+The bench takes a burst as surely in flight when its start time lies at
+least 32 stream cycles back and its last postamble sample has not yet
+reached the port, leaving out missed bursts, which are freed after their
+preamble. Event 7 of the ``axil_clk`` reset run checks bit 2 only then, and
+the ``clk`` reset run fails when no burst is surely in flight at the stop.
+No case drives a counter near 0xFFFF. The unit bench of the event counters
+checks the limit and the wrap instead.
+
 4 Figures
 =========
 
@@ -190,8 +301,10 @@
 replay writes 0 to the run bit between the last two start times of the plan.
 Every burst that started before must still report and update its record,
 no later burst may report, ``BURSTS_DONE`` must count the earlier bursts and
-the records of the later ones must read 0. Event 8 follows, and after it the
-whole case is checked.
+the records of the later ones must read 0. Right after the stop ``STATUS``
+must read 0x4, since the bursts of the earlier start time are in flight, and
+a legal write to ``WAVEFORM[0]`` must be refused with the entry unchanged.
+Event 8 follows, and after it the whole case is checked.
 
 The events are listed below.
 
@@ -226,7 +339,8 @@
 setup wrote keep their values, and the plan reads back with each spare entry
 holding its old value or the one written during the reset. The sample stream
 is never refused, and every report, record and counter of the case is
-checked at the end.
+checked at the end. The ``STATUS`` read of event 7 must give 0x5 while a
+burst is surely in flight (3.1), and otherwise 0x1 in bits 1 and 0.
 
 The events are listed below.
 
@@ -327,6 +441,11 @@
                                                     the same bench with two writes on one entry
 ``tests/context/run.sh --selftest [FOLDER]``        the bench on two broken copies of the file:
                                                     W1 priority swapped, read port 0 registered
+``tests/counters/run.sh [--rtl RTL] [FOLDER]``      unit bench of the event counters on the RTL in
+                                                    ``RTL`` (``rtl`` unless given)
+``tests/counters/run.sh --selftest --rtl RTL``      the same bench on the frozen release's RTL,
+                                                    whose error counters wrap (``FOLDER`` as
+                                                    above)
 ==================================================  ==================================================
 
 ``tests/measurement_targets_selftest.sh`` runs ``make clock-latency`` and
@@ -560,3 +679,37 @@
 ``make ci`` and ``make signoff`` run it. The sign-off mutant check judges
 its mutants by the top-level bench only, so it still counts mutant 2 as a
 survivor.
+
+Unit bench of the event counters
+================================
+
+A counter needs 65,535 events to reach its limit, far more than a top-level
+run can make, so ``tests/counters/counters_tb.sv`` drives
+``chevrotain_axil`` alone in Verilator 5. It drives the six event inputs and
+reads the counters through the slave's AXI4-Lite port, with both clocks as
+in the top-level bench and ``clk_reset_pending`` held through each ``clk``
+reset. Nothing is preloaded. The steps are listed below, each followed by a
+read of all six counters against the bench's own count.
+
+=====  ================================================================================
+Step   Events
+=====  ================================================================================
+1      none after the power-up reset
+2      3,000 cycles of random events, the event of the counter at 0x20 + 4 n
+       high in n + 1 of 8 cycles
+3      back to back on each counter until it holds 0xFFFE
+4      one on each counter in turn, each to 0xFFFF
+5      one more on each counter in turn: the error counters keep 0xFFFF and
+       ``BURSTS_DONE`` wraps to 0
+6      1,000 cycles on all six at once
+7      a ``clk`` reset alone, then five on all six, which must read 5
+=====  ================================================================================
+
+The build and run take about six seconds, with scratch files in
+``build/counters`` unless a folder is given. ``--rtl`` names the RTL folder,
+relative to the project root, so that the bench runs on the patched copy of
+the change. The self-test runs the same bench on the frozen release's RTL,
+given with ``--rtl``, and passes only when no check fails before the first
+error counter is driven past 0xFFFF and each of the five then reads 0. It
+refuses the tree's own ``rtl`` folder. The bench does not reset the
+``axil_clk`` domain alone or read a counter while events arrive.
diff -ruN a/tests/counters/counters_tb.sv b/tests/counters/counters_tb.sv
--- a/tests/counters/counters_tb.sv
+++ b/tests/counters/counters_tb.sv
@@ -0,0 +1,316 @@
+// =============================================================================
+// counters_tb.sv : unit testbench of the event counters
+// =============================================================================
+
+`timescale 1ns / 1ps
+
+module counters_tb;
+
+  localparam realtime     PERIOD        = 10.0;
+  localparam realtime     DRIVE_DELAY   = 1.0;
+  localparam int          COUNTERS      = 6;
+  localparam int          LIMIT         = 'hFFFF;
+  localparam int          RANDOM_CYCLES = 3000;
+  localparam int          HELD_CYCLES   = 1000;
+  localparam int          AXIL_TIMEOUT  = 200;
+  localparam longint      WATCHDOG      = 300000;
+  localparam int          ERRORS_SHOWN  = 40;
+
+  localparam logic [13:0] ADDR_COUNTER  = 14'h0020;
+  localparam logic [1:0]  OKAY          = 2'b00;
+
+  // Address order, BURSTS_DONE first
+  localparam string NAME[COUNTERS] = '{
+    "BURSTS_DONE", "LATE_SKIPPED", "CONTEXT_FULL", "REPORTS_DROPPED", "BURSTS_MISSED",
+    "BURSTS_FLAGGED"
+  };
+
+  // ===========================================================================
+  // Design under test
+  // ===========================================================================
+  logic             clk;
+  logic             rst_n;
+  logic             axil_clk;
+  logic             axil_rst_n;
+  logic             scan_en;
+  logic             clk_reset_pending;
+  logic [13:0]      s_axil_awaddr;
+  logic             s_axil_awvalid;
+  logic             s_axil_awready;
+  logic [31:0]      s_axil_wdata;
+  logic [3:0]       s_axil_wstrb;
+  logic             s_axil_wvalid;
+  logic             s_axil_wready;
+  logic [1:0]       s_axil_bresp;
+  logic             s_axil_bvalid;
+  logic             s_axil_bready;
+  logic [13:0]      s_axil_araddr;
+  logic             s_axil_arvalid;
+  logic             s_axil_arready;
+  logic [31:0]      s_axil_rdata;
+  logic [1:0]       s_axil_rresp;
+  logic             s_axil_rvalid;
+  logic             s_axil_rready;
+  logic             run;
+  logic [31:0]      frame_start;
+  logic [31:0]      frame_length;
+  logic [15:0]      late_window;
+  logic [7:0]       detect_threshold;
+  logic [7:0][11:0] waveform_table;
+  logic             burst_done;
+  logic             late_skipped;
+  logic             context_full;
+  logic             report_dropped;
+  logic             burst_missed;
+  logic             burst_flagged;
+  logic             burst_in_flight;
+  logic             clear_busy;
+  logic             plan_start;
+  logic             plan_write;
+  logic [8:0]       plan_entry;
+  logic [31:0]      plan_data;
+  logic [3:0]       plan_strobe;
+  logic             plan_done;
+  logic [31:0]      plan_read_data;
+  logic             log_start;
+  logic [8:0]       log_record;
+  logic             log_done;
+  logic [127:0]     log_read_data;
+
+  // The frozen release has no burst_in_flight port, and .* leaves the bench's
+  // signal unconnected there, so one bench serves both releases.
+  chevrotain_axil dut (.*);
+
+  logic [COUNTERS-1:0] event_in;
+
+  assign burst_done     = event_in[0];
+  assign late_skipped   = event_in[1];
+  assign context_full   = event_in[2];
+  assign report_dropped = event_in[3];
+  assign burst_missed   = event_in[4];
+  assign burst_flagged  = event_in[5];
+
+  // ===========================================================================
+  // Clocks
+  // ===========================================================================
+  // axil_clk toggles on every clk rising edge, as on the chip.
+  initial begin
+    clk      = 1'b0;
+    axil_clk = 1'b0;
+    forever begin
+      #(PERIOD / 2.0);
+      clk      = 1'b1;
+      axil_clk = ~axil_clk;
+      #(PERIOD / 2.0);
+      clk      = 1'b0;
+    end
+  end
+
+  longint cycle;
+  int     errors;
+
+  always @(posedge clk) begin
+    cycle <= cycle + 1;
+    if (cycle >= WATCHDOG) begin
+      fail($sformatf("watchdog: still busy after %0d cycles", cycle));
+      finish_run();
+    end
+  end
+
+  function automatic void fail(input string message);
+    errors = errors + 1;
+    if (errors <= ERRORS_SHOWN) $display("ERROR %0t cycle %0d: %s", $realtime, cycle, message);
+  endfunction
+
+  function automatic void finish_run();
+    if (errors == 0) begin
+      $display("BENCH PASS");
+      $finish;
+    end
+    else begin
+      $display("BENCH FAIL: %0d errors", errors);
+      $fatal(1, "counters_tb failed");
+    end
+  endfunction
+
+  // ===========================================================================
+  // Expected counts
+  // ===========================================================================
+  int expected[COUNTERS];
+
+  function automatic int step(input int index, input int value);
+    if (index == 0) return (value + 1) & LIMIT;
+    return value < LIMIT ? value + 1 : LIMIT;
+  endfunction
+
+  // Drives the events of mask for one clk cycle. Inputs change after the
+  // edge, away from the counters' clock gates.
+  task automatic pulse(input logic [COUNTERS-1:0] mask);
+    event_in = mask;
+    @(posedge clk);
+    #(DRIVE_DELAY);
+    event_in = '0;
+    for (int c = 0; c < COUNTERS; c++) begin
+      if (mask[c]) expected[c] = step(c, expected[c]);
+    end
+  endtask
+
+  // ===========================================================================
+  // AXI4-Lite reads
+  // ===========================================================================
+  task automatic axil_read(input logic [13:0] address, output logic [31:0] data,
+                           output logic [1:0] response);
+    int waited;
+    data     = '0;
+    response = 2'b11;
+    @(posedge axil_clk);
+    #(DRIVE_DELAY);
+    s_axil_araddr  = address;
+    s_axil_arvalid = 1'b1;
+    waited         = 0;
+    do begin
+      @(posedge axil_clk);
+      waited = waited + 1;
+      if (waited > AXIL_TIMEOUT) begin
+        fail($sformatf("read of %h not accepted", address));
+        return;
+      end
+    end while (!s_axil_arready);
+    #(DRIVE_DELAY);
+    s_axil_arvalid = 1'b0;
+    do begin
+      @(posedge axil_clk);
+      waited = waited + 1;
+      if (waited > AXIL_TIMEOUT) begin
+        fail($sformatf("read of %h not answered", address));
+        return;
+      end
+    end while (!s_axil_rvalid);
+    data     = s_axil_rdata;
+    response = s_axil_rresp;
+  endtask
+
+  // Reads all six counters with the events idle
+  task automatic check_counters(input string label);
+    logic [31:0] data;
+    logic [1:0]  response;
+    int          wrong;
+    wrong = 0;
+    repeat (4) @(posedge clk);
+    for (int c = 0; c < COUNTERS; c++) begin
+      axil_read(ADDR_COUNTER + 14'(4 * c), data, response);
+      if (response != OKAY) begin
+        fail($sformatf("%s: %s read answered %b", label, NAME[c], response));
+        wrong = wrong + 1;
+      end
+      else if (data != 32'(expected[c])) begin
+        fail($sformatf("%s: %s read %h, expected %h", label, NAME[c], data, expected[c]));
+        wrong = wrong + 1;
+      end
+    end
+    $display("CHECK %s: %0d of %0d counters right (%h %h %h %h %h %h)", label, COUNTERS - wrong,
+             COUNTERS, expected[0], expected[1], expected[2], expected[3], expected[4],
+             expected[5]);
+  endtask
+
+  // ===========================================================================
+  // Resets
+  // ===========================================================================
+  // clk_reset_pending is held through the clk reset, as the reset sequence
+  // holds it, so that the slave keeps its readies low. The resets start high
+  // at power-up, since the registers are cleared only by a falling edge.
+  task automatic reset_clk_domain(input bit with_axil);
+    @(posedge clk);
+    #(DRIVE_DELAY);
+    clk_reset_pending = 1'b1;
+    repeat (4) @(posedge clk);
+    #(DRIVE_DELAY);
+    rst_n = 1'b0;
+    if (with_axil) axil_rst_n = 1'b0;
+    repeat (8) @(posedge clk);
+    #(DRIVE_DELAY);
+    rst_n             = 1'b1;
+    axil_rst_n        = 1'b1;
+    clk_reset_pending = 1'b0;
+    repeat (8) @(posedge clk);
+    for (int c = 0; c < COUNTERS; c++) expected[c] = 0;
+  endtask
+
+  // ===========================================================================
+  // Sequence
+  // ===========================================================================
+  initial begin
+    logic [COUNTERS-1:0] mask;
+    bit                  busy;
+
+    $timeformat(-9, 1, " ns", 0);
+    errors            = 0;
+    cycle             = 0;
+    rst_n             = 1'b1;
+    axil_rst_n        = 1'b1;
+    scan_en           = 1'b0;
+    clk_reset_pending = 1'b0;
+    s_axil_awaddr     = '0;
+    s_axil_awvalid    = 1'b0;
+    s_axil_wdata      = '0;
+    s_axil_wstrb      = '0;
+    s_axil_wvalid     = 1'b0;
+    s_axil_bready     = 1'b1;
+    s_axil_araddr     = '0;
+    s_axil_arvalid    = 1'b0;
+    s_axil_rready     = 1'b1;
+    event_in          = '0;
+    burst_in_flight   = 1'b0;
+    clear_busy        = 1'b0;
+    plan_done         = 1'b0;
+    plan_read_data    = '0;
+    log_done          = 1'b0;
+    log_read_data     = '0;
+
+    // Power-up
+    reset_clk_domain(1'b1);
+    check_counters("after reset");
+
+    // Random events, each counter at its own rate, so that a counter read at
+    // another's address shows
+    for (int i = 0; i < RANDOM_CYCLES; i++) begin
+      for (int c = 0; c < COUNTERS; c++) mask[c] = $urandom_range(7) <= c;
+      pulse(mask);
+    end
+    check_counters("random events");
+
+    // Up to one below the limit, back to back
+    do begin
+      busy = 1'b0;
+      for (int c = 0; c < COUNTERS; c++) begin
+        mask[c] = expected[c] < LIMIT - 1;
+        busy    = busy | mask[c];
+      end
+      if (busy) pulse(mask);
+    end while (busy);
+    check_counters("one below the limit");
+
+    // To the limit and one past it, one counter at a time
+    for (int c = 0; c < COUNTERS; c++) begin
+      pulse(COUNTERS'(1) << c);
+      check_counters($sformatf("%s at the limit", NAME[c]));
+    end
+    for (int c = 0; c < COUNTERS; c++) begin
+      pulse(COUNTERS'(1) << c);
+      check_counters($sformatf("%s one past the limit", NAME[c]));
+    end
+
+    // Events held on every counter
+    for (int i = 0; i < HELD_CYCLES; i++) pulse('1);
+    check_counters("events held past the limit");
+
+    // A clk reset clears the held limit as well
+    reset_clk_domain(1'b0);
+    check_counters("after a clk reset");
+    for (int i = 0; i < 5; i++) pulse('1);
+    check_counters("after the clk reset and five events");
+
+    finish_run();
+  end
+
+endmodule
diff -ruN a/tests/counters/run.sh b/tests/counters/run.sh
--- a/tests/counters/run.sh
+++ b/tests/counters/run.sh
@@ -0,0 +1,121 @@
+#!/bin/bash
+# =============================================================================
+# run.sh : unit testbench of the event counters
+# =============================================================================
+
+set -u
+root=$(cd "$(dirname "$0")/../.." && pwd)
+cd "$root"
+
+mode=check
+rtl=rtl
+out=build/counters
+while [ $# -gt 0 ]; do
+  case "$1" in
+    --selftest) mode=selftest ;;
+    --rtl)      rtl=${2:-}; shift ;;
+    *)          out=$1 ;;
+  esac
+  shift
+done
+
+fail() {
+  echo "counters: $*"
+  echo "0 passed, 1 failed"
+  exit 1
+}
+
+# =============================================================================
+# Tools and inputs
+# =============================================================================
+
+for tool in verilator timeout; do
+  command -v $tool > /dev/null || fail "no $tool on PATH"
+done
+verilator --version 2>/dev/null | grep -q "^Verilator 5\." || fail "Verilator 5 is required"
+
+[ -n "$rtl" ] || fail "--rtl needs a folder"
+[ -d "$rtl" ] || fail "no folder $rtl"
+rtl=$(cd "$rtl" && pwd)
+design="chevrotain_pkg.sv chevrotain_clock_gate.sv chevrotain_axil.sv"
+bench=tests/counters/counters_tb.sv
+for file in $design; do
+  [ -f "$rtl/$file" ] || fail "no file $rtl/$file"
+done
+[ -f "$bench" ] || fail "no file $bench"
+
+# The self-test runs on the frozen release, whose error counters wrap, and
+# must not be pointed at the tree under test by mistake.
+if [ $mode = selftest ] && [ "$rtl" = "$root/rtl" ]; then
+  fail "the self-test needs --rtl with the frozen release's rtl folder"
+fi
+
+mkdir -p "$out" || fail "cannot make $out"
+
+# =============================================================================
+# Build and run
+# =============================================================================
+
+# Builds and runs the bench on the design files in $rtl, and leaves the
+# simulator's exit status in $status and its log in $out/$1/run.log.
+run() {
+  local name=$1
+  local sources=""
+  local file
+  for file in $design; do
+    sources="$sources $rtl/$file"
+  done
+  rm -rf "$out/$name/obj"
+  mkdir -p "$out/$name"
+  if ! timeout 600 verilator --binary --timing --timescale 1ns/1ps \
+      --x-assign unique --x-initial unique --build-jobs 4 -Wno-fatal \
+      --top-module counters_tb -Mdir "$out/$name/obj" -o counters_tb \
+      $sources $bench > "$out/$name/compile.log" 2>&1; then
+    grep -E "%Error" "$out/$name/compile.log" | head -20
+    fail "compile of $name failed, see $out/$name/compile.log"
+  fi
+  [ -x "$out/$name/obj/counters_tb" ] || fail "no simulator built for $name"
+  timeout 60 "$out/$name/obj/counters_tb" +verilator+seed+1 +verilator+rand+reset+2 \
+    > "$out/$name/run.log" 2>&1
+  status=$?
+}
+
+if [ $mode = check ]; then
+  run check
+  grep -E "^(CHECK|ERROR) " "$out/check/run.log"
+  if [ $status -eq 0 ] && grep -q "^BENCH PASS$" "$out/check/run.log" \
+      && ! grep -qE "%Error|%Fatal" "$out/check/run.log"; then
+    echo "PASS counters on $rtl"
+    echo "1 passed, 0 failed"
+    exit 0
+  fi
+  echo "FAIL counters on $rtl: status $status, see $out/check/run.log"
+  echo "0 passed, 1 failed"
+  exit 1
+fi
+
+# =============================================================================
+# Self-test
+# =============================================================================
+
+# The bench must pass every check up to the limit and then fail on each of
+# the five error counters, which wrap to 0 one event past it.
+run selftest
+log=$out/selftest/run.log
+grep -E "^ERROR " "$log" | head -6
+early=$(sed -n '/^CHECK .*one past the limit/q;/^ERROR /p' "$log" | wc -l)
+missing=""
+for name in LATE_SKIPPED CONTEXT_FULL REPORTS_DROPPED BURSTS_MISSED BURSTS_FLAGGED; do
+  grep -q "^ERROR .*: $name one past the limit: $name read 00000000, expected 0000ffff" "$log" \
+    || missing="$missing $name"
+done
+if [ $status -ne 0 ] && grep -q "^BENCH FAIL" "$log" && ! grep -q "^BENCH PASS$" "$log" \
+    && [ "$early" -eq 0 ] && [ -z "$missing" ]; then
+  echo "PASS selftest wrapping counters: the bench fails, $(grep "^BENCH FAIL" "$log")"
+  echo "1 passed, 0 failed"
+  exit 0
+fi
+echo "FAIL selftest wrapping counters: status $status, $early errors before the limit," \
+  "no wrap seen on [$missing ], see $log"
+echo "0 passed, 1 failed"
+exit 1
