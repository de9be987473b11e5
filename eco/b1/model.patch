diff -ruN a/model/dll_study.py b/model/dll_study.py
--- a/model/dll_study.py
+++ b/model/dll_study.py
@@ -46,11 +46,11 @@
         return "DLL_CFG 0x%08X, LOCK_CFG 0x%08X" % self.registers()
 
 
-# The register reset values, and the values with which every tracking case of the released
-# testbench runs at 83.33 MHz. The specification and the integration notes give software no
-# others.
-RESET = LoopSettings.from_registers(0x00080A04, 0x04001000)
-RELEASED = LoopSettings.from_registers(0x00090C00, 0x0300EA60)
+# The register reset values up to stepping B0, which the core's copy keeps in every stepping, and
+# the values with which every tracking case of the released testbench runs at 83.33 MHz, to which
+# the registers reset from stepping B1 on.
+RESET = LoopSettings.from_registers(*model.LOOP_RESETS["B0"])
+RELEASED = LoopSettings.from_registers(*model.LOOP_RESETS["B1"])
 
 # The 100 MHz grade keeps the released values, which hold at its word.
 GRADE = RELEASED
@@ -232,6 +232,7 @@
         self.locked = np.zeros((blocks, runs), dtype=bool)
         self.words = np.zeros((blocks, runs), dtype=np.int64)
         self.quiet = np.zeros((blocks, runs), dtype=np.int64)  # the same blocks without the sample noise
+        self.chips = np.zeros((blocks, runs), dtype=np.int64)  # received chip at each block's first sample
 
     def losses(self, first=0):
         return int(np.count_nonzero(self.locked[first:-1] & ~self.locked[first + 1:]))
@@ -272,6 +273,7 @@
             received = (received - int(round(jumps[block] * SUBCHIP))) % model.SPAN
         difference = (local - received) % model.SPAN
         trace.leads[block] = np.where(difference >= model.SPAN // 2, difference - model.SPAN, difference) / SUBCHIP
+        trace.chips[block] = received >> model.PHASE_BITS
         positions = (local[:, None] + steps[None, :] * word[:, None]) % model.SPAN
         received_word = freq_word + offsets[block]
         incoming = (received[:, None] + steps[None, :] * received_word) % model.SPAN
@@ -359,6 +361,64 @@
     return max(200, int(math.ceil(10.0 / loop.kp)))
 
 
+# FULL PERIOD
+# The E - L of a locked loop depends on where in the code it is read and on the sample lattice there,
+# so a short run can miss the largest. One run tracks from a received code at chip 0, phase 0 at its
+# first sample, for one whole code period after lock. Sample k of the run then sits at 4 k FREQ_NOM,
+# so a testbench case that starts its received code at that position meets the same chips on the
+# same lattice.
+class FullPeriod:
+
+    def __init__(self, settings, level, freq_word=model.FREQ_NOM_RESET, lead=0.25, seed=1, settle=16):
+        chips = SPACING * settings.samples * freq_word / float(1 << model.PHASE_BITS)
+        self.settings = settings
+        self.level = level
+        self.freq_word = freq_word
+        self.period_updates = int(math.ceil(model.PERIOD / chips))
+        trace = simulate(freq_word, settings, level, 1, settle + self.period_updates, lead=lead,
+                         starts=[int(round(lead * SUBCHIP))], seed=seed)
+        locked = np.flatnonzero(trace.locked[:, 0])
+        self.lock_update = int(locked[0]) if locked.size and locked[0] < settle else None
+        first = self.lock_update if self.lock_update is not None else settle
+        window = slice(first, first + self.period_updates)
+        errors = np.abs(trace.errors[window, 0])
+        quiet = np.abs(trace.quiet[window, 0])
+        self.updates = int(errors.size)
+        self.losses = trace.losses(first)
+        self.largest_update = first + int(np.argmax(errors))
+        self.largest = int(errors.max())
+        self.quiet_update = first + int(np.argmax(quiet))
+        self.quiet_largest = int(quiet.max())
+        self.chips = trace.chips[:, 0]
+        self.lead_sigma = float(np.std(trace.leads[window, 0]))
+        self.lead_largest = float(np.abs(trace.leads[window, 0]).max())
+        self.covered = int((self.chips[window.stop - 1] - self.chips[first]) % model.PERIOD) + int(math.ceil(chips))
+
+    def sample(self, update):
+        """Index of the first sample of an update's block, counted from the run's first sample."""
+        return update * self.settings.samples
+
+    def position(self, sample):
+        """Received position (chip << 32 | phase) at a sample of the run."""
+        return (sample * SPACING * self.freq_word) % model.SPAN
+
+    def chip(self, update):
+        return int(self.chips[update])
+
+    @property
+    def margin(self):
+        return self.settings.lock_tol - self.largest
+
+    def __str__(self):
+        return ("%s, %s: lock at update %s, %d updates (%d chips) after it, %d losses, largest |E - L| %d at update "
+                "%d (chip %d), %.3f of LOCK_TOL, margin %d; without noise %d at update %d (chip %d); lead sd %.3f, "
+                "largest %.3f sub-chips"
+                % (self.settings, self.level, self.lock_update, self.updates, self.covered, self.losses, self.largest,
+                   self.largest_update, self.chip(self.largest_update), self.largest / float(self.settings.lock_tol),
+                   self.margin, self.quiet_largest, self.quiet_update, self.chip(self.quiet_update), self.lead_sigma,
+                   self.lead_largest))
+
+
 # DOPPLER
 # The specification gives no code Doppler. The longest integration of the rule tables at either
 # word is T4B at -6 dB, ten dwells of 16,384 cycles, and the load comes about 3,500 cycles after the
diff -ruN a/model/ranging_model.py b/model/ranging_model.py
--- a/model/ranging_model.py
+++ b/model/ranging_model.py
@@ -25,6 +25,18 @@
 PHASE_BITS = 32
 PHASE_MASK = (1 << PHASE_BITS) - 1
 
+# RESET VALUES BY STEPPING
+# DLL_CFG and LOCK_CFG of the APB register file. From stepping B1 on they reset to the settings with
+# which the testbench tracks, while the core's copy keeps B0's until an ACQUIRE replaces it. Every
+# earlier release resets as B0.
+LOOP_RESETS = {"B0": (0x00080A04, 0x04001000), "B1": (0x00090C00, 0x0300EA60)}
+CORE_LOOP_RESET = LOOP_RESETS["B0"]
+ID_VERSIONS = {"B0": 0x01, "B1": 0x02}
+
+
+def id_value(stepping, lanes=48):
+    return 0x524E0000 | (ID_VERSIONS[stepping] << 8) | lanes
+
 
 def composite_chip(chip_index, t2b=False):
     weight = 2 if t2b else 4
@@ -207,6 +219,15 @@
         self.lock_count = lock_count
         self.t2b = t2b
 
+    @classmethod
+    def at_reset(cls, stepping="B0", **changes):
+        """The loop settings that a stepping's registers reset to, with the fields that software writes."""
+        dll_cfg, lock_cfg = LOOP_RESETS[stepping]
+        settings = dict(kp=dll_cfg & 0x1F, ki=(dll_cfg >> 8) & 0x1F, dll_len=(dll_cfg >> 16) & 0xF,
+                        lock_tol=lock_cfg & 0xFFFFFF, lock_count=lock_cfg >> 24)
+        settings.update(changes)
+        return cls(**settings)
+
     def registers(self):
         """Values of FREQ_NOM, DWELL_LEN, DWELL_COUNT, CORR_SHIFT, THRESHOLD, DLL_CFG, LOCK_CFG, CODE_CFG."""
         dll_cfg = self.kp | (self.ki << 8) | (self.dll_len << 16)
diff -ruN a/model/test_ranging_model.py b/model/test_ranging_model.py
--- a/model/test_ranging_model.py
+++ b/model/test_ranging_model.py
@@ -5,6 +5,7 @@
 import numpy as np
 
 import acquisition_study as study
+import dll_study
 import ranging_model as model
 
 
@@ -180,6 +181,53 @@
                 self.assertFalse(edge(lock_lost, loss, core_reset=True))
 
 
+class ResetSettingsTest(unittest.TestCase):
+    """Stepping B1 resets DLL_CFG to 0x00090C00 and LOCK_CFG to 0x0300EA60, the settings with which
+    the testbench tracks, and ID to version 2."""
+
+    settings = dll_study.LoopSettings.from_registers(*model.LOOP_RESETS["B1"])
+
+    # Figures of the run record, for T2B and T4B at A = 1500 and sigma = 150: the largest |E - L|
+    # after lock and the received chip at the first sample of its block. A change here means that
+    # the record and the testbench case (tests/cases/reset_tracking.hex) are made again.
+    RECORDED = {True: (29731, 222068), False: (21834, 872988)}
+
+    def test_reset_values(self):
+        self.assertEqual(self.settings.registers(), dll_study.RELEASED.registers())
+        self.assertEqual(model.CORE_LOOP_RESET, (0x00080A04, 0x04001000))
+        self.assertEqual(model.id_value("B0"), 0x524E0130)
+        self.assertEqual(model.id_value("B1"), 0x524E0230)
+        config = model.Config.at_reset("B1", t2b=True)
+        self.assertEqual(config.registers()[5:7], list(model.LOOP_RESETS["B1"]))
+        self.assertEqual(model.Config.at_reset("B0").registers(), model.Config().registers())
+
+    def test_full_period(self):
+        """The loop at the reset settings locks and tracks for one whole code period at the
+        testbench's tracking levels without a loss, and its largest |E - L| stays below LOCK_TOL."""
+        for level in dll_study.TESTBENCH_LEVELS[:2]:
+            run = dll_study.FullPeriod(self.settings, level)
+            print("\n" + str(run))
+            self.assertIsNotNone(run.lock_update)
+            self.assertGreaterEqual(run.covered, model.PERIOD)
+            self.assertEqual(run.losses, 0)
+            self.assertLess(run.largest, self.settings.lock_tol)
+            self.assertEqual((run.largest, run.chip(run.largest_update)), self.RECORDED[level.t2b])
+
+    def test_b0_reset_settings_lose_lock(self):
+        """At B0's reset values (0x00080A04, 0x04001000) the same loop at the case's level does not
+        hold lock through the 409,600 cycles of the case from any of 20 random starts: it locks
+        late, after the case's 30,000 cycles, or loses lock again."""
+        settings = dll_study.RESET
+        level = dll_study.Level("case", True, 1500, half_width=255)
+        block = dll_study.SPACING * settings.samples
+        trace = dll_study.simulate(model.FREQ_NOM_RESET, settings, level, 20, 409600 // block, lead=0.25, seed=2)
+        limit = 30000 // block
+        for run in range(20):
+            locked = trace.locked[:, run]
+            held = locked[:limit].any() and locked[int(np.argmax(locked)):].all()
+            self.assertFalse(held, run)
+
+
 class BatchTest(unittest.TestCase):
 
     def test_batch_matches_model(self):
