diff --git a/model/rbf_model.py b/model/rbf_model.py
index 5d59886..af8130c 100644
--- a/model/rbf_model.py
+++ b/model/rbf_model.py
@@ -21,8 +21,8 @@ PARTITION_OUTPUT_STAGES = 10
 UPDATE_LEAD = 11
 
 ID_BASE = 0x52424600
-# release 1.3, metal revision 0
-REVISION = 0x00010300
+# release 1.3, metal revision 1
+REVISION = 0x00010301
 REG_ID = 0x0000
 REG_CTRL = 0x0001
 REG_STATUS = 0x0002
@@ -44,7 +44,9 @@ STATUS_TABLE_ERROR = 1 << 3
 STATUS_LOCKED = 1 << 4
 STATUS_RUNNING = 1 << 5
 STATUS_REPEATED = 1 << 6
-STATUS_STICKY = STATUS_COMMIT_ERROR | STATUS_FRAME_ERROR | STATUS_TABLE_ERROR | STATUS_REPEATED
+STATUS_REALIGNED = 1 << 7
+STATUS_STICKY = (STATUS_COMMIT_ERROR | STATUS_FRAME_ERROR | STATUS_TABLE_ERROR | STATUS_REPEATED
+                 | STATUS_REALIGNED)
 
 # lanes 8 and above, at 3 lanes a group, have their skews above LINE
 SKEW_LOW_LANES = 8
@@ -433,9 +435,13 @@ class RbfModel:
         self._status_read = self._status_value()
         self._line_count_read = self._line_count
 
-        _, misplaced = counter.clock(frame_bit)
+        # the first lock after reset is a take too, but not a realignment of a running frame
+        was_locked = counter.locked
+        taken, misplaced = counter.clock(frame_bit)
         if misplaced:
             self._set_status(STATUS_FRAME_ERROR)
+        if taken and was_locked:
+            self._set_status(STATUS_REALIGNED)
 
         tick = self._generator_cycle(cycle, counter.phase)
         if tick:
diff --git a/model/test_model.py b/model/test_model.py
index 04d220c..f15e57b 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -421,11 +421,11 @@ class RegisterTest(unittest.TestCase):
         for lanes_per_group in (1, 2, 3):
             with self.subTest(lanes_per_group=lanes_per_group):
                 bench = Bench(lanes_per_group)
-                self.assertEqual(bench.read(rbf.REG_REVISION), 0x00010300)
+                self.assertEqual(bench.read(rbf.REG_REVISION), 0x00010301)
                 self.assertEqual(bench.read(rbf.REG_ID), 0x52424600 + lanes_per_group)
                 bench.write(rbf.REG_REVISION, 0xFFFFFFFF)
                 bench.write(rbf.REG_ID, 0)
-                self.assertEqual(bench.read(rbf.REG_REVISION), 0x00010300)
+                self.assertEqual(bench.read(rbf.REG_REVISION), 0x00010301)
                 self.assertEqual(bench.read(rbf.REG_ID), 0x52424600 + lanes_per_group)
 
     def test_revision_in_first_access_after_reset(self):
@@ -436,7 +436,7 @@ class RegisterTest(unittest.TestCase):
         self.assertRaises(RuntimeError, model.access, 0, rbf.REG_REVISION)
         model.step(1, 0, zeros, zeros)
         model.step(1, 0, zeros, zeros)
-        self.assertEqual(model.access(0, rbf.REG_REVISION), 0x00010300)
+        self.assertEqual(model.access(0, rbf.REG_REVISION), 0x00010301)
         self.assertEqual(model.access(0, rbf.REG_ID), 0x52424602)
 
     def test_three_lane_table_access_while_running(self):
@@ -452,6 +452,89 @@ class RegisterTest(unittest.TestCase):
         self.assertEqual(bench.model.zones[3], 0x1111111122222222)
 
 
+class RealignedTest(unittest.TestCase):
+    """Markers on every multiple of 12 at the pins, which the top takes one cycle later."""
+
+    def moved(self, shift=5):
+        """Moves the markers by shift for good once the top is locked; returns the bench and the pin cycle of
+        the third moved marker, which the top takes in the cycle after."""
+        bench = Bench()
+        bench.run(40)
+        moved = (bench.cycle // 12 + 2) * 12 + shift
+        bench.markers = set(range(0, moved, 12)) | set(range(moved, 4000, 12))
+        return bench, moved + 24
+
+    def status(self, bench):
+        return bench.model.access(0, rbf.REG_STATUS)
+
+    def run_to(self, bench, cycle):
+        bench.run(cycle - bench.cycle)
+
+    def test_first_lock_leaves_it_clear(self):
+        bench = Bench()
+        self.assertFalse(bench.model.locked)
+        bench.run(40)
+        self.assertEqual(self.status(bench), rbf.STATUS_LOCKED)
+
+    def test_realignment_sets_it_with_frame_error(self):
+        bench, third = self.moved()
+        self.run_to(bench, third)
+        self.assertEqual(self.status(bench) & rbf.STATUS_REALIGNED, 0)
+        self.assertTrue(self.status(bench) & rbf.STATUS_FRAME_ERROR)
+        bench.model.access(1, rbf.REG_STATUS, rbf.STATUS_FRAME_ERROR)
+
+        # a read in the cycle of the realignment sees both bits clear, and the next sees both set
+        bench.clock()
+        self.assertEqual(self.status(bench), rbf.STATUS_LOCKED)
+        bench.clock()
+        self.assertEqual(self.status(bench), rbf.STATUS_LOCKED | rbf.STATUS_FRAME_ERROR | rbf.STATUS_REALIGNED)
+        self.assertEqual(bench.model.phase, 1)
+
+    def test_misplaced_markers_alone(self):
+        # one at phase 5; two at phase 7 and then none; two at phase 5 ended by one at phase 0; two at phase 3
+        # and one at phase 9
+        cases = (({5}, set()), ({7, 19}, {12, 24}), ({5, 17}, {12}), ({3, 15, 21}, {12, 24}))
+        for extra, missing in cases:
+            with self.subTest(extra=sorted(extra)):
+                bench = Bench()
+                bench.run(40)
+                base = (bench.cycle // 12 + 2) * 12
+                bench.markers = (set(range(0, 4000, 12)) - {base + cycle for cycle in missing}) | {
+                    base + cycle for cycle in extra}
+                bench.run(base + 60 - bench.cycle)
+                self.assertEqual(self.status(bench), rbf.STATUS_LOCKED | rbf.STATUS_FRAME_ERROR)
+
+    def test_clear_in_the_cycle_of_the_set(self):
+        bench, third = self.moved(7)
+        self.run_to(bench, third + 1)
+        bench.model.access(1, rbf.REG_STATUS, rbf.STATUS_REALIGNED)
+        bench.clock()
+        self.assertTrue(self.status(bench) & rbf.STATUS_REALIGNED)
+        bench.model.access(1, rbf.REG_STATUS, rbf.STATUS_STICKY & ~rbf.STATUS_REALIGNED)
+        bench.clock()
+        self.assertEqual(self.status(bench), rbf.STATUS_LOCKED | rbf.STATUS_REALIGNED)
+        bench.model.access(1, rbf.REG_STATUS, rbf.STATUS_REALIGNED)
+        bench.clock()
+        self.assertEqual(self.status(bench), rbf.STATUS_LOCKED)
+
+    def test_clear_before_the_set(self):
+        bench, third = self.moved(2)
+        self.run_to(bench, third)
+        bench.model.access(1, rbf.REG_STATUS, rbf.STATUS_REALIGNED | rbf.STATUS_FRAME_ERROR)
+        bench.run(2)
+        self.assertEqual(self.status(bench), rbf.STATUS_LOCKED | rbf.STATUS_FRAME_ERROR | rbf.STATUS_REALIGNED)
+
+    def test_core_reset_clears_it(self):
+        bench, third = self.moved(11)
+        self.run_to(bench, third + 2)
+        self.assertTrue(self.status(bench) & rbf.STATUS_REALIGNED)
+        bench.clock(rst=0)
+        bench.run(3)
+        self.assertEqual(self.status(bench), 0)
+        bench.run(40)
+        self.assertEqual(self.status(bench), rbf.STATUS_LOCKED)
+
+
 class CommitTest(unittest.TestCase):
 
     def commit(self, model, values):
