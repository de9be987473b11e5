--- a/rtl/apb_regs.sv
+++ b/rtl/apb_regs.sv
@@ -97,11 +97,11 @@
       dwell_count <= DWELL_COUNT_RESET;
       corr_shift  <= CORR_SHIFT_RESET;
       threshold   <= THRESHOLD_RESET;
-      dll_kp      <= DLL_CFG_RESET[4:0];
-      dll_ki      <= DLL_CFG_RESET[12:8];
-      dll_len     <= DLL_CFG_RESET[19:16];
-      lock_tol    <= LOCK_CFG_RESET[23:0];
-      lock_count  <= LOCK_CFG_RESET[31:24];
+      dll_kp      <= DLL_CFG_APB_RESET[4:0];
+      dll_ki      <= DLL_CFG_APB_RESET[12:8];
+      dll_len     <= DLL_CFG_APB_RESET[19:16];
+      lock_tol    <= LOCK_CFG_APB_RESET[23:0];
+      lock_count  <= LOCK_CFG_APB_RESET[31:24];
       code_t2b    <= T2B_RESET;
     end else begin
       case (word)
--- a/rtl/ranging_pkg.sv
+++ b/rtl/ranging_pkg.sv
@@ -168,7 +168,7 @@
   localparam logic [11:0] REG_CORR_CYCLES = 12'h0DC;
   localparam logic [11:0] REG_PROFILE     = 12'h400;  // PROFILE[0] to PROFILE[615] at 0xD9C
 
-  localparam logic [31:0] ID_VALUE = {16'h524E, 8'h01, 8'(LANES)};
+  localparam logic [31:0] ID_VALUE = {16'h524E, 8'h02, 8'(LANES)};  // version 2 from stepping B1
 
   // Commands
   localparam logic [1:0] CMD_ACQUIRE = 2'd1;
@@ -203,4 +203,9 @@
   localparam logic [31:0] LOCK_CFG_RESET    = {8'd4, 24'h00_1000};
   localparam logic        T2B_RESET         = 1'b0;
 
+  // The APB register file resets to settings that hold lock from stepping B1 on. The core's copy
+  // in acq_ctrl keeps the values above, since every ACQUIRE loads it before the loop reads it.
+  localparam logic [31:0] DLL_CFG_APB_RESET  = {12'd0, 4'd9, 3'd0, 5'd12, 3'd0, 5'd0};
+  localparam logic [31:0] LOCK_CFG_APB_RESET = {8'd3, 24'd60_000};
+
 endpackage
