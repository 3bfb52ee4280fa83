diff -ruN a/rtl/chevrotain.sv b/rtl/chevrotain.sv
--- a/rtl/chevrotain.sv
+++ b/rtl/chevrotain.sv
@@ -283,6 +283,11 @@
     .entry_free          (entry_free)
   );
 
+  // A burst is in flight while its context entry is not free.
+  logic burst_in_flight;
+
+  assign burst_in_flight = ~&entry_free;
+
   // ---------------------------------------------------------------------------
   // Scheduler and plan SRAM
   // ---------------------------------------------------------------------------
@@ -577,6 +582,7 @@
     .burst_missed      (burst_missed),
     .burst_flagged     (burst_flagged),
     .clear_busy        (clear_busy),
+    .burst_in_flight   (burst_in_flight),
     .plan_start        (plan_access_start),
     .plan_write        (plan_access_write),
     .plan_entry        (plan_access_entry),
diff -ruN a/rtl/chevrotain_axil.sv b/rtl/chevrotain_axil.sv
--- a/rtl/chevrotain_axil.sv
+++ b/rtl/chevrotain_axil.sv
@@ -47,6 +47,7 @@
   input  logic             burst_missed,
   input  logic             burst_flagged,
   input  logic             clear_busy,
+  input  logic             burst_in_flight,
 
   // Plan access
   output logic             plan_start,
@@ -385,7 +386,7 @@
         register_value    = {31'd0, run};
       end
       12'h002: begin
-        register_value = {30'd0, clear_busy, run};
+        register_value = {29'd0, burst_in_flight, clear_busy, run};
       end
       12'h003: begin
         register_writable = 1'b1;
@@ -416,8 +417,11 @@
     endcase
   end
 
-  // Even lengths from 80 to 640 symbols, modulation QPSK to 16QAM
-  assign waveform_refused = written_value[0]
+  // Even lengths from 80 to 640 symbols, modulation QPSK to 16QAM, and only
+  // while no burst can read the table
+  assign waveform_refused = run
+                          | burst_in_flight
+                          | written_value[0]
                           | (written_value[9:0] < 10'(MIN_BURST_SYMBOLS))
                           | (written_value[9:0] > 10'(MAX_BURST_SYMBOLS))
                           | (written_value[13:12] > MOD_16QAM);
@@ -698,11 +702,20 @@
 
   for (genvar c = 0; c < 6; c++) begin : g_counter
     logic        gated_clk;
+    logic        count_enable;
     logic [15:0] count;
 
+    // BURSTS_DONE wraps, since software takes differences of it. The error
+    // counters stop at 0xFFFF.
+    if (c == 0) begin : g_wrap
+      assign count_enable = counter_event[c];
+    end else begin : g_saturate
+      assign count_enable = counter_event[c] & ~&count;
+    end
+
     chevrotain_clock_gate u_gate (
       .clk         (clk),
-      .enable      (counter_event[c]),
+      .enable      (count_enable),
       .test_enable (scan_en),
       .gated_clk   (gated_clk)
     );
