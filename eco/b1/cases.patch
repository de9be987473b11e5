diff -ruN a/tests/cases/generate.py b/tests/cases/generate.py
--- a/tests/cases/generate.py
+++ b/tests/cases/generate.py
@@ -9,6 +9,7 @@
 HERE = os.path.dirname(os.path.abspath(__file__))
 sys.path.insert(0, os.path.join(HERE, "..", "..", "model"))
 
+import dll_study  # noqa: E402
 import ranging_model as model  # noqa: E402
 
 # STREAM OPCODES
@@ -35,6 +36,8 @@
 OP_EXPECT_CODE_IDLE = 0x14
 OP_LOCK_LOSS = 0x15
 OP_PROFILE_EITHER = 0x16
+OP_CONFIG_MASKED = 0x17
+OP_HOLD_LOCK = 0x18
 
 CMD_ACQUIRE = 1
 CMD_STOP = 2
@@ -665,6 +668,95 @@
     return stream
 
 
+# RESET SETTINGS
+# Stepping B1's case holds lock for HOLD_UPDATES updates after the load with DLL_CFG and LOCK_CFG at
+# their reset values, and meets the block of the model's largest |E - L| about WORST_AFTER_LOAD
+# updates after the load, when the pull-in is over. The E - L of a block depends on which samples it
+# holds, so the case also puts the loop's blocks on the model's. The loop starts at the load and
+# takes its first sample from the next edge. After a command at cycle 600 the load comes at
+# LOAD_BASE plus the steps of the resolver's search, which the testbench's RTL probes check.
+HOLD_UPDATES = 200
+WORST_AFTER_LOAD = 20
+LOCK_LIMIT = 30000
+LOAD_BASE = 11123
+LOOP_REGISTERS_KEPT = 0xFF & ~((1 << 5) | (1 << 6))  # every register but DLL_CFG and LOCK_CFG
+RESET_LEVEL = (1500, 255)  # amplitude and uniform noise of the case, sigma 147.5
+
+
+def resolver_steps(chip_offset):
+    """Cycles of the resolver's residue search: for each component n steps by the product of the
+    lengths already solved until its residue matches."""
+    offset = 0
+    product = 1
+    steps = 0
+    for length in model.LENGTHS:
+        while offset % length != chip_offset % length:
+            offset += product
+            steps += 1
+        product *= length
+    return steps
+
+
+def reset_tracking_run():
+    """Acquisition and tracking with DLL_CFG and LOCK_CFG left at reset and the other registers as
+    the tracking case writes them. The received code runs on the sample lattice of the model's
+    full-period run: at its first sample it stands where that run stood about 20 blocks before its
+    block of largest |E - L|. The start cycle (100 to 224) is chosen so that the local code leads the
+    received code by whole sub-chips, within 0.01, which makes the acquisition exact, and so that the
+    loop's blocks start on the model's."""
+    stream = Stream("reset_tracking", "tracking at the reset values of DLL_CFG and LOCK_CFG through the model's "
+                                      "block of largest E - L")
+    timeline = Timeline()
+    config = model.Config.at_reset("B1", dwell_count=rule_dwells(True, 1500, 150.0), t2b=True)
+    settings = dll_study.LoopSettings.from_registers(*model.LOOP_RESETS["B1"])
+    full = dll_study.FullPeriod(settings, dll_study.TESTBENCH_LEVELS[0])
+    worst = full.sample(full.largest_update)
+    block = settings.samples
+    command_cycle = 600
+    amplitude, half_width = RESET_LEVEL
+    span = model.SUBCHIPS * model.PERIOD
+
+    # starts whose first loop sample falls on a block edge of the model's run
+    starts = []
+    for sample in range(worst - block * (HOLD_UPDATES - 20), worst - block * 10):
+        cycle = 100 + (SPACING * sample - 100) % 125
+        position = full.position(sample)
+        lead = (cycle * timeline.freq_word - position) % model.SPAN
+        offset = int(round(lead / float(1 << 29))) % span
+        residue = (lead - (offset << 29) + model.SPAN // 2) % model.SPAN - model.SPAN // 2
+        assert abs(residue) < (1 << 29) // 100
+        load = LOAD_BASE + resolver_steps(offset // 8)
+        loop_start = (load + 1 - cycle + SPACING - 1) // SPACING
+        if (worst - sample - loop_start) % block == 0:
+            after_load = (worst - sample - loop_start) // block
+            starts.append((abs(after_load - WORST_AFTER_LOAD), sample, cycle, position, offset, load, after_load))
+    for _, sample, cycle, position, offset, load, after_load in sorted(starts):
+        try:
+            live_check(timeline, config, command_cycle, cycle, offset, amplitude, half_width)
+        except RuntimeError:
+            continue
+        break
+    else:
+        raise RuntimeError("no start of the received code resolves")
+    worst_end = cycle + SPACING * (worst - sample + block - 1)
+    print("reset_tracking: %s" % full)
+    stream.note("received code from cycle %d at sample %d of the model's full-period run, local lead %d sub-chips"
+                % (cycle, sample, offset))
+    stream.note("model's largest |E - L| %d in block %d after the load, samples %d to %d, chip %d"
+                % (full.largest, after_load, worst, worst + block - 1, full.chip(full.largest_update)))
+    stream.emit(OP_UPLINK, cycle, position & model.PHASE_MASK, position >> model.PHASE_BITS, config.freq_nom, amplitude,
+                1 | (half_width << 8))
+    stream.emit(OP_CONFIG_MASKED, LOOP_REGISTERS_KEPT, *config.registers())
+    stream.emit(OP_COMMAND, command_cycle, CMD_ACQUIRE)
+    stream.emit(OP_EXPECT_START, command_cycle + CLEAR_MAX - GUARD)
+    stream.emit(OP_WAIT_DONE, command_cycle + CLEAR_MAX + config.dwell_count * config.dwell_len + CORRELATE_MAX)
+    stream.emit(OP_EXPECT_NEAR, offset // 8, offset % 8, offset % 8)
+    stream.emit(OP_HOLD_LOCK, HOLD_UPDATES, int(math.ceil(LOCK_LIMIT / float(block_cycles(config)))), config.dll_len,
+                config.lock_tol, config.lock_count * block_cycles(config) - SPACING + 1, load, worst_end,
+                full.largest)
+    return stream
+
+
 def overflow_run():
     """Full-scale samples with frequency word 0 for 65 dwells of 65535 cycles: the smallest case in
     which a profile sum passes 2^31 - 1, because a dwell adds at most 16384 x 2047 to a word."""
@@ -688,7 +780,7 @@
 
 def main():
     builders = (profile_run, offsets_run, errors_run, fold_run, tracking_run, reacquire_run, workload_run,
-                lock_run, overflow_run)
+                lock_run, overflow_run, reset_tracking_run)
     for builder in builders:
         path, words = builder().write()
         print("%s: %d words" % (os.path.relpath(path, os.getcwd()), words))
diff -ruN a/tests/cases/reset_tracking.hex b/tests/cases/reset_tracking.hex
--- a/tests/cases/reset_tracking.hex
+++ b/tests/cases/reset_tracking.hex
@@ -0,0 +1,46 @@
+// Generated by tests/cases/generate.py from the reference model. Do not edit.
+// tracking at the reset values of DLL_CFG and LOCK_CFG through the model's block of largest E - L
+// note 0: received code from cycle 101 at sample 2301744 of the model's full-period run, local lead 6308040 sub-chips
+// note 1: model's largest |E - L| 29731 in block 17 after the load, samples 2313216 to 2313727, chip 222068
+00000012
+00000000
+00000012
+00000001
+00000005
+00000065
+6c7ca740
+00035f27
+0624dd2f
+000005dc
+0000ff01
+00000017
+0000009f
+0624dd2f
+00001000
+00000002
+00000000
+00000000
+00090c00
+0300ea60
+00000001
+00000003
+00000258
+00000001
+0000000b
+000003b0
+00000008
+00003360
+00000011
+000c0819
+00000000
+00000000
+00000018
+000000c8
+0000000f
+00000009
+0000ea60
+000017fd
+00002ba2
+0000bba1
+00007423
+00000000
