--- a/model/rbf_model.py
+++ b/model/rbf_model.py
@@ -21,8 +21,8 @@
 UPDATE_LEAD = 11
 
 ID_BASE = 0x52424600
-# release 1.3, metal revision 1
-REVISION = 0x00010301
+# release 1.3, metal revision 2
+REVISION = 0x00010302
 REG_ID = 0x0000
 REG_CTRL = 0x0001
 REG_STATUS = 0x0002
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -421,11 +421,11 @@
         for lanes_per_group in (1, 2, 3):
             with self.subTest(lanes_per_group=lanes_per_group):
                 bench = Bench(lanes_per_group)
-                self.assertEqual(bench.read(rbf.REG_REVISION), 0x00010301)
+                self.assertEqual(bench.read(rbf.REG_REVISION), 0x00010302)
                 self.assertEqual(bench.read(rbf.REG_ID), 0x52424600 + lanes_per_group)
                 bench.write(rbf.REG_REVISION, 0xFFFFFFFF)
                 bench.write(rbf.REG_ID, 0)
-                self.assertEqual(bench.read(rbf.REG_REVISION), 0x00010301)
+                self.assertEqual(bench.read(rbf.REG_REVISION), 0x00010302)
                 self.assertEqual(bench.read(rbf.REG_ID), 0x52424600 + lanes_per_group)
 
     def test_revision_in_first_access_after_reset(self):
@@ -436,7 +436,7 @@
         self.assertRaises(RuntimeError, model.access, 0, rbf.REG_REVISION)
         model.step(1, 0, zeros, zeros)
         model.step(1, 0, zeros, zeros)
-        self.assertEqual(model.access(0, rbf.REG_REVISION), 0x00010301)
+        self.assertEqual(model.access(0, rbf.REG_REVISION), 0x00010302)
         self.assertEqual(model.access(0, rbf.REG_ID), 0x52424602)
 
     def test_three_lane_table_access_while_running(self):
