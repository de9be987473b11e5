--- a/rtl/acq_ctrl.sv
+++ b/rtl/acq_ctrl.sv
@@ -160,11 +160,13 @@
   logic        final_written;
   logic [2:0]  resolve_wait;
   logic        resolving;
+  logic        resolved;         // the resolver ends and no command wins
 
   assign swap = (state == STATE_ACQUIRE) & folding & (dwell_timer == 16'd0);
   assign closing_last = (dwells_done + 8'd1 == dwell_count);
   assign corr_start = start_delay[2];
   assign final_written = dwell_written & last_dwell & (state == STATE_ACQUIRE);
+  assign resolved = (state == STATE_RESOLVE) & resolving & crt_done & ~acquire & ~stop;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -204,7 +206,9 @@
       end else begin
         case (state)
           STATE_CLEAR: begin
-            if (clear_done) begin
+            // A clear_done in the cycle of restart ends the sweep before the command, not the
+            // one that restart starts.
+            if (clear_done && !restart) begin
               state <= acquire_pending ? STATE_ACQUIRE : STATE_IDLE;
               acquire_pending <= 1'b0;
               folding <= acquire_pending;
@@ -266,6 +270,8 @@
   logic [15:0] corr_count;
   logic [15:0] corr_cycles;
   logic        measuring;
+  logic [19:0] offset_result;
+  logic [2:0]  subchip_result;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -276,6 +282,8 @@
       lock_lost <= 1'b0;
       dropped_count <= '0;
       code_valid <= 1'b0;
+      offset_result <= '0;
+      subchip_result <= '0;
     end else begin
       code_valid <= code_enable;
       if (acquire) begin
@@ -292,10 +300,12 @@
         if (refuse) begin
           dwell_error <= 1'b1;
         end
-        if (state == STATE_RESOLVE && resolving && crt_done) begin
+        if (resolved) begin
           acq_done <= 1'b1;
           acq_fail <= ~overflow & ~(&above_threshold);
           subchip_flag_q <= subchip_flag;
+          offset_result <= code_offset;
+          subchip_result <= subchip_offset;
         end
         if (dropped && dropped_count != 16'hFFFF) begin
           dropped_count <= dropped_count + 16'd1;
@@ -342,8 +352,8 @@
     case (word_address)
       REG_STATUS:      read_word = status_word;
       REG_DROPPED:     read_word = {16'd0, dropped_count};
-      REG_OFFSET:      read_word = {12'd0, code_offset};
-      REG_SUBCHIP:     read_word = {29'd0, subchip_offset};
+      REG_OFFSET:      read_word = {12'd0, offset_result};
+      REG_SUBCHIP:     read_word = {29'd0, subchip_result};
       REG_DLL_ERROR:   read_word = dll_error;
       REG_FREQ_WORD:   read_word = freq_word;
       REG_DWELL_DONE:  read_word = {24'd0, dwells_done};
--- a/rtl/peak_search.sv
+++ b/rtl/peak_search.sv
@@ -63,6 +63,8 @@
   end
 
   // RUNNING MAXIMA
+  // The threshold flag is set with the maximum, because the next ACQUIRE replaces THRESHOLD while
+  // PEAKn must keep the flag of the acquisition that found the maximum.
 
   // A strict comparison keeps the lowest phase on a tie, because phases arrive in increasing order.
   for (genvar k = 0; k < COMPONENTS; k++) begin : g_component
@@ -75,25 +77,20 @@
 
     always_ff @(posedge maximum_clk or negedge rst_n) begin
       if (!rst_n) begin
-        seen       <= 1'b0;
-        best_phase <= 8'd0;
-        best_value <= 32'sd0;
+        seen               <= 1'b0;
+        best_phase         <= 8'd0;
+        best_value         <= 32'sd0;
+        above_threshold[k] <= 1'b0;
       end else if (start) begin
-        seen       <= 1'b0;
-        best_phase <= 8'd0;
-        best_value <= 32'sd0;
-      end else if (take) begin
-        seen       <= 1'b1;
-        best_phase <= phase_q;
-        best_value <= value_q;
-      end
-    end
-
-    always_ff @(posedge clk or negedge rst_n) begin
-      if (!rst_n) begin
+        seen               <= 1'b0;
+        best_phase         <= 8'd0;
+        best_value         <= 32'sd0;
         above_threshold[k] <= 1'b0;
-      end else begin
-        above_threshold[k] <= seen & (best_value >= $signed(threshold));
+      end else if (take) begin
+        seen               <= 1'b1;
+        best_phase         <= phase_q;
+        best_value         <= value_q;
+        above_threshold[k] <= value_q >= $signed(threshold);
       end
     end
 
--- a/rtl/profile_accum.sv
+++ b/rtl/profile_accum.sv
@@ -226,7 +226,7 @@
       overflow <= 1'b0;
     end else if (overflow_clear) begin
       overflow <= 1'b0;
-    end else if (s_valid & ~first_dwell_q & sum_saturated) begin
+    end else if (s_valid & ~abort & ~first_dwell_q & sum_saturated) begin
       overflow <= 1'b1;
     end
   end
@@ -287,7 +287,7 @@
     logic [31:0] capture_data;
 
     assign drain_read = drain_active & ~first_dwell_q & (drain_global[0] == 1'(m));
-    assign write_back = s_valid & (s_global[0] == 1'(m));
+    assign write_back = s_valid & ~abort & (s_global[0] == 1'(m));
     assign profile_read = serve & (read_word[0] == 1'(m));
 
     always_comb begin
