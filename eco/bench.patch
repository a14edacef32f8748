--- a/tb/rbf_tb.sv
+++ b/tb/rbf_tb.sv
@@ -17,6 +17,7 @@
   localparam int ACCESS_FOLLOW = 114;
   localparam int ACCESS_REFERENCE = 115;
   localparam int ACCESS_HELD = 116;
+  localparam int ACCESS_PAUSED = 117;
   localparam int PROBE_BITS = 72;
   localparam int INFO_WORDS = 16;
   localparam int MAX_RECORDS = 1 << 17;
@@ -27,6 +28,7 @@
   localparam real REG_HALF_PERIOD_NS = 25.0;
   localparam real EDGE_MARGIN_NS = 0.01;
   localparam int ACK_LIMIT = 400;
+  localparam int PAUSE_EDGES = 4;
   localparam int HOLD_LIMIT = 200000;
 
   // pins
@@ -78,6 +80,7 @@
   logic [31:0] info [INFO_WORDS];
 
   string test_name;
+  string case_root;
   string case_dir;
   real period_ns = 8.333;
   bit loaded = 1'b0;
@@ -102,6 +105,7 @@
   int accesses_done = 0;
   int next_access = 0;
   bit master_busy = 1'b0;
+  bit clock_held = 1'b0;
 
   task automatic report_error(input string text);
     errors++;
@@ -127,7 +131,8 @@
 
   function automatic string load_vectors();
     if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
-    case_dir = $sformatf("tests/cases/%s", test_name);
+    if (!$value$plusargs("cases=%s", case_root)) case_root = "tests/cases";
+    case_dir = $sformatf("%s/%s", case_root, test_name);
     foreach (info[i]) info[i] = '0;
     $readmemh({case_dir, "/info.hex"}, info);
     if (info[0] !== MAGIC) return $sformatf("no vectors for run %s in %s", test_name, case_dir);
@@ -180,7 +185,10 @@
   initial begin : core_clock
     wait (loaded);
     forever begin
-      #(period_ns / 2.0) clk_core = 1'b1;
+      #(period_ns / 2.0);
+      // a held edge waits until the register master has raised a paused access's request
+      if (clock_held) wait (!clock_held);
+      clk_core = 1'b1;
       #(period_ns / 2.0) clk_core = 1'b0;
     end
   end
@@ -275,6 +283,11 @@
     samples_out += $countones(out_valid);
   endtask
 
+  function automatic bit pause_ready(input int cycle);
+    if (next_access >= access_count || accesses_done != next_access) return 1'b0;
+    return accesses[next_access][ACCESS_PAUSED] && int'(accesses[next_access][159:128]) == cycle;
+  endfunction
+
   function automatic bit due_accesses_done(input int cycle);
     if (master_busy) return 1'b0;
     if (next_access < access_count && int'(accesses[next_access][159:128]) <= cycle) return 1'b0;
@@ -286,6 +299,7 @@
     logic [RECORD_BITS-1:0] record;
     int repeat_count;
     bit hold;
+    bit pause;
     int spins;
     wait (loaded);
     foreach (probe_found[i]) probe_found[i] = 1'b0;
@@ -293,6 +307,7 @@
       record = records[index];
       repeat_count = int'(record[REPEAT_LSB +: 16]);
       hold = record[FLAGS_LSB + 3];
+      pause = record[FLAGS_LSB + 2];
       expect_valid = record[OUT_VALID_LSB +: LANES];
       expect_data = record[OUT_DATA_LSB +: 16*LANES];
       for (int step = 0; step < repeat_count; step++) begin
@@ -315,6 +330,11 @@
           if (spins > HOLD_LIMIT)
             watchdog_stop($sformatf("register access %0d still open after %0d cycles of hold", next_access, spins));
         end
+        if (pause) begin
+          if (pause_ready(model_cycle)) clock_held = 1'b1;
+          else report_error($sformatf("cycle %0d pauses the core clock for an access that the host cannot start",
+                                      model_cycle));
+        end
         watch_probes(model_cycle);
         count_samples(model_cycle);
         model_cycle++;
@@ -379,6 +399,7 @@
     int issue;
     bit timed;
     bit follow;
+    bit paused;
     int waited;
     int request_edge;
     int reference_edges;
@@ -394,6 +415,7 @@
       issue = int'(access[159:128]);
       timed = access[113];
       follow = access[ACCESS_FOLLOW];
+      paused = access[ACCESS_PAUSED];
       next_access = index;
       if (timed && model_cycle > issue)
         report_error($sformatf("register access %0d due at cycle %0d could only start at cycle %0d",
@@ -403,6 +425,11 @@
       wait (model_cycle >= issue);
       master_busy = 1'b1;
 
+      if (paused) begin
+        wait (clock_held || model_cycle > issue);
+        paused = clock_held;
+      end
+
       // a following request rises in the clk_reg cycle in which the host sees reg_ack low
       if (!follow) @(negedge clk_reg);
       if (access[ACCESS_HELD] && rst_core_n !== 1'b0)
@@ -413,6 +440,10 @@
       reg_req = 1'b1;
       request_edge = reg_edges;
       request_ns = $realtime;
+      if (paused) begin
+        repeat (PAUSE_EDGES) @(negedge clk_reg);
+        clock_held = 1'b0;
+      end
       waited = 0;
       forever begin
         @(negedge clk_reg);
--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -1,5 +1,6 @@
 #!/usr/bin/env python3
 import argparse
+import copy
 import os
 import random
 import sys
@@ -24,6 +25,9 @@
 CORE_RESET_CYCLES = 19
 REG_RESET_CYCLES = 145
 MARKER_GUARD = 8
+# a paused access is performed this many cycles after its cycle of issue, as the reads of running in the
+# linecount run confirm
+PAUSE_LAND = 3
 
 ID = 0x0000
 CTRL = 0x0001
@@ -34,6 +38,7 @@
 NEXT_COUNT = 0x0006
 NEXT_LANES = 0x0007
 SKEW = 0x0008
+LINE = 0x0010
 GEOMETRY = 0x1000
 ZONES = 0x2000
 
@@ -43,11 +48,13 @@
 TABLE_ERROR = 1 << 3
 LOCKED = 1 << 4
 RUNNING = 1 << 5
+REPEATED = 1 << 6
 
 # host behaviour of an access, in the flags of accesses.hex
 HOST_FOLLOW = 1 << 2
 HOST_REFERENCE = 1 << 3
 HOST_HELD = 1 << 4
+HOST_PAUSED = 1 << 5
 
 FULL = 0xFFFFFFFF
 SAMPLE_LIMIT = 1900
@@ -60,6 +67,10 @@
     pass
 
 
+def skew_register(lane):
+    return SKEW + lane if lane < 8 else LINE + lane
+
+
 def geometry_word(delay, gx=0, gy=0, gr=0):
     return ((delay & 0x3FFFFF) << 42) | ((gx & 0x3FFF) << 28) | ((gy & 0x3FFF) << 14) | (gr & 0x3FFF)
 
@@ -103,6 +114,7 @@
         self.word_override = {}
         self.link_moves = {}
         self.line_hooks = {}
+        self.pause_next = False
         self.source = self.idle_source
         self.skews = [0] * self.lanes
 
@@ -152,6 +164,8 @@
 
     def step(self, count=1, hold=False):
         for _ in range(count):
+            pause = self.pause_next
+            self.pause_next = False
             self._perform_due()
             if self.cycle in self.link_moves:
                 self.link_phase = self.link_moves.pop(self.cycle)
@@ -168,7 +182,7 @@
                 hook = self.line_hooks.pop(len(self.line_starts) - 1, None)
                 if hook is not None:
                     hook(self.cycle)
-            self._record(hold, frame, valid, data, out_valid, out_data)
+            self._record(hold, pause, frame, valid, data, out_valid, out_data)
             self.cycle += 1
             self.link_phase += 1
             if self.link_phase == FRAME:
@@ -185,16 +199,16 @@
             self.step()
         raise ScenarioError('%s: %s not reached within %d cycles at cycle %d' % (self.name, what, limit, self.cycle))
 
-    def _record(self, hold, frame, valid, data, out_valid, out_data):
+    def _record(self, hold, pause, frame, valid, data, out_valid, out_data):
         control = (self.rst_reg << 3) | (self.rst_core << 2) | (frame << 1)
-        flags = 8 if hold else 0
+        flags = (8 if hold else 0) | (4 if pause else 0)
         in_valid = sum(bit << lane for lane, bit in enumerate(valid))
         in_data = sum(word << (12 * lane) for lane, word in enumerate(data))
         expect_valid = sum(bit << lane for lane, bit in enumerate(out_valid))
         expect_data = sum(word << (16 * lane) for lane, word in enumerate(out_data))
         body = (flags, control, in_valid, in_data, expect_valid, expect_data)
         last = self.records[-1] if self.records else None
-        if last is not None and not hold and not (last[1][0] & 8) and last[1] == body and last[0] < 0xFFFF:
+        if last is not None and not flags and not last[1][0] and last[1] == body and last[0] < 0xFFFF:
             last[0] += 1
         else:
             self.records.append([1, body])
@@ -291,7 +305,7 @@
         """Timed access: the bench starts it in this cycle and the core performs it about LAND cycles later.
         Accesses whose effect a zone tick can change are kept clear of the ticks."""
         self.wait_free()
-        if addr in (CTRL, STATUS, COMMIT):
+        if addr in (CTRL, STATUS, COMMIT, LINE):
             while self._near_tick(max(self.cycle + LAND, self.release + LAND_AFTER_RESET)):
                 self.step()
         if mask is None:
@@ -304,6 +318,41 @@
         self.master_free = max(self.master_free, busy, self.cycle + ACCESS_GAP)
         return index
 
+    def exact(self, we, addr, cycle, wdata=0, mask=None):
+        """Access that the core performs in the given cycle; steps to the cycle after it. The bench holds the
+        core clock at the cycle of issue until the request has passed the register side, and the crossing then
+        takes PAUSE_LAND cycles."""
+        issue = cycle - PAUSE_LAND
+        if issue < self.cycle or issue < self.master_free:
+            raise ScenarioError('%s: no room for an access in cycle %d (now %d, host free at %d)'
+                                % (self.name, cycle, self.cycle, self.master_free))
+        self.step(issue - self.cycle)
+        if mask is None:
+            mask = 0 if we else FULL
+        index = self._append(we, addr, wdata, mask, True, HOST_PAUSED)
+        self.due.append([cycle + 1, cycle + 1, index])
+        self.accesses[index]['done'] = cycle + ACK_RETURN
+        self.master_free = max(self.master_free, cycle + ACK_RETURN, issue + ACCESS_GAP)
+        self.pause_next = True
+        self.step(cycle + 1 - self.cycle)
+        return index
+
+    def upcoming_ticks(self, count, limit=20000):
+        """Cycles of the next count zone ticks, or of those up to the return to idle, each with whether it is a
+        take, foreseen on a copy of the run. The copy performs the accesses already due, so an access placed
+        after this call must not move a tick before the last one returned."""
+        ahead = copy.deepcopy(self)
+        ticks = []
+        while len(ticks) < count:
+            if ahead.cycle - self.cycle > limit:
+                raise ScenarioError('%s: fewer than %d zone ticks within %d cycles' % (self.name, count, limit))
+            ahead.step()
+            if ahead.is_tick():
+                ticks.append((ahead.cycle - 1, ahead.is_take()))
+            elif ticks and ahead.model.gen_state == 'idle':
+                break
+        return ticks
+
     def write(self, addr, wdata):
         return self.access(1, addr, wdata, table_wait=self._table_busy(addr))
 
@@ -360,9 +409,9 @@
         if skews is not None:
             for lane, value in enumerate(skews):
                 if timed:
-                    self.write(SKEW + lane, value)
+                    self.write(skew_register(lane), value)
                 else:
-                    self.setup(1, SKEW + lane, value)
+                    self.setup(1, skew_register(lane), value)
                 self.skews[lane] = value
         for geometry_set, words in sorted((geometry or {}).items()):
             for slot, value in enumerate(words):
@@ -726,6 +775,15 @@
                                 % (tl.name, index + first_index, tl.taken[index + first_index], line))
 
 
+def expect_reads(tl, reads):
+    """reads: (access index, mask, value) that the run means to read, checked against the model."""
+    for index, mask, value in reads:
+        seen = tl.accesses[index]['rdata'] & mask
+        if seen != value:
+            raise ScenarioError('%s: access %d to %04x reads %x under mask %x, the run means %x'
+                                % (tl.name, index, tl.accesses[index]['addr'], seen, mask, value))
+
+
 def reject_commits(tl):
     """Every out-of-range field reads back as written, and its commit sets commit_error and leaves pending and the
     committed set alone. The valid sets at the edges are committed and then replaced."""
@@ -907,7 +965,7 @@
     while not (plan.done() and skew_written):
         # lane 1 is stopped from line 1 to line 3, long enough for its ring to forget the old skew
         if not skew_written and len(tl.line_starts) >= 2 and tl.cycle >= tl.line_starts[1] + 2 * FRAME:
-            tl.write(SKEW + 1, 0o735)
+            tl.write(skew_register(1), 0o735)
             tl.skews[1] = 0o735
             skew_written = True
         if plan.done():
@@ -1245,11 +1303,11 @@
     the generator runs."""
     power_up(tl)
     tl.setup(0, ID)
-    for addr in (CTRL, STATUS, COMMIT, NEXT_SET, NEXT_FIRST, NEXT_COUNT, NEXT_LANES):
+    for addr in (CTRL, STATUS, COMMIT, NEXT_SET, NEXT_FIRST, NEXT_COUNT, NEXT_LANES, LINE):
         tl.setup(0, addr)
     for lane in range(tl.lanes):
-        tl.setup(0, SKEW + lane)
-    for addr in [NEXT_SET, NEXT_FIRST, NEXT_COUNT, NEXT_LANES] + [SKEW + lane for lane in range(tl.lanes)]:
+        tl.setup(0, skew_register(lane))
+    for addr in [NEXT_SET, NEXT_FIRST, NEXT_COUNT, NEXT_LANES] + [skew_register(lane) for lane in range(tl.lanes)]:
         tl.setup(1, addr, FULL)
         tl.setup(0, addr)
         tl.setup(1, addr, 0x5A5A5A5A)
@@ -1260,7 +1318,7 @@
 
     # back to back: each request rises in the clk_reg cycle in which the host sees reg_ack fall
     tl.setup(0, ID)
-    for addr in [NEXT_SET, NEXT_FIRST, NEXT_LANES] + [SKEW + lane for lane in range(0, tl.lanes, 3)]:
+    for addr in [NEXT_SET, NEXT_FIRST, NEXT_LANES] + [skew_register(lane) for lane in range(0, tl.lanes, 3)]:
         tl.setup(1, addr, tl.random.getrandbits(32), host=HOST_FOLLOW)
         tl.setup(0, addr, host=HOST_FOLLOW)
         tl.setup(0, ID, host=HOST_FOLLOW)
@@ -1274,7 +1332,8 @@
     tl.setup(0, STATUS)
     tl.hold()
 
-    unlisted = [SKEW + tl.lanes, 0x00FF, 0x0800, 0x0FFF, GEOMETRY + 2 * TABLE_WORDS, 0x1FFF,
+    # LINE is read-only and reads 0 while idle
+    unlisted = [LINE, LINE + 1, 0x0018, 0x001F, 0x00FF, 0x0800, 0x0FFF, GEOMETRY + 2 * TABLE_WORDS, 0x1FFF,
                 ZONES + 2 * TABLE_WORDS, 0x2FFF, 0x3000, 0x4000, 0x8000, 0xFFFF]
     for addr in unlisted:
         tl.setup(1, addr, FULL)
@@ -1435,6 +1494,212 @@
     tl.finish()
 
 
+def take_ahead(tl):
+    """The cycle of the next take."""
+    for cycle, take in tl.upcoming_ticks(4):
+        if take:
+            return cycle
+    raise ScenarioError('%s: no take within four zone ticks' % tl.name)
+
+
+def run_repeat(tl):
+    """Takes that find a commit and takes that repeat the ending line, with STATUS.repeated read and cleared
+    around them. A write-one-to-clear of repeated, a read of STATUS and a COMMIT are each placed in the exact
+    cycle of a take, and in the cycle after or before it."""
+    low = geometry_word(0, 21, -13, 8) & FULL
+    geometry = {0: random_geometry(tl, (1, 40), shared_low=low), 1: random_geometry(tl, (1, 40), shared_low=low)}
+    zones = {zone: random_zone(tl) for zone in range(16)}
+    lanes = tl.lane_mask
+    line_a = (0, 0, 3, lanes)
+    line_b = (0, 3, 3, lanes)
+    line_c = (1, 6, 3, lanes)
+    line_d = (1, 9, 3, 0x5A & lanes)
+    line_e = (1, 12, 3, 0x5A & lanes)
+    line_f = (0, 12, 3, lanes)
+    reads = []
+    plain = LOCKED | RUNNING
+
+    def read_status(value):
+        reads.append((tl.read(STATUS), FULL, value))
+
+    def exact_status(cycle, value):
+        reads.append((tl.exact(0, STATUS, cycle), FULL, value))
+
+    power_up(tl)
+    tl.program(geometry, zones, varied_skews(tl))
+    tl.commit_untimed(line_a)
+    tl.setup(1, NEXT_FIRST, line_b[1])
+    tl.setup(1, CTRL, 1)
+    tl.hold()
+    tl.start_link()
+
+    # take 2 finds B committed in time
+    tl.after_take(1)
+    tl.write(COMMIT, 1)
+    read_status(plain | PENDING)
+
+    # take 3 finds nothing: B repeats, and C is committed late
+    tl.after_take(2)
+    read_status(plain)
+    tl.write(NEXT_SET, line_c[0])
+    tl.write(NEXT_FIRST, line_c[1])
+    tl.after_take(3)
+    tl.write(COMMIT, 1)
+    read_status(plain | PENDING | REPEATED)
+    tl.write(STATUS, REPEATED)
+    tl.after_take(4)
+    read_status(plain)
+    tl.write(NEXT_FIRST, line_d[1])
+
+    # the clear in the cycle of take 5 loses to the set, the clear a cycle after take 6 wins, and a clear
+    # of the other flags leaves it
+    tl.exact(1, STATUS, take_ahead(tl), REPEATED)
+    read_status(plain | REPEATED)
+    tl.write(STATUS, FULL & ~REPEATED)
+    read_status(plain | REPEATED)
+    tl.exact(1, STATUS, take_ahead(tl) + 1, REPEATED)
+    read_status(plain)
+
+    # reads in the cycle of take 7 and a cycle after take 8
+    exact_status(take_ahead(tl), plain)
+    read_status(plain | REPEATED)
+    tl.write(STATUS, REPEATED)
+    tl.write(NEXT_LANES, line_d[3])
+    exact_status(take_ahead(tl) + 1, plain | REPEATED)
+
+    # a COMMIT in the cycle of take 9, which finds pending clear: C repeats once more and D waits for take 10
+    tl.exact(1, COMMIT, take_ahead(tl), 1)
+    read_status(plain | PENDING | REPEATED)
+    tl.write(STATUS, REPEATED)
+    tl.write(NEXT_FIRST, line_e[1])
+
+    # a COMMIT in the cycle of take 10, which takes D: E waits for take 11
+    tl.exact(1, COMMIT, take_ahead(tl), 1)
+    read_status(plain | PENDING)
+    tl.write(NEXT_SET, line_f[0])
+    tl.write(NEXT_LANES, line_f[3])
+
+    # a COMMIT in the cycle before take 12 is taken by it
+    tl.after_take(11)
+    tl.exact(1, COMMIT, take_ahead(tl) - 1, 1)
+    read_status(plain)
+
+    # the stopping take leaves repeated clear
+    tl.write(CTRL, 0)
+    exact_status(take_ahead(tl) + 1, plain)
+    tl.until(lambda: tl.model.gen_state == 'idle', what='idle')
+    read_status(LOCKED)
+    tl.finish()
+
+    expect_lines(tl, [line_a, line_b, line_b, line_c, line_c, line_c, line_c, line_c, line_c, line_d, line_e,
+                      line_f, line_f[:3] + (0,)])
+    expect_reads(tl, reads)
+
+
+def run_linecount(tl):
+    """LINE through idle, wait, the prologue and 18 lines, across two stops and restarts and a core reset,
+    with reads of LINE and STATUS placed in the exact cycles of zone ticks, takes and line starts."""
+    low = geometry_word(0, -4, 17, 300) & FULL
+    geometry = {0: random_geometry(tl, (1, 40), shared_low=low)}
+    zones = {zone: random_zone(tl) for zone in range(5)}
+    lanes = tl.lane_mask
+    reads = []
+    plain = LOCKED | RUNNING
+
+    def read(addr, value, mask=FULL):
+        reads.append((tl.read(addr, mask), mask, value))
+
+    def exact_read(addr, cycle, value):
+        reads.append((tl.exact(0, addr, cycle), FULL, value))
+
+    def ticks(count=ZONE):
+        return [cycle for cycle, _ in tl.upcoming_ticks(count)]
+
+    power_up(tl)
+    tl.program(geometry, zones, varied_skews(tl))
+    reads.append((tl.setup(0, LINE), FULL, 0))
+    tl.setup(1, LINE, FULL)
+    reads.append((tl.setup(0, LINE), FULL, 0))
+    tl.commit_untimed((0, 0, 3, lanes))
+    tl.setup(1, NEXT_FIRST, 2)
+    tl.setup(1, CTRL, 1)
+    tl.hold()
+    tl.start_link()
+
+    # lines 0 to 4 have three zones: a start, a middle tick and a take. The reads of running a cycle after
+    # this prologue's tick and in the cycle of the second prologue's tick fix the landing of a paused access
+    read(LINE, 0)
+    read(STATUS, LOCKED | PENDING)
+    prologue, start, middle, take = ticks(4)
+    exact_read(STATUS, prologue + 1, plain)
+    exact_read(LINE, start, 0)
+    tl.write(COMMIT, 1)
+    exact_read(STATUS, take, plain | PENDING)
+
+    # line 1 is committed, line 2 repeats it
+    start, middle, take = ticks(3)
+    exact_read(LINE, start + 1, 2)
+    exact_read(LINE, middle, 2)
+    exact_read(STATUS, take + 1, plain | REPEATED)
+    tl.write(STATUS, REPEATED)
+    start, middle, take = ticks(3)
+    exact_read(LINE, middle, 3)
+    exact_read(STATUS, take, plain)
+    start, middle, take = ticks(3)
+    exact_read(LINE, start, 3)
+    exact_read(STATUS, middle, plain | REPEATED)
+    exact_read(LINE, take, 4)
+    tl.write(LINE, FULL)
+    tl.write(NEXT_COUNT, 2)
+    tl.write(COMMIT, 1)
+
+    # lines 5 to 16, of two zones, counted mid-line
+    for count in range(6, 18):
+        started = len(tl.line_starts)
+        tl.until(lambda: len(tl.line_starts) > started, what='line start')
+        read(LINE, count)
+
+    # the stop: the count holds until the tick that returns to idle
+    tl.exact(1, CTRL, take_ahead(tl) + FRAME, 0)
+    stop = ticks()
+    exact_read(STATUS, stop[-2], plain | REPEATED)
+    exact_read(LINE, stop[-1], 18)
+    tl.until(lambda: tl.model.gen_state == 'idle', what='idle')
+    read(LINE, 0)
+
+    # a frame move while idle makes the restart wait 42 frames. The prologue's take finds nothing committed and
+    # sets repeated
+    tl.until(lambda: tl.link_phase == 0)
+    tl.link_phase = FRAME - 4
+    tl.run(3 * FRAME + 4)
+    tl.write(STATUS, REPEATED | FRAME_ERROR)
+    tl.write(CTRL, 1)
+    read(LINE, 0)
+    read(STATUS, LOCKED)
+    prologue, start = ticks(2)
+    exact_read(STATUS, prologue, LOCKED)
+    exact_read(LINE, start + 1, 1)
+    read(STATUS, plain | REPEATED)
+    tl.write(CTRL, 0)
+    stop = ticks()
+    exact_read(LINE, stop[-1] + 1, 0)
+    tl.until(lambda: tl.model.gen_state == 'idle', what='idle')
+    read(STATUS, LOCKED | REPEATED)
+
+    # a core reset in the last zone of line 1 of a third start clears both. With the frame counter locked the
+    # prologue starts at the next frame, so the enable is placed exactly
+    tl.exact(1, CTRL, max(tl.cycle, tl.master_free) + PAUSE_LAND, 1)
+    tl.until(lambda: tl.model.line_count == 2 and tl.model.line_last_zone, what='the take of line 1')
+    tl.wait_free()
+    tl.run(FRAME)
+    tl.reset('core')
+    read(LINE, 0)
+    read(STATUS, 0, REPEATED | RUNNING)
+    tl.finish()
+
+    expect_reads(tl, reads)
+
+
 def run_size1(tl):
     """One lane a group: lines over two sets, one of them the highest that NEXT_SET reaches."""
     low = geometry_word(0, 11, 12, 13) & FULL
@@ -1460,7 +1725,7 @@
 
 def run_size3(tl):
     """Three lanes a group: a table access while the generator is not idle completes at once with
-    table_error, reads zero and writes nothing."""
+    table_error, reads zero and writes nothing. The skews of lanes 8 to 11 sit above LINE."""
     low = geometry_word(0, -5, 6, -7) & FULL
     geometry = {2: random_geometry(tl, (1, 40), shared_low=low)}
     zones = {zone: random_zone(tl) for zone in range(3)}
@@ -1468,6 +1733,11 @@
     power_up(tl)
     tl.setup(0, ID)
     tl.program(geometry, zones, varied_skews(tl))
+    # the words from LINE up to SKEW 8 ignore writes, so the skews written above must stay
+    for addr in range(LINE, skew_register(8)):
+        tl.setup(1, addr, FULL)
+    reads = [(tl.setup(0, addr), FULL, 0) for addr in range(LINE, skew_register(8))]
+    reads += [(tl.setup(0, skew_register(lane)), FULL, tl.skews[lane]) for lane in range(8, 12)]
     plan = LinePlan(tl, lines)
     plan.setup()
     tl.setup(1, CTRL, 1)
@@ -1484,6 +1754,7 @@
     plan.serve()
     tl.until(lambda: len(tl.line_starts) >= 1)
     tl.run(FRAME)
+    reads.append((tl.read(LINE), FULL, 1))
     tl.read(GEOMETRY + 2 * (2 * tl.slots + 1))
     tl.read(STATUS)
     tl.write(STATUS, TABLE_ERROR)
@@ -1499,6 +1770,7 @@
     tl.read(STATUS)
     tl.finish()
     expect_lines(tl, lines)
+    expect_reads(tl, reads)
     check_lines(tl, ramps, lines, geometry, zones)
 
 
@@ -1626,6 +1898,8 @@
     'random': (run_random, 2),
     'size1': (run_size1, 1),
     'size3': (run_size3, 3),
+    'repeat': (run_repeat, 2),
+    'linecount': (run_linecount, 2),
 }
 
 
