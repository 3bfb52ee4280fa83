--- a/rtl/chevrotain_scheduler.sv
+++ b/rtl/chevrotain_scheduler.sv
@@ -71,6 +71,7 @@
   localparam int ENGINE_MER        = 0;
   localparam int ENGINE_ESTIMATOR  = 1;
   localparam int ENGINE_CORRELATOR = 2;
+  localparam int ENGINE_CLOSE      = 3;
 
   // ---------------------------------------------------------------------------
   // Local copies of registers, frame time and counters
@@ -107,6 +108,34 @@
   end
 
   // ---------------------------------------------------------------------------
+  // Stall counts
+  // ---------------------------------------------------------------------------
+  logic [3:0][12:0] stall_count;
+  logic [3:0]       stopped;
+
+  // Cycles since each counter advanced, saturating
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      stall_count <= '0;
+    end else begin
+      for (int c = 0; c < 4; c++) begin
+        if (count_early[c] != count_local[c]) begin
+          stall_count[c] <= '0;
+        end else if (!stopped[c]) begin
+          stall_count[c] <= stall_count[c] + 13'd1;
+        end
+      end
+    end
+  end
+
+  // Stopped at all ones
+  always_comb begin
+    for (int c = 0; c < 4; c++) begin
+      stopped[c] = &stall_count[c];
+    end
+  end
+
+  // ---------------------------------------------------------------------------
   // Plan walk
   // ---------------------------------------------------------------------------
   walk_t       walk;
@@ -390,6 +419,7 @@
   logic [3:0]  check_entry;
   logic [3:0]  check_state;
   logic [11:0] check_written;
+  logic        check_stopped;
   logic [9:0]  check_length;
   logic [11:0] check_after_end;
   logic [9:0]  sweep_length;
@@ -410,6 +440,7 @@
       check_entry    <= '0;
       check_state    <= STATE_FREE;
       check_written  <= '0;
+      check_stopped  <= 1'b0;
       check_length   <= '0;
     end else begin
       sweep_index    <= sweep_index + 4'd1;
@@ -421,6 +452,7 @@
       check_entry    <= sweep_entry;
       check_state    <= sweep_state;
       check_written  <= count_local[sweep_carrier] - sweep_start;
+      check_stopped  <= stopped[sweep_carrier];
       check_length   <= sweep_length;
     end
   end
@@ -431,27 +463,35 @@
   // ---------------------------------------------------------------------------
   // Job offer
   // ---------------------------------------------------------------------------
+  logic       search_lead;
+  logic       postamble_lead;
   logic       candidate;
-  logic [2:0] candidate_engine;
+  logic [3:0] candidate_engine;
   logic [3:0] candidate_state;
   logic       offer_valid;
-  logic [2:0] offer_engine;
+  logic [3:0] offer_engine;
   logic [3:0] offer_state;
   logic       offer_gated_clk;
   logic       allocate_possible;
-  logic [2:0] job_ready;
-  logic [2:0] job_valid;
+  logic [3:0] job_ready;
+  logic [3:0] job_valid;
   logic       job_taken;
 
+  assign search_lead    = check_written >= 12'(SEARCH_LEAD_SYMBOLS);
+  assign postamble_lead = $signed(check_after_end) >= $signed(12'(POSTAMBLE_LEAD_SYMBOLS));
+
+  // An entry that waits for ring data of a stopped carrier is offered a
+  // close, which no engine takes. It is written on W0 like a job.
   always_comb begin
     candidate        = 1'b0;
     candidate_engine = '0;
     candidate_state  = STATE_FREE;
     case (check_state)
       STATE_ALLOCATED: begin
-        candidate                           = check_written >= 12'(SEARCH_LEAD_SYMBOLS);
-        candidate_engine[ENGINE_CORRELATOR] = 1'b1;
-        candidate_state                     = STATE_SEARCH;
+        candidate                           = search_lead | check_stopped;
+        candidate_engine[ENGINE_CORRELATOR] = search_lead;
+        candidate_engine[ENGINE_CLOSE]      = ~search_lead;
+        candidate_state                     = search_lead ? STATE_SEARCH : STATE_READY;
       end
       STATE_FOUND: begin
         candidate                          = 1'b1;
@@ -459,9 +499,10 @@
         candidate_state                    = STATE_PREAMBLE;
       end
       STATE_WAIT_END: begin
-        candidate                          = $signed(check_after_end) >= $signed(12'(POSTAMBLE_LEAD_SYMBOLS));
-        candidate_engine[ENGINE_ESTIMATOR] = 1'b1;
-        candidate_state                    = STATE_POSTAMBLE;
+        candidate                          = postamble_lead | check_stopped;
+        candidate_engine[ENGINE_ESTIMATOR] = postamble_lead;
+        candidate_engine[ENGINE_CLOSE]     = ~postamble_lead;
+        candidate_state                    = postamble_lead ? STATE_POSTAMBLE : STATE_READY;
       end
       STATE_READY: begin
         candidate                    = 1'b1;
@@ -477,10 +518,11 @@
   assign job_ready[ENGINE_MER]        = mer_job_ready;
   assign job_ready[ENGINE_ESTIMATOR]  = estimator_job_ready;
   assign job_ready[ENGINE_CORRELATOR] = correlator_job_ready;
+  assign job_ready[ENGINE_CLOSE]      = 1'b1;
 
   // W0 is left to an allocation in a cycle where the held burst may take it.
   assign allocate_possible = hold & ~waiting & held_burst;
-  assign job_valid         = offer_valid & ~allocate_possible ? offer_engine : 3'b000;
+  assign job_valid         = offer_valid & ~allocate_possible ? offer_engine : 4'b0000;
   assign job_taken         = |(job_valid & job_ready);
 
   assign mer_job_valid        = job_valid[ENGINE_MER];
@@ -521,10 +563,23 @@
   // ---------------------------------------------------------------------------
   // W0
   // ---------------------------------------------------------------------------
+  logic [63:0] job_data;
+  logic [63:0] job_mask;
+
+  // A close sets the missed bit beside the state.
+  always_comb begin
+    job_data                     = '0;
+    job_data[CTX_STATE_LSB +: 4] = offer_state;
+    job_data[CTX_MISSED_BIT]     = offer_engine[ENGINE_CLOSE];
+    job_mask                     = '0;
+    job_mask[CTX_STATE_LSB +: 4] = 4'hF;
+    job_mask[CTX_MISSED_BIT]     = offer_engine[ENGINE_CLOSE];
+  end
+
   assign ctx_wr_enable = allocate | job_taken;
   assign ctx_wr_index  = allocate ? free_index : job_index;
-  assign ctx_wr_data   = allocate ? allocate_data : {offer_state, 60'd0};
-  assign ctx_wr_mask   = allocate ? {64{1'b1}} : {4'hF, 60'd0};
+  assign ctx_wr_data   = allocate ? allocate_data : job_data;
+  assign ctx_wr_mask   = allocate ? {64{1'b1}} : job_mask;
 
   // ---------------------------------------------------------------------------
   // Plan SRAM port, walk first
