diff --git a/tests/gen_cases.py b/tests/gen_cases.py
index e798d73..569ec69 100755
--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -51,6 +51,7 @@ TABLE_ERROR = 1 << 3
 LOCKED = 1 << 4
 RUNNING = 1 << 5
 REPEATED = 1 << 6
+REALIGNED = 1 << 7
 
 # host behaviour of an access, in the flags of accesses.hex
 HOST_FOLLOW = 1 << 2
@@ -60,7 +61,7 @@ HOST_PAUSED = 1 << 5
 
 FULL = 0xFFFFFFFF
 ID_BASE = 0x52424600
-REVISION_VALUE = 0x00010300
+REVISION_VALUE = 0x00010301
 SAMPLE_LIMIT = 1900
 DELAY_ONE = 1 << 16
 DELAY_MAX = 40 << 16
@@ -1003,7 +1004,8 @@ def run_lanes(tl):
 
 
 def run_frames(tl):
-    """Markers early, late, missing, at a wrong phase twice, moved for good; then a stop and a restart."""
+    """Markers early, late, missing, at a wrong phase twice, moved for good; then a stop and a restart. Last,
+    the markers that set STATUS.realigned and those that do not."""
     low = geometry_word(0, 100, -100, 9) & FULL
     geometry = {0: random_geometry(tl, (1, 40), shared_low=low)}
     zones = {0: random_zone(tl), 1: random_zone(tl)}
@@ -1089,6 +1091,7 @@ def run_frames(tl):
     tl.until(lambda: any(all(valid) for valid, _ in tl.history[restart:]), limit=40 * FRAME, what='outputs')
     tl.run(ZONE)
     tl.finish()
+    realigned_markers(tl)
 
 
 def run_realign(tl):
@@ -1178,7 +1181,8 @@ def run_realign(tl):
 
 def run_resets(tl):
     """Each reset alone and both at their minimum length, in mid-traffic and in every clk_reg cycle of a
-    register transfer, each followed by an access in the first cycle after it ends."""
+    register transfer, each followed by an access in the first cycle after it ends. Last, STATUS.realigned
+    through each kind of reset."""
     low = geometry_word(0, 1, 2, 3) & FULL
     geometry = {0: random_geometry(tl, (1, 40), shared_low=low)}
     zones = {0: random_zone(tl), 1: random_zone(tl)}
@@ -1330,11 +1334,12 @@ def run_resets(tl):
     if not all(all(tl.history[cycle][0]) for cycle in range(back, back + ZONE)):
         raise ScenarioError('resets: not every output is valid from cycle %d' % back)
     expect_reads(tl, reads)
+    realigned_resets(tl)
 
 
 def run_regport(tl):
     """Register map, reset values, unlisted addresses, the half-word table protocol and table accesses while
-    the generator runs."""
+    the generator runs. Last, STATUS.realigned written and read around the cycle in which it is set."""
     power_up(tl)
     reads = [(tl.setup(0, ID), FULL, ID_BASE + tl.lanes_per_group), (tl.setup(0, REVISION), FULL, REVISION_VALUE)]
     for addr in (CTRL, STATUS, COMMIT, NEXT_SET, NEXT_FIRST, NEXT_COUNT, NEXT_LANES, LINE):
@@ -1472,6 +1477,7 @@ def run_regport(tl):
     reads.append((tl.read(ID), FULL, ID_BASE + tl.lanes_per_group))
     tl.finish()
     expect_reads(tl, reads)
+    realigned_access(tl)
 
 
 def run_random(tl):
@@ -1713,12 +1719,12 @@ def run_linecount(tl):
     tl.until(lambda: tl.model.gen_state == 'idle', what='idle')
     read(LINE, 0)
 
-    # a frame move while idle makes the restart wait 42 frames. The prologue's take finds nothing committed and
-    # sets repeated
+    # a frame move while idle makes the restart wait 42 frames and sets realigned. The prologue's take finds
+    # nothing committed and sets repeated
     tl.until(lambda: tl.link_phase == 0)
     tl.link_phase = FRAME - 4
     tl.run(3 * FRAME + 4)
-    tl.write(STATUS, REPEATED | FRAME_ERROR)
+    tl.write(STATUS, REPEATED | FRAME_ERROR | REALIGNED)
     tl.write(CTRL, 1)
     read(LINE, 0)
     read(STATUS, LOCKED)
@@ -1937,6 +1943,195 @@ def run_restart(tl):
     tl.finish()
 
 
+def realignment(tl, shift, before=0):
+    """Moves the link's frame by shift cycles at a link phase 0, leaving room for an exact access placed the
+    given cycles before the realignment. Returns the cycle in which the top takes the third moved marker."""
+    tl.wait_free()
+    start = max(tl.cycle, tl.cycle + before + PAUSE_LAND - shift - 2 * FRAME - 1)
+    start += (-(tl.link_phase + start - tl.cycle)) % FRAME
+    tl.link_moves[start] = FRAME - shift
+    return start + shift + 2 * FRAME + 1
+
+
+def quiet_start(tl):
+    """Both resets after the run before, the generator left idle, and a first lock at phase 6 of the top's
+    counter."""
+    tl.wait_free()
+    tl.markers = False
+    power_up(tl)
+    index = tl.setup(0, STATUS)
+    tl.hold()
+    tl.until(lambda: tl.model.phase == 4)
+    tl.start_link()
+    tl.run(2 * FRAME)
+    return index
+
+
+def realigned_markers(tl):
+    """STATUS.realigned is set by a marker that the top takes while it is locked, in the same cycle as
+    frame_error, and not by the first lock after reset nor by misplaced markers that are not taken. Reads
+    placed in the cycle of the realignment and the cycle after it."""
+    reads = [(quiet_start(tl), FULL, 0)]
+
+    def read_status(value):
+        reads.append((tl.read(STATUS), FULL, value))
+
+    def clear(value):
+        tl.write(STATUS, value)
+        read_status(LOCKED)
+
+    read_status(LOCKED)
+
+    # misplaced markers that are never taken: one at phase 5; two at phase 7 and then none; two at phase 5
+    # ended by one at phase 0; two at phase 3 ended by one at phase 9; two at phase 4 and two at phase 7
+    cases = (({5}, ()), ({7, 19}, (12, 24)), ({5, 17}, (12,)), ({3, 15, 21}, (12, 24)),
+             ({4, 16, 31, 43}, (12, 24, 36)))
+    for extra, missing in cases:
+        tl.wait_free()
+        base = tl.cycle + (-tl.link_phase) % FRAME
+        for offset in missing:
+            tl.marker_override[base + offset] = False
+        for offset in extra:
+            tl.marker_override[base + offset] = True
+        tl.run(base + 5 * FRAME - tl.cycle)
+        read_status(LOCKED | FRAME_ERROR)
+        clear(FRAME_ERROR)
+
+    # a clear of frame_error in the cycle before the third marker is taken: both bits are set again by it
+    cycle = realignment(tl, 3, before=1)
+    tl.exact(1, STATUS, cycle - 1, FRAME_ERROR)
+    read_status(LOCKED | FRAME_ERROR | REALIGNED)
+    tl.write(STATUS, REALIGNED)
+    read_status(LOCKED | FRAME_ERROR)
+    clear(FRAME_ERROR)
+
+    # a read in the cycle of the realignment sees the bit clear, the next read sees it set
+    for shift in (8, 1, 11):
+        cycle = realignment(tl, shift)
+        reads.append((tl.exact(0, STATUS, cycle), FULL, LOCKED | FRAME_ERROR))
+        read_status(LOCKED | FRAME_ERROR | REALIGNED)
+        clear(FRAME_ERROR | REALIGNED)
+
+    # a read in the cycle after it sees the bit set
+    for shift in (6, 10):
+        cycle = realignment(tl, shift)
+        reads.append((tl.exact(0, STATUS, cycle + 1), FULL, LOCKED | FRAME_ERROR | REALIGNED))
+        clear(FRAME_ERROR | REALIGNED)
+
+    # two realignments without a clear between them keep it set
+    realignment(tl, 2)
+    tl.run(4 * FRAME)
+    realignment(tl, 9)
+    tl.run(4 * FRAME)
+    read_status(LOCKED | FRAME_ERROR | REALIGNED)
+    clear(FRAME_ERROR | REALIGNED)
+    tl.finish()
+    expect_reads(tl, reads)
+
+
+def realigned_access(tl):
+    """Writes of one to STATUS bit 7 placed before, in and after the cycle of a realignment, and STATUS reads
+    held for the register side while a realignment sets the bit."""
+    reads = [(quiet_start(tl), FULL, 0)]
+
+    def read_status(value):
+        reads.append((tl.read(STATUS), FULL, value))
+
+    def clear(value):
+        tl.write(STATUS, value)
+        read_status(LOCKED)
+
+    read_status(LOCKED)
+
+    # the set wins over a clear in its own cycle, a clear of the other flags leaves it, and its own clears it
+    cycle = realignment(tl, 4)
+    tl.exact(1, STATUS, cycle, REALIGNED)
+    read_status(LOCKED | FRAME_ERROR | REALIGNED)
+    tl.write(STATUS, FULL & ~REALIGNED)
+    read_status(LOCKED | REALIGNED)
+    clear(REALIGNED)
+
+    # a clear in the cycle after the set wins
+    cycle = realignment(tl, 7)
+    tl.exact(1, STATUS, cycle + 1, REALIGNED)
+    read_status(LOCKED | FRAME_ERROR)
+    clear(FRAME_ERROR)
+
+    # a write of 0x80 acts only in its own access cycle, so a realignment in any later cycle sets the bit again
+    for shift, lead in ((5, 1), (9, 2), (2, 7), (11, 13), (1, 26)):
+        cycle = realignment(tl, shift, before=lead)
+        tl.exact(1, STATUS, cycle - lead, REALIGNED)
+        read_status(LOCKED | FRAME_ERROR | REALIGNED)
+        clear(FRAME_ERROR | REALIGNED)
+
+    # a read held for the register side returns the bit as it was in its access cycle, the next read shows it
+    for shift, lead in ((10, 1), (3, 2), (8, 4), (6, 9), (1, 16)):
+        cycle = realignment(tl, shift, before=lead)
+        reads.append((tl.exact(0, STATUS, cycle - lead), FULL, LOCKED | FRAME_ERROR))
+        read_status(LOCKED | FRAME_ERROR | REALIGNED)
+        clear(FRAME_ERROR | REALIGNED)
+    tl.finish()
+    expect_reads(tl, reads)
+
+
+def realigned_resets(tl):
+    """A core reset clears STATUS.realigned and a register reset alone leaves it. After the core reset the
+    first lock, at a moved phase or on the first marker that the top sees, leaves it clear."""
+    reads = [(quiet_start(tl), FULL, 0)]
+
+    def read_status(value, mask=FULL):
+        reads.append((tl.read(STATUS, mask), mask, value))
+
+    def set_flag(shift):
+        realignment(tl, shift)
+        tl.run(4 * FRAME)
+        tl.write(STATUS, FRAME_ERROR)
+        read_status(LOCKED | REALIGNED)
+        tl.wait_free()
+
+    # register reset alone, then a clear
+    set_flag(5)
+    tl.reset('reg')
+    read_status(LOCKED | REALIGNED)
+    tl.write(STATUS, REALIGNED)
+    read_status(LOCKED)
+
+    # core reset with the link's frame moved during it; the first access after it and a later read
+    for shift, move in ((3, 5), (10, 11)):
+        set_flag(shift)
+        tl.link_moves[tl.cycle + 7] = (tl.link_phase + 7 + move) % FRAME
+        tl.reset('core')
+        read_status(0, FRAME_ERROR | REALIGNED)
+        tl.run(4 * FRAME)
+        read_status(LOCKED)
+
+    # both resets
+    set_flag(7)
+    tl.reset('both')
+    read_status(0, FRAME_ERROR | REALIGNED)
+    tl.run(4 * FRAME)
+    read_status(LOCKED)
+
+    # the first lock on the first marker that the top can see after a core reset, and on one two cycles later
+    for late in (2, 4):
+        set_flag(4)
+        tl.until(lambda: tl.link_phase == (-CORE_RESET_CYCLES - late) % FRAME)
+        tl.marker_override[tl.cycle + CORE_RESET_CYCLES + late] = True
+        tl.reset('core')
+        # the model's lock is read only to check that the run does what it means to
+        tl.run(late + 1)
+        unlocked = not tl.model.locked
+        tl.step()
+        if not (unlocked and tl.model.locked):
+            raise ScenarioError('%s: the top does not lock on the marker %d cycles after the reset'
+                                % (tl.name, late))
+        read_status(LOCKED)
+        tl.run(4 * FRAME)
+        read_status(LOCKED)
+    tl.finish()
+    expect_reads(tl, reads)
+
+
 # the partition alone at its pins
 
 class PartitionTimeline:
