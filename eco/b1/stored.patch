--- a/rtl/apb_regs.sv
+++ b/rtl/apb_regs.sv
@@ -76,11 +76,33 @@
   logic [7:0]  dwell_count;
   logic [4:0]  corr_shift;
   logic [31:0] threshold;
-  logic [4:0]  dll_kp;
-  logic [4:0]  dll_ki;
-  logic [3:0]  dll_len;
-  logic [23:0] lock_tol;
-  logic [7:0]  lock_count;
+  logic [4:0]  dll_kp;                // stored, see DLL_KP_COMPLEMENT
+  logic [4:0]  dll_ki;                // stored, see DLL_KI_COMPLEMENT
+  logic [3:0]  dll_len;               // stored, see DLL_LEN_COMPLEMENT
+  logic [23:0] lock_tol;              // stored, see LOCK_TOL_COMPLEMENT
+  logic [7:0]  lock_count;            // stored, see LOCK_COUNT_COMPLEMENT
+  logic [4:0]  dll_kp_value;
+  logic [4:0]  dll_ki_value;
+  logic [3:0]  dll_len_value;
+  logic [23:0] lock_tol_value;
+  logic [7:0]  lock_count_value;
+
+  // Stepping B1 changed the reset value of fifteen of these bits in metal, where a flip-flop keeps
+  // its reset kind, so each of them stores the complement of its value behind two spare inverters.
+  // The registers are stated as the silicon holds them, because the equivalence of the layout with
+  // this RTL can't match a register stored inverted: a bit set in a mask below is the complement
+  // register of its field bit, and the value that is read and sent to the core is its inverse.
+  localparam logic [4:0]  DLL_KP_COMPLEMENT     = 5'b0_0100;
+  localparam logic [4:0]  DLL_KI_COMPLEMENT     = 5'b0_0110;
+  localparam logic [3:0]  DLL_LEN_COMPLEMENT    = 4'b0001;
+  localparam logic [23:0] LOCK_TOL_COMPLEMENT   = 24'h00_FA60;
+  localparam logic [7:0]  LOCK_COUNT_COMPLEMENT = 8'h07;
+
+  assign dll_kp_value     = dll_kp ^ DLL_KP_COMPLEMENT;
+  assign dll_ki_value     = dll_ki ^ DLL_KI_COMPLEMENT;
+  assign dll_len_value    = dll_len ^ DLL_LEN_COMPLEMENT;
+  assign lock_tol_value   = lock_tol ^ LOCK_TOL_COMPLEMENT;
+  assign lock_count_value = lock_count ^ LOCK_COUNT_COMPLEMENT;
   logic        code_t2b;
 
   clock_gate u_config_gate (
@@ -97,11 +119,11 @@
       dwell_count <= DWELL_COUNT_RESET;
       corr_shift  <= CORR_SHIFT_RESET;
       threshold   <= THRESHOLD_RESET;
-      dll_kp      <= DLL_CFG_APB_RESET[4:0];
-      dll_ki      <= DLL_CFG_APB_RESET[12:8];
-      dll_len     <= DLL_CFG_APB_RESET[19:16];
-      lock_tol    <= LOCK_CFG_APB_RESET[23:0];
-      lock_count  <= LOCK_CFG_APB_RESET[31:24];
+      dll_kp      <= DLL_CFG_APB_RESET[4:0] ^ DLL_KP_COMPLEMENT;
+      dll_ki      <= DLL_CFG_APB_RESET[12:8] ^ DLL_KI_COMPLEMENT;
+      dll_len     <= DLL_CFG_APB_RESET[19:16] ^ DLL_LEN_COMPLEMENT;
+      lock_tol    <= LOCK_CFG_APB_RESET[23:0] ^ LOCK_TOL_COMPLEMENT;
+      lock_count  <= LOCK_CFG_APB_RESET[31:24] ^ LOCK_COUNT_COMPLEMENT;
       code_t2b    <= T2B_RESET;
     end else begin
       case (word)
@@ -111,13 +133,13 @@
         REG_CORR_SHIFT[11:2]:  corr_shift <= apb_pwdata[4:0];
         REG_THRESHOLD[11:2]:   threshold <= apb_pwdata;
         REG_DLL_CFG[11:2]: begin
-          dll_kp  <= apb_pwdata[4:0];
-          dll_ki  <= apb_pwdata[12:8];
-          dll_len <= apb_pwdata[19:16];
+          dll_kp  <= apb_pwdata[4:0] ^ DLL_KP_COMPLEMENT;
+          dll_ki  <= apb_pwdata[12:8] ^ DLL_KI_COMPLEMENT;
+          dll_len <= apb_pwdata[19:16] ^ DLL_LEN_COMPLEMENT;
         end
         REG_LOCK_CFG[11:2]: begin
-          lock_tol   <= apb_pwdata[23:0];
-          lock_count <= apb_pwdata[31:24];
+          lock_tol   <= apb_pwdata[23:0] ^ LOCK_TOL_COMPLEMENT;
+          lock_count <= apb_pwdata[31:24] ^ LOCK_COUNT_COMPLEMENT;
         end
         REG_CODE_CFG[11:2]: code_t2b <= apb_pwdata[0];
         default: ;
@@ -131,8 +153,8 @@
   logic [31:0] lock_cfg;
   logic [31:0] local_rdata;
 
-  assign dll_cfg  = {12'd0, dll_len, 3'd0, dll_ki, 3'd0, dll_kp};
-  assign lock_cfg = {lock_count, lock_tol};
+  assign dll_cfg  = {12'd0, dll_len_value, 3'd0, dll_ki_value, 3'd0, dll_kp_value};
+  assign lock_cfg = {lock_count_value, lock_tol_value};
 
   always_comb begin
     case (word)
@@ -162,7 +184,8 @@
   logic                     started;
   logic                     pending_write;
 
-  assign config_word = {code_t2b, lock_count, lock_tol, dll_len, dll_ki, dll_kp, threshold, corr_shift, dwell_count, dwell_len, freq_nom};
+  assign config_word = {code_t2b, lock_count_value, lock_tol_value, dll_len_value, dll_ki_value, dll_kp_value,
+                        threshold, corr_shift, dwell_count, dwell_len, freq_nom};
   assign host_start  = pending & ~started & host_ready;
 
   cdc_handshake #(
