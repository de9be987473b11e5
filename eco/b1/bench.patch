diff -ruN a/tb/ranging_channel_tb.sv b/tb/ranging_channel_tb.sv
--- a/tb/ranging_channel_tb.sv
+++ b/tb/ranging_channel_tb.sv
@@ -178,7 +178,9 @@
   logic uplink_t2b = 1'b0;
   logic uplink_clock_only = 1'b0;   // the range clock alone, without the other components
   int uplink_origin = 0;
-  logic [31:0] noise_state = 32'h1234_5678;
+  localparam logic [31:0] NOISE_SEED = 32'h1234_5678;
+
+  logic [31:0] noise_state = NOISE_SEED;
 
   function automatic void uplink_set_chip(int chip);
     uplink_chip = chip;
@@ -737,6 +739,101 @@
     uplink_origin = core_cycle - ((core_cycle - uplink_origin) % 4);
   endtask
 
+`ifdef RTL_PROBES
+  // Edge at which the loop last started, against the start for which the case lines up its blocks
+  int loop_start_cycle = -1000000;
+
+  always @(negedge clk_core) begin
+    if (dut.u_range_dll.start === 1'b1) loop_start_cycle = core_cycle;
+  end
+`endif
+
+  // Lock must come within lock_updates blocks of tracking being seen, at or after the load, and
+  // hold until updates blocks after it, with every error read inside lock_tol. One DLL_ERROR read a
+  // block, at a fixed distance from the first, sees each update once. The case lines the loop's
+  // blocks up with those of the model's full-period run when the loop starts at load_cycle, so the
+  // first read after worst_end shows the block in which the model found its largest error.
+  task automatic hold_lock(int updates, int lock_updates, int len_log2, int lock_tol, int earliest_lock,
+                           int load_cycle, int worst_end, int model_largest);
+    logic [31:0] data;
+    int block;
+    int limit;
+    int finish;
+    int next_read;
+    int reads;
+    int magnitude;
+    int largest;
+    int largest_chip;
+    int largest_read;
+    int worst_error;
+    logic worst_read;
+    block = 4 << len_log2;
+    limit = track_seen_cycle + lock_updates * block;
+    finish = track_seen_cycle + updates * block + 64;
+`ifdef RTL_PROBES
+    if (loop_start_cycle != load_cycle) begin
+      fail($sformatf("loop_start: the loop started at cycle %0d, the case puts its blocks on the model's for %0d",
+                     loop_start_cycle, load_cycle));
+    end
+`endif
+    while (code_valid !== 1'b1) begin
+      if (core_cycle > limit) begin
+        fail($sformatf("reset settings: no lock within %0d updates after tracking was seen", lock_updates));
+        return;
+      end
+      @(negedge clk_core);
+    end
+    $display("lock at cycle %0d, %0d cycles after tracking was seen", core_cycle, core_cycle - track_seen_cycle);
+    if (core_cycle - track_seen_cycle + 200 < earliest_lock) begin
+      fail($sformatf("reset settings: lock %0d cycles after tracking was seen, LOCK_COUNT blocks take %0d",
+                     core_cycle - track_seen_cycle, earliest_lock));
+    end
+    track_tolerance = 1.0;
+    track_strobes = 0;
+    track_chip_checks = 0;
+    track_worst = 0.0;
+    track_check = 1'b1;
+    reads = 0;
+    largest = 0;
+    largest_chip = 0;
+    largest_read = 0;
+    worst_error = 0;
+    worst_read = 1'b0;
+    next_read = core_cycle + 16;
+    while (next_read < finish && track_check) begin
+      wait_cycle(next_read);
+      apb_read(ADDR_DLL_ERROR, data);
+      reads++;
+      magnitude = ($signed(data) < 0) ? -$signed(data) : $signed(data);
+      if (magnitude > largest) begin
+        largest = magnitude;
+        largest_chip = uplink_chip;
+        largest_read = reads;
+      end
+      if (next_read > worst_end && !worst_read) begin
+        worst_error = $signed(data);
+        worst_read = 1'b1;
+      end
+      if (magnitude > lock_tol) begin
+        fail($sformatf("reset settings: DLL_ERROR %0d in lock, LOCK_TOL %0d", $signed(data), lock_tol));
+      end
+      next_read += block;
+    end
+    if (!track_check) return;
+    wait_cycle(finish);
+    track_check = 1'b0;
+    expect_register(ADDR_STATUS, 32'hC107, (32'd1 << BIT_CODE_VALID) | (32'd1 << BIT_LOCK) | STATE_TRACK,
+                    "STATUS after the updates at the reset settings");
+    $display("held lock for %0d updates after tracking was seen: %0d chips, %0d chip comparisons, worst edge %0.2f",
+             updates, track_strobes, track_chip_checks, track_worst);
+    $display("largest |E - L| read %0d at read %0d of %0d, received chip %0d", largest, largest_read, reads,
+             largest_chip);
+    $display("E - L of the model's block of largest error %0d, read %0d", model_largest, worst_error);
+    if (track_strobes < updates * block / 60) begin
+      fail($sformatf("only %0d code strobes in %0d updates", track_strobes, updates));
+    end
+  endtask
+
   task automatic single_bin(logic [31:0] total);
     logic [31:0] data;
     for (int k = 0; k < 6; k++) begin
@@ -945,6 +1042,18 @@
         OP_EXPECT_CODE_IDLE: begin
           if (code_valid !== 1'b0) fail("code_valid set after a failed acquisition");
         end
+        OP_CONFIG_MASKED: begin
+          data = next_word();
+          for (int i = 0; i < 8; i++) begin
+            words[0] = next_word();
+            if (data[i]) apb_write(CONFIG_ADDRS[i], words[0]);
+          end
+        end
+        OP_HOLD_LOCK: begin
+          for (int i = 0; i < 8; i++) words[i] = next_word();
+          hold_lock(int'(words[0]), int'(words[1]), int'(words[2]), int'(words[3]), int'(words[4]), int'(words[5]),
+                    int'(words[6]), int'(words[7]));
+        end
         default: begin
           fail($sformatf("unknown case opcode 0x%02h at word %0d", opcode, stream_position - 1));
           return;
@@ -974,7 +1083,7 @@
     apb_read(ADDR_ID, data);
     lanes = int'(data[7:0]);
     $display("ID 0x%08h, LANES %0d", data, lanes);
-    if (data[31:8] !== 24'h524E01 || lanes != BUILD_LANES) begin
+    if (data[31:8] !== ID_PREFIX || lanes != BUILD_LANES) begin
       fail($sformatf("ID reads 0x%08h, built with %0d lanes", data, BUILD_LANES));
     end
     expect_config_values(CONFIG_RESETS, "reset value");
@@ -1017,7 +1126,7 @@
     // read-only registers
     apb_write(ADDR_ID, 32'h0);
     apb_read(ADDR_ID, data);
-    if (data[31:8] !== 24'h524E01) fail("ID changed by a write");
+    if (data[31:8] !== ID_PREFIX) fail("ID changed by a write");
     foreach (CORE_READ_ONLY[i]) begin
       apb_write(CORE_READ_ONLY[i], 32'hFFFF_FFFF);
     end
@@ -1115,6 +1224,7 @@
 
   // SHARED STEPS
   localparam logic [31:0] FIXED_DLL = 32'h000F_0A04;    // 2^15 samples a block: no loop update
+  localparam logic [31:0] FIXED_LOCK = 32'h0400_1000;   // the reset value up to stepping B0
 
   task automatic write_config(logic [31:0] freq, int dwell_len, int dwell_count, logic [31:0] threshold,
                               logic t2b);
@@ -1124,7 +1234,7 @@
     apb_write(ADDR_CORR_SHIFT, 32'd0);
     apb_write(ADDR_THRESHOLD, threshold);
     apb_write(ADDR_DLL_CFG, FIXED_DLL);
-    apb_write(ADDR_LOCK_CFG, CONFIG_RESETS[6]);
+    apb_write(ADDR_LOCK_CFG, FIXED_LOCK);
     apb_write(ADDR_CODE_CFG, {31'd0, t2b});
   endtask
 
@@ -1944,6 +2054,50 @@
     apb_read(ADDR_ID, data);
   endtask
 
+  // RESET SETTINGS AFTER THE APB RESET RUN
+  // The reset_tracking case counts its uplink, command and loop blocks in core cycles from the
+  // core's release, and the resolver's load moves with the phase of pclk against clk_core. Both
+  // resets are applied as at power-on, from a pclk edge at the power-on phase, and the noise
+  // restarts from its seed, so that the case runs as it does alone.
+  real power_on_edge = 0.0;
+
+  task automatic reset_tracking_after_reset();
+    real phase;
+    int edges = 0;
+    do begin
+      @(negedge pclk);
+      edges++;
+      phase = ($realtime - power_on_edge) / core_period;
+      phase = (phase - $floor(phase + 0.5)) * core_period;
+    end while ((phase > 0.001 || phase < -0.001) && edges < 1000);
+    if (phase > 0.001 || phase < -0.001) begin
+      fail($sformatf("reset_tracking: no pclk edge at the power-on phase against clk_core in %0d edges", edges));
+      return;
+    end
+    $display("reset_tracking from %0.1f ns, after the APB reset checks", $realtime);
+
+    uplink_on = 1'b0;
+    uplink_pending = 1'b0;
+    sample_cycles.delete();
+    sample_values.delete();
+    track_check = 1'b0;
+    track_seen_cycle = -1000000;
+    noise_state = NOISE_SEED;
+`ifdef RTL_PROBES
+    loop_start_cycle = -1000000;
+`endif
+
+    #3.5;
+    assert_core_reset();
+    presetn = 1'b0;
+    #(1.0 + START_RESET);
+    @(negedge pclk);
+    presetn = 1'b1;
+    release_core_at_negedge();
+    wait_cycles(8);
+    run_stream(case_path("reset_tracking.hex"));
+  endtask
+
 `ifdef RTL_PROBES
   // RTL PROBES
   // These read names inside the design, which the netlists do not keep, so only the project's own
@@ -2019,6 +2173,30 @@
                           && dut.u_apb_regs.u_cdc_handshake.core_response_valid === 1'b1
                           && dut.u_apb_regs.u_cdc_handshake.request_sync === 1'b1;
   end
+
+  // From stepping B1 the core's copy of DLL_CFG and LOCK_CFG resets to other values than the
+  // register file. The loop reads the copy while enabled and at its sample, update and tolerance
+  // strobes, and none of these may run between a core reset and the next accepted ACQUIRE, which
+  // replaces the copy.
+  logic loop_config_loaded = 1'b0;
+  logic loop_running;
+
+  assign loop_running = dut.u_range_dll.enable !== 1'b0
+                        || dut.u_range_dll.contrib_valid !== 1'b0
+                        || dut.u_range_dll.update_valid !== 1'b0
+                        || dut.u_range_dll.filter_valid !== 1'b0
+                        || dut.u_range_dll.tolerance_valid !== 1'b0;
+
+  always @(negedge clk_core) begin
+    if (dut.u_acq_ctrl.rst_n !== 1'b1) begin
+      loop_config_loaded = 1'b0;
+    end else begin
+      if (loop_running && !loop_config_loaded) begin
+        fail("loop_config: the loop runs on the core's reset copy of DLL_CFG and LOCK_CFG, before an ACQUIRE");
+      end
+      if (dut.u_acq_ctrl.acquire === 1'b1) loop_config_loaded = 1'b1;
+    end
+  end
 `endif
 
   // MAIN
@@ -2047,6 +2225,7 @@
     presetn = 1'b1;
     release_core_at_negedge();
     repeat (4) @(negedge pclk);
+    power_on_edge = $realtime;
 
     #3.5;
     rst_core_n = 1'b0;
@@ -2073,7 +2252,10 @@
         registers_test();
       end
       "reset_core": reset_run(1'b1, 1'b0);
-      "reset_apb": reset_run(1'b0, 1'b1);
+      "reset_apb": begin
+        reset_run(1'b0, 1'b1);
+        reset_tracking_after_reset();
+      end
       "reset_both": reset_run(1'b1, 1'b1);
       "errors": begin
         run_stream(case_path("errors.hex"));
@@ -2090,7 +2272,7 @@
         run_stream(case_path("reacquire.hex"));
         lock_edge_test();
       end
-      "workload", "profile", "offsets", "tracking", "fold", "overflow":
+      "workload", "profile", "offsets", "tracking", "fold", "overflow", "reset_tracking":
         run_stream(case_path({test_name, ".hex"}));
       default: fail({"unknown test ", test_name});
     endcase
diff -ruN a/tb/ranging_tb_pkg.sv b/tb/ranging_tb_pkg.sv
--- a/tb/ranging_tb_pkg.sv
+++ b/tb/ranging_tb_pkg.sv
@@ -42,7 +42,11 @@
   localparam logic [31:0] CONFIG_MASKS [8] = '{32'hFFFFFFFF, 32'h0000FFFF, 32'h000000FF, 32'h0000001F,
                                                32'hFFFFFFFF, 32'h000F1F1F, 32'hFFFFFFFF, 32'h00000001};
   localparam logic [31:0] CONFIG_RESETS [8] = '{32'h0624DD2F, 32'h00001000, 32'h00000001, 32'h00000000,
-                                                32'h00000000, 32'h00080A04, 32'h04001000, 32'h00000000};
+                                                32'h00000000, 32'h00090C00, 32'h0300EA60, 32'h00000000};
+
+  // Stepping B1 resets DLL_CFG and LOCK_CFG of the register file to the loop settings of the
+  // tracking cases, and ID to version 2
+  localparam logic [23:0] ID_PREFIX = 24'h524E02;
 
   localparam logic [31:0] CMD_ACQUIRE = 32'd1;
   localparam logic [31:0] CMD_STOP    = 32'd2;
@@ -86,6 +90,8 @@
   localparam int OP_EXPECT_CODE_IDLE = 8'h14;
   localparam int OP_LOCK_LOSS       = 8'h15;
   localparam int OP_PROFILE_EITHER  = 8'h16;
+  localparam int OP_CONFIG_MASKED   = 8'h17;
+  localparam int OP_HOLD_LOCK       = 8'h18;
 
   function automatic int component_chip(int k, int index);
     return SEQUENCES[k][index] ? 1 : -1;
