--- a/model/rbf_model.py
+++ b/model/rbf_model.py
@@ -28,6 +28,7 @@
 REG_NEXT_COUNT = 0x0006
 REG_NEXT_LANES = 0x0007
 REG_SKEW = 0x0008
+REG_LINE = 0x0010
 GEOMETRY_BASE = 0x1000
 ZONE_BASE = 0x2000
 
@@ -37,7 +38,12 @@
 STATUS_TABLE_ERROR = 1 << 3
 STATUS_LOCKED = 1 << 4
 STATUS_RUNNING = 1 << 5
-STATUS_STICKY = STATUS_COMMIT_ERROR | STATUS_FRAME_ERROR | STATUS_TABLE_ERROR
+STATUS_REPEATED = 1 << 6
+STATUS_STICKY = STATUS_COMMIT_ERROR | STATUS_FRAME_ERROR | STATUS_TABLE_ERROR | STATUS_REPEATED
+
+# lanes 8 and above, at 3 lanes a group, have their skews above LINE
+SKEW_LOW_LANES = 8
+LINE_MASK = 0xFFFF
 
 IDLE = 'idle'
 WAIT = 'wait'
@@ -47,6 +53,12 @@
 SLOT_OF_PHASE = tuple(4 * (phase % 3) + phase // 3 for phase in range(FRAME_CYCLES))
 
 
+def skew_address(lane):
+    if lane < SKEW_LOW_LANES:
+        return REG_SKEW + lane
+    return REG_LINE + lane
+
+
 def signed(value, bits):
     value &= (1 << bits) - 1
     return value - (1 << bits) if value >> (bits - 1) else value
@@ -196,6 +208,7 @@
         self.slots = SLOTS_PER_LANE * self.lanes
         self.sets = TABLE_WORDS // self.slots
         self.lane_mask = (1 << self.lanes) - 1
+        self._skew_lane = {skew_address(lane): lane for lane in range(self.lanes)}
 
         self.geometry = [0] * TABLE_WORDS
         self.zones = [0] * TABLE_WORDS
@@ -226,6 +239,8 @@
         self._status = 0
         self._status_read = 0
         self._status_set_now = 0
+        self._line_count = 0
+        self._line_count_read = 0
         self._next_set = 0
         self._next_first = 0
         self._next_count = 2
@@ -301,6 +316,7 @@
 
         self._status_set_now = 0
         self._status_read = self._status_value()
+        self._line_count_read = self._line_count
 
         _, misplaced = counter.clock(frame_bit)
         if misplaced:
@@ -366,9 +382,11 @@
             self._zone_index = 0
             self._state = RUN
             self._activity = RUN
+            self._line_count = (self._line_count + 1) & LINE_MASK
             if self._stopping:
                 self._stopping = False
                 self._state = IDLE
+                self._line_count = 0
                 return True
         else:
             self._zone_index += 1
@@ -389,6 +407,7 @@
         if self._status & STATUS_PENDING:
             self._status &= ~STATUS_PENDING
             return self._committed, False
+        self._set_status(STATUS_REPEATED)
         return line, False
 
     def _send_zone(self, cycle, geometry_set, zone, load):
@@ -536,8 +555,10 @@
             return self._next_count
         if addr == REG_NEXT_LANES:
             return self._next_lanes
-        if REG_SKEW <= addr < REG_SKEW + self.lanes:
-            return self._skew[addr - REG_SKEW]
+        if addr == REG_LINE:
+            return self._line_count_read
+        if addr in self._skew_lane:
+            return self._skew[self._skew_lane[addr]]
         return 0
 
     def _write(self, addr, wdata):
@@ -557,8 +578,8 @@
             self._next_count = wdata & 0x3FF
         elif addr == REG_NEXT_LANES:
             self._next_lanes = wdata & self.lane_mask
-        elif REG_SKEW <= addr < REG_SKEW + self.lanes:
-            self._skew[addr - REG_SKEW] = wdata & 0x1FF
+        elif addr in self._skew_lane:
+            self._skew[self._skew_lane[addr]] = wdata & 0x1FF
 
     def _commit(self):
         valid = (self._next_set < self.sets and 2 <= self._next_count <= TABLE_WORDS
@@ -624,3 +645,7 @@
     @property
     def pending(self):
         return bool(self._status & STATUS_PENDING)
+
+    @property
+    def line_count(self):
+        return self._line_count
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -78,7 +78,7 @@
             self.write_table(rbf.GEOMETRY_BASE, slot, geometry_word(delays(slot)))
         if skews is not None:
             for lane in range(self.lanes):
-                self.write(rbf.REG_SKEW + lane, skews(lane))
+                self.write(rbf.skew_address(lane), skews(lane))
         self.write(rbf.REG_NEXT_LANES, model.lane_mask if lanes is None else lanes)
         self.write(rbf.REG_COMMIT, 1)
         self.write(rbf.REG_CTRL, 1)
@@ -407,5 +407,161 @@
                 self.assertEqual(model._committed[1:3], (500, 12))
 
 
+class LineStatusTest(unittest.TestCase):
+
+    def start(self):
+        """Commits line 0 of two zones with lane 0, enables the generator and runs to the prologue's tick."""
+        bench = Bench()
+        model = bench.model
+        bench.write(rbf.REG_NEXT_LANES, 1)
+        bench.write(rbf.REG_COMMIT, 1)
+        bench.write(rbf.REG_CTRL, 1)
+        self.advance(bench, 1)
+        self.assertEqual(model.gen_state, rbf.PROLOGUE)
+        return bench
+
+    def advance(self, bench, ticks):
+        """Runs to the given count of further zone ticks and stops in the cycle of the last one."""
+        for _ in range(ticks):
+            for _ in range(200 * 12):
+                bench.clock()
+                if bench.model.zone_cycle == 0:
+                    break
+            else:
+                raise AssertionError('no zone tick')
+
+    def status(self, bench):
+        return bench.model.access(0, rbf.REG_STATUS)
+
+    def line(self, bench):
+        return bench.model.access(0, rbf.REG_LINE)
+
+    def test_line_count(self):
+        bench = self.start()
+        model = bench.model
+        self.assertEqual(self.line(bench), 0)
+        bench.clock()
+        self.assertEqual(self.line(bench), 0)
+
+        # every line start counts; a tick inside a line does not, and a read in the tick's cycle sees the old count
+        for count in range(1, 6):
+            self.advance(bench, 1)
+            self.assertEqual(model.line_zone, 0)
+            self.assertEqual(self.line(bench), count - 1)
+            bench.clock()
+            self.assertEqual(self.line(bench), count)
+            self.advance(bench, 1)
+            self.assertEqual(model.line_zone, 1)
+            bench.clock()
+            self.assertEqual(self.line(bench), count)
+        bench.model.access(1, rbf.REG_LINE, 0)
+        bench.clock()
+        self.assertEqual(self.line(bench), 5)
+
+        # the stop line's tick returns to idle and clears the count
+        bench.model.access(1, rbf.REG_CTRL, 0)
+        self.advance(bench, 3)
+        self.assertEqual(model.gen_state, rbf.RUN)
+        self.assertEqual(self.line(bench), 6)
+        bench.clock()
+        self.assertEqual(model.gen_state, rbf.IDLE)
+        self.assertEqual(self.line(bench), 0)
+
+        # wait and the prologue read 0 again, and line 0 of the new start reads 1
+        bench.model.access(1, rbf.REG_CTRL, 1)
+        states = set()
+        for _ in range(2 * 144):
+            bench.clock()
+            states.add(model.gen_state)
+            self.assertEqual(self.line(bench), 0)
+            if model.zone_cycle == 0 and model.gen_state == rbf.RUN:
+                break
+        self.assertEqual(states, {rbf.IDLE, rbf.WAIT, rbf.PROLOGUE, rbf.RUN})
+        bench.clock()
+        self.assertEqual(self.line(bench), 1)
+
+        # a core reset clears it in run
+        bench.clock(rst=0)
+        bench.run(3)
+        self.assertEqual(self.line(bench), 0)
+
+    def test_line_count_wraps(self):
+        bench = self.start()
+        bench.model._line_count = 0xFFFF
+        self.advance(bench, 1)
+        bench.clock()
+        self.assertEqual(self.line(bench), 0)
+
+    def test_repeat_flag(self):
+        repeated = rbf.STATUS_REPEATED
+        bench = self.start()
+        model = bench.model
+        bench.clock()
+        self.assertFalse(self.status(bench) & repeated)
+
+        # line 0's take finds nothing committed: the flag reads set from the cycle after the take
+        self.advance(bench, 2)
+        self.assertTrue(model.line_last_zone)
+        self.assertFalse(self.status(bench) & repeated)
+        model.access(1, rbf.REG_STATUS, repeated)
+        bench.clock()
+        self.assertTrue(self.status(bench) & repeated)
+        model.access(1, rbf.REG_STATUS, rbf.STATUS_STICKY & ~repeated)
+        bench.clock()
+        self.assertTrue(self.status(bench) & repeated)
+        model.access(1, rbf.REG_STATUS, repeated)
+        bench.clock()
+        self.assertFalse(self.status(bench) & repeated)
+
+        # a commit in the cycle of a take that finds pending clear stays pending for the next take
+        self.advance(bench, 2)
+        model.access(1, rbf.REG_NEXT_COUNT, 3)
+        model.access(1, rbf.REG_COMMIT, 1)
+        bench.clock()
+        self.assertEqual(self.status(bench) & (repeated | rbf.STATUS_PENDING), repeated | rbf.STATUS_PENDING)
+        self.assertEqual(model._taken[2], 2)
+        model.access(1, rbf.REG_STATUS, repeated)
+        self.advance(bench, 2)
+        self.assertEqual(model._taken[2], 3)
+        bench.clock()
+        self.assertFalse(self.status(bench) & (repeated | rbf.STATUS_PENDING))
+
+        # a take with the enable low stops the generator and leaves the flag clear
+        model.access(1, rbf.REG_CTRL, 0)
+        self.advance(bench, 4)
+        bench.clock()
+        self.assertEqual(model.gen_state, rbf.IDLE)
+        self.assertFalse(self.status(bench) & repeated)
+
+        # the prologue's take finds pending clear and sets it too
+        model.access(1, rbf.REG_CTRL, 1)
+        self.advance(bench, 1)
+        self.assertEqual(model.gen_state, rbf.PROLOGUE)
+        self.assertFalse(self.status(bench) & repeated)
+        bench.clock()
+        self.assertTrue(self.status(bench) & repeated)
+
+        # the core reset clears it
+        bench.clock(rst=0)
+        bench.run(3)
+        self.assertFalse(self.status(bench) & repeated)
+
+    def test_skew_addresses(self):
+        for lanes_per_group in (1, 2, 3):
+            with self.subTest(lanes_per_group=lanes_per_group):
+                bench = Bench(lanes_per_group)
+                model = bench.model
+                addresses = [rbf.skew_address(lane) for lane in range(model.lanes)]
+                expected = [0x0008 + lane for lane in range(min(model.lanes, 8))]
+                expected += [0x0010 + lane for lane in range(8, model.lanes)]
+                self.assertEqual(addresses, expected)
+                for address in range(0x0008, 0x0020):
+                    bench.write(address, 0x100 + address)
+                for address in range(0x0008, 0x0020):
+                    wanted = 0x100 + address if address in addresses else 0
+                    self.assertEqual(bench.read(address), wanted)
+                self.assertEqual(model._skew, [0x100 + address for address in addresses])
+
+
 if __name__ == '__main__':
     unittest.main()
