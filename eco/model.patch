diff -ruN a/model/ranging_model.py b/model/ranging_model.py
--- a/model/ranging_model.py
+++ b/model/ranging_model.py
@@ -288,6 +288,8 @@
         self.good = 0
         self.bad = 0
         self.locked = False
+        self.lock_lost = False
+        self.loss_update = None
         self.updates = []
 
     @property
@@ -317,6 +319,10 @@
             self.bad += 1
             self.good = 0
             if self.bad >= needed:
+                if self.locked:
+                    self.lock_lost = True
+                    if self.loss_update is None:
+                        self.loss_update = len(self.updates)
                 self.locked = False
         self.updates.append((self.error, self.freq_word, self.locked))
         return True
@@ -331,15 +337,20 @@
     return difference / float(1 << 29)
 
 
-def track(config, initial_offset, cycles, amplitude=1000, spacing=4, noise_sigma=0.0, seed=1, start=None):
-    """Cycle-by-cycle DLL run from a local lead of initial_offset sub-chips. Returns the DLL and
-    the misalignment after every update."""
+def track(config, initial_offset, cycles, amplitude=1000, spacing=4, noise_sigma=0.0, seed=1, start=None,
+          jumps=()):
+    """Cycle-by-cycle DLL run from a local lead of initial_offset sub-chips. jumps holds pairs of a
+    cycle and a number of sub-chips by which the received code falls back there. Returns the DLL
+    and the misalignment after every update."""
     local = start.copy() if start else CodeNco(config.freq_nom)
     uplink = uplink_for_offset(local, initial_offset)
     dll = RangeDll(config)
     rng = np.random.default_rng(seed)
     trace = []
+    moves = dict(jumps)
     for cycle in range(cycles):
+        if cycle in moves:
+            uplink = uplink_for_offset(uplink, moves[cycle])
         if cycle % spacing == 0:
             noise = int(round(rng.normal(0.0, noise_sigma))) if noise_sigma else 0
             if dll.sample(local, uplink_sample(uplink, amplitude, noise, config.t2b)):
@@ -350,6 +361,15 @@
     return dll, trace
 
 
+def lock_lost_after_edge(lock_lost, loss, acquire=False, core_reset=False):
+    """STATUS.lock_lost after one clk_core edge. loss is the loop clearing lock at this edge in
+    tracking. An accepted ACQUIRE or a core reset at the same edge wins over the loss. STOP, a
+    refused ACQUIRE and an APB reset change nothing, so they need no argument."""
+    if acquire or core_reset:
+        return False
+    return lock_lost or loss
+
+
 # BATCH RUNS
 # Many acquisitions at once, for the integration and start-state studies. A position is an int64
 # in units of 2^-29 sub-chip (chip << 32 | phase), so a whole code period fits with room to spare.
diff -ruN a/model/test_ranging_model.py b/model/test_ranging_model.py
--- a/model/test_ranging_model.py
+++ b/model/test_ranging_model.py
@@ -109,6 +109,77 @@
             self.assertTrue(dll.locked)
 
 
+class LockLostTest(unittest.TestCase):
+
+    config = model.Config(t2b=True, kp=0, ki=12, dll_len=9, lock_tol=60000, lock_count=3)
+
+    def test_loss_sets_the_flag(self):
+        """A jump of half a chip after lock clears lock at the update that ends LOCK_COUNT updates
+        out of tolerance, and the flag is set at that update. It stays set when the loop locks again."""
+        dll, _ = model.track(self.config, 0, 60000, amplitude=1500, noise_sigma=60.0, jumps=[(12000, 4)])
+        loss = dll.loss_update
+        self.assertIsNotNone(loss)
+        self.assertTrue(dll.updates[loss - 1][2])
+        self.assertFalse(dll.updates[loss][2])
+        for error, _, _ in dll.updates[loss - self.config.lock_count + 1:loss + 1]:
+            self.assertGreater(abs(error), self.config.lock_tol)
+        self.assertTrue(dll.locked)
+        self.assertTrue(dll.lock_lost)
+
+    def test_no_flag_without_lock(self):
+        """Updates out of tolerance before the first lock are no loss."""
+        dll, _ = model.track(self.config, 4, 6000, amplitude=1500)
+        self.assertFalse(dll.locked)
+        self.assertTrue(any(abs(error) > self.config.lock_tol for error, _, _ in dll.updates))
+        self.assertFalse(dll.lock_lost)
+        self.assertIsNone(dll.loss_update)
+
+    def test_lock_count_zero(self):
+        """LOCK_COUNT 0 acts as 1, so the first update out of tolerance after lock is the loss."""
+        config = model.Config(t2b=True, kp=0, ki=12, dll_len=9, lock_tol=60000, lock_count=0)
+        dll, _ = model.track(config, 0, 20000, amplitude=1500, jumps=[(8000, 4)])
+        loss = dll.loss_update
+        self.assertIsNotNone(loss)
+        self.assertGreater(abs(dll.updates[loss][0]), config.lock_tol)
+        self.assertLessEqual(abs(dll.updates[loss - 1][0]), config.lock_tol)
+
+    def test_range_clock_margin(self):
+        """The lock edge cases of the testbench send the range clock alone at 1000, with blocks of 32
+        samples and a LOCK_TOL of 10,000. |E - L| stays at 6,000 or less within half a sub-chip of
+        alignment and at 15,000 or more from 3.5 to 4.5 sub-chips off."""
+        config = model.Config(dll_len=5)
+        picker = np.random.default_rng(8)
+
+        def errors(lead):
+            found = []
+            for _ in range(100):
+                local = model.CodeNco(phase=int(picker.integers(1 << 32)), chip=int(picker.integers(model.PERIOD)))
+                uplink = model.uplink_for_offset(local, lead)
+                dll = model.RangeDll(config)
+                while not dll.sample(local, 1000 * model.CHIPS[0][uplink.chip % 2]):
+                    local.advance(4)
+                    uplink.advance(4)
+                found.append(abs(dll.error))
+            return found
+
+        for lead in (-0.5, -0.25, 0, 0.25, 0.5):
+            self.assertLessEqual(max(errors(lead)), 6000)
+        for lead in (-4, 3.5, 4, 4.5):
+            self.assertGreaterEqual(min(errors(lead)), 15000)
+
+    def test_requests_at_one_edge(self):
+        """An accepted ACQUIRE or a core reset clears the flag and wins over a loss at the same edge.
+        STOP and a refused ACQUIRE leave the flag to the loss."""
+        edge = model.lock_lost_after_edge
+        self.assertTrue(edge(False, True))
+        self.assertTrue(edge(True, False))
+        self.assertFalse(edge(False, False))
+        for lock_lost in (False, True):
+            for loss in (False, True):
+                self.assertFalse(edge(lock_lost, loss, acquire=True))
+                self.assertFalse(edge(lock_lost, loss, core_reset=True))
+
+
 class BatchTest(unittest.TestCase):
 
     def test_batch_matches_model(self):
