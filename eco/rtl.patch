diff -ru a/rtl/acq_ctrl.sv b/rtl/acq_ctrl.sv
--- a/rtl/acq_ctrl.sv
+++ b/rtl/acq_ctrl.sv
@@ -62,6 +62,7 @@
   output logic [23:0]          lock_tol,
   output logic [7:0]           lock_count,
   input  logic                 dll_locked,
+  input  logic                 dll_lock_loss,
   input  logic [31:0]          dll_error,
   input  logic [31:0]          freq_word
 );
@@ -260,6 +261,7 @@
   logic        acq_fail;
   logic        dwell_error;
   logic        subchip_flag_q;
+  logic        lock_lost;
   logic [15:0] dropped_count;
   logic [15:0] corr_count;
   logic [15:0] corr_cycles;
@@ -271,6 +273,7 @@
       acq_fail <= 1'b0;
       dwell_error <= 1'b0;
       subchip_flag_q <= 1'b0;
+      lock_lost <= 1'b0;
       dropped_count <= '0;
       code_valid <= 1'b0;
     end else begin
@@ -280,8 +283,12 @@
         acq_fail <= 1'b0;
         dwell_error <= 1'b0;
         subchip_flag_q <= 1'b0;
+        lock_lost <= 1'b0;
         dropped_count <= '0;
       end else begin
+        if (dll_lock_loss) begin
+          lock_lost <= 1'b1;
+        end
         if (refuse) begin
           dwell_error <= 1'b1;
         end
@@ -328,7 +335,7 @@
   assign profile_read = req_valid & ~req_write & profile_address & (profile_word < 10'(PROFILE_WORDS));
   assign profile_index = profile_word;
 
-  assign status_word = {17'd0, code_valid, overflow, dwell_error, subchip_flag_q, acq_fail, acq_done, dll_locked, 5'd0, state};
+  assign status_word = {16'd0, lock_lost, code_valid, overflow, dwell_error, subchip_flag_q, acq_fail, acq_done, dll_locked, 5'd0, state};
 
   always_comb begin
     read_word = 32'd0;
diff -ru a/rtl/range_dll.sv b/rtl/range_dll.sv
--- a/rtl/range_dll.sv
+++ b/rtl/range_dll.sv
@@ -18,6 +18,7 @@
   input  logic [7:0]  lock_count,
   output logic [31:0] freq_word,
   output logic        locked,
+  output logic        lock_loss,
   output logic [31:0] error
 );
 
@@ -149,6 +150,9 @@
   assign freq_sum     = $signed({2'b00, freq_nom}) + 34'(correction);
   assign run_next     = {1'b0, run} + 9'd1;
 
+  // The loop drops lock in tracking, as against STOP, ACQUIRE or reset clearing it
+  assign lock_loss = enable & tolerance_valid & locked & ~in_tolerance & (run_next >= {1'b0, lock_count});
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       update_valid     <= 1'b0;
diff -ru a/rtl/ranging_channel.sv b/rtl/ranging_channel.sv
--- a/rtl/ranging_channel.sv
+++ b/rtl/ranging_channel.sv
@@ -142,6 +142,7 @@
   logic [23:0]  lock_tol;
   logic [7:0]   lock_count;
   logic         dll_locked;
+  logic         dll_lock_loss;
   logic [31:0]  dll_error;
   logic [31:0]  freq_word;
 
@@ -196,6 +197,7 @@
     .lock_tol           (lock_tol),
     .lock_count         (lock_count),
     .dll_locked         (dll_locked),
+    .dll_lock_loss      (dll_lock_loss),
     .dll_error          (dll_error),
     .freq_word          (freq_word)
   );
@@ -241,6 +243,7 @@
     .lock_count   (lock_count),
     .freq_word    (freq_word),
     .locked       (dll_locked),
+    .lock_loss    (dll_lock_loss),
     .error        (dll_error)
   );
 
