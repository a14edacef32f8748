import os
import random
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import rbf_model as rbf
from rbf_model import FrameCounter, LanesModel, RbfModel

# worst case of the fixed-point interpolator against exact cubic Lagrange, in output LSBs (1/16 sample)
FARROW_TOLERANCE = 2.0
NET_LATENCY = 13


def lagrange(p0, p1, p2, p3, mu):
    return (p0 * -mu * (mu - 1) * (mu - 2) / 6
            + p1 * (mu + 1) * (mu - 1) * (mu - 2) / 2
            - p2 * (mu + 1) * mu * (mu - 2) / 2
            + p3 * (mu + 1) * mu * (mu - 1) / 6)


def geometry_word(delay, gx=0, gy=0, gr=0):
    return (delay << 42) | ((gx & 0x3FFF) << 28) | ((gy & 0x3FFF) << 14) | (gr & 0x3FFF)


def zone_word(a, bx=0, by=0, br=0):
    return (a << 48) | ((bx & 0xFFFF) << 32) | ((by & 0xFFFF) << 16) | (br & 0xFFFF)


class Bench:
    """Drives the model at the pins with a marker on every pin cycle that is a multiple of 12."""

    def __init__(self, lanes_per_group=2):
        self.model = RbfModel(lanes_per_group)
        self.lanes = self.model.lanes
        self.cycle = -1
        self.impulses = {}
        self.markers = None
        self.outputs = []
        for _ in range(3):
            self.clock(rst=0)
        for _ in range(3):
            self.clock()

    def clock(self, rst=1):
        self.cycle += 1
        cycle = self.cycle
        if self.markers is None:
            marker = cycle % 12 == 0
        else:
            marker = cycle in self.markers
        data = [self.impulses.get((cycle, lane), 0) & 0xFFF for lane in range(self.lanes)]
        valid, out = self.model.step(rst, marker, [1] * self.lanes, data)
        self.outputs.append((valid, out))

    def run(self, cycles):
        for _ in range(cycles):
            self.clock()

    def write(self, addr, value):
        self.model.access(1, addr, value)
        self.clock()

    def read(self, addr):
        value = self.model.access(0, addr)
        self.clock()
        return value

    def write_table(self, base, word, value):
        self.write(base + 2 * word, value & 0xFFFFFFFF)
        self.write(base + 2 * word + 1, value >> 32)

    def start(self, delays, lanes=None, skews=None):
        """Loads set 0 with the start delays of every global slot, zero slopes, and enables the generator."""
        model = self.model
        for slot in range(model.slots):
            self.write_table(rbf.GEOMETRY_BASE, slot, geometry_word(delays(slot)))
        if skews is not None:
            for lane in range(self.lanes):
                self.write(rbf.skew_address(lane), skews(lane))
        self.write(rbf.REG_NEXT_LANES, model.lane_mask if lanes is None else lanes)
        self.write(rbf.REG_COMMIT, 1)
        self.write(rbf.REG_CTRL, 1)

    def run_until_valid(self, limit=2000):
        for _ in range(limit):
            self.clock()
            if any(self.outputs[-1][0]):
                return self.cycle
        raise AssertionError('out_valid never rose')


class FarrowTest(unittest.TestCase):

    def test_against_lagrange(self):
        generator = random.Random(1)
        fractions = [0, 1, 32768, 65535] + [generator.randrange(65536) for _ in range(400)]
        worst = 0.0
        for fraction in fractions:
            for _ in range(25):
                taps = [generator.choice((-2048, 2047, generator.randrange(-2048, 2048))) for _ in range(4)]
                exact = 16 * lagrange(*taps, fraction / 65536)
                if not -32768 <= exact <= 32767:
                    continue
                worst = max(worst, abs(rbf.farrow(*taps, fraction) - exact))
        self.assertLessEqual(worst, FARROW_TOLERANCE)

    def test_fraction_zero_and_saturation(self):
        self.assertEqual(rbf.farrow(5, -2048, 7, 9, 0), -32768)
        self.assertEqual(rbf.farrow(0, 2047, 0, 0, 0), 32752)
        self.assertEqual(rbf.farrow(-2048, 2047, 2047, -2048, 32768), 32767)


class SlopeTest(unittest.TestCase):

    def test_hand_cases(self):
        cases = [
            # a, gx, bx, gy, by, gr, br, slope
            (1000, 100, 200, 0, 0, 0, 0, 1001),
            (1000, 1, 8192, 0, 0, 0, 0, 1001),
            (1000, 1, 8191, 0, 0, 0, 0, 1000),
            (1000, -1, 8192, 0, 0, 0, 0, 1000),
            (1000, -1, 8193, 0, 0, 0, 0, 999),
            (0, -8192, -32768, 0, 0, 0, 0, 16384),
            (5, 0, 0, 8191, 32767, 0, 0, 16387),
            (0, 0, 0, 0, 0, -100, 300, 0),
            (65535, 0, 0, 0, 0, 16, 1024, 65535),
            (40000, 3, -16384, -2, 8192, 1, 4096, 39996),
        ]
        for a, gx, bx, gy, by, gr, br, slope in cases:
            with self.subTest(a=a, gx=gx, bx=bx, gy=gy, by=by, gr=gr, br=br):
                self.assertEqual(rbf.zone_slope(geometry_word(0, gx, gy, gr), zone_word(a, bx, by, br)), slope)

    def test_start_delay_field(self):
        self.assertEqual(rbf.start_delay(geometry_word(0x3FFFFF, -1, -1, -1)), 0x3FFFFF)


class FlywheelTest(unittest.TestCase):

    def drive(self, markers, cycles):
        counter = FrameCounter()
        trace = []
        for cycle in range(cycles):
            realigned, misplaced = counter.clock(cycle in markers)
            trace.append((counter.phase, counter.frame, realigned, misplaced))
        return counter, trace

    def test_lock_on_first_marker(self):
        counter, trace = self.drive({5}, 40)
        self.assertEqual(trace[4][0], 4)
        self.assertEqual(trace[5][:3], (0, 1, True))
        self.assertEqual(trace[17][:2], (0, 2))
        self.assertTrue(counter.locked)

    def test_early_and_late_markers_ignored(self):
        markers = {0, 12, 23, 36, 49, 60}
        counter, trace = self.drive(markers, 80)
        self.assertEqual([cycle for cycle, item in enumerate(trace) if item[3]], [23, 49])
        self.assertEqual([cycle for cycle, item in enumerate(trace) if item[2]], [0])
        self.assertTrue(all(item[0] == cycle % 12 for cycle, item in enumerate(trace)))

    def test_missing_markers(self):
        counter, trace = self.drive({0}, 600)
        self.assertTrue(all(item[0] == cycle % 12 for cycle, item in enumerate(trace)))
        self.assertEqual(trace[599][1], 599 // 12)
        self.assertEqual(counter.aligned_frames, rbf.READY_FRAMES)

    def test_moved_marker_realigns_on_third(self):
        markers = {0, 12, 29, 41, 53, 65}
        counter, trace = self.drive(markers, 80)
        self.assertEqual([cycle for cycle, item in enumerate(trace) if item[3]], [29, 41, 53])
        self.assertEqual([cycle for cycle, item in enumerate(trace) if item[2]], [0, 53])
        self.assertEqual(trace[41][0], 5)
        self.assertEqual(trace[53][:2], (0, 5))
        self.assertEqual(trace[65][:4], (0, 6, False, False))
        self.assertEqual(counter.aligned_frames, 2)

    def test_candidate_broken(self):
        # a phase-0 marker, a cycle at the candidate phase without a marker, and a third phase each restart it
        for markers in ({0, 17, 29, 36, 53}, {0, 17, 29, 53, 65}, {0, 17, 29, 39, 53, 65}):
            with self.subTest(markers=sorted(markers)):
                counter, trace = self.drive(markers, 70)
                self.assertEqual([cycle for cycle, item in enumerate(trace) if item[2]], [0])


class PinTest(unittest.TestCase):

    def impulse_latencies(self, bench, impulses, limit):
        """Sends each (lane, pin cycle, value) alone and returns the pin cycle of each nonzero valid output."""
        for lane, cycle, value in impulses:
            bench.impulses[(cycle, lane)] = value
        start = len(bench.outputs)
        bench.run(limit)
        seen = []
        for offset, (valid, data) in enumerate(bench.outputs[start:]):
            for lane in range(bench.lanes):
                if data[lane]:
                    self.assertTrue(valid[lane])
                    seen.append((lane, start + offset, data[lane]))
        return seen

    def test_skewed_impulse_latency(self):
        for lanes_per_group in (1, 2, 3):
            with self.subTest(lanes_per_group=lanes_per_group):
                bench = Bench(lanes_per_group)
                bench.start(lambda slot: rbf.DELAY_ONE, skews=lambda lane: sum(
                    ((lane + 3 * channel) % 8) << (3 * channel) for channel in range(3)))
                first = bench.run_until_valid()
                self.assertTrue(all(bench.outputs[-1][0]))

                base = (first // 12 + 8) * 12
                impulses = []
                expected = []
                for lane in range(bench.lanes):
                    for channel in range(3):
                        skew = (lane + 3 * channel) % 8
                        sample = (lane + channel) % 4
                        cycle = base + 96 * channel + 3 * sample + channel
                        value = 1 + lane + 16 * channel
                        impulses.append((lane, cycle, value))
                        expected.append((lane, cycle + 12 + 3 * skew + NET_LATENCY, 16 * value))
                seen = self.impulse_latencies(bench, impulses, 400)
                self.assertEqual(sorted(seen), sorted(expected))

    def test_load_clamping(self):
        loads = {0: 0, 1: 1 << 16, 2: 40 << 16, 3: 41 << 16, 4: 63 << 16, 5: 0x8000, 6: (40 << 16) | 0x8000}
        effective = {0: 1, 1: 1, 2: 40, 3: 40, 4: 40, 5: 1, 6: 40}
        bench = Bench()
        bench.start(lambda slot: loads.get(slot, rbf.DELAY_ONE), lanes=1)
        first = bench.run_until_valid()
        self.assertEqual(bench.model.access(0, rbf.REG_STATUS) & rbf.STATUS_RUNNING, rbf.STATUS_RUNNING)

        base = (first // 12 + 8) * 12
        impulses = []
        expected = []
        for slot in loads:
            channel, sample = slot // 4, slot % 4
            cycle = base + 12 * slot + 3 * sample + channel
            impulses.append((0, cycle, 100 + slot))
            expected.append((0, cycle + 12 * effective[slot] + NET_LATENCY, 1600 + 16 * slot))
        seen = self.impulse_latencies(bench, impulses, 800)
        self.assertEqual(sorted(seen), sorted(expected))

    def test_misplaced_markers_at_pins(self):
        steady = Bench()
        disturbed = Bench()
        for bench in (steady, disturbed):
            bench.start(lambda slot: rbf.DELAY_ONE + 0x4000 * (slot % 4))
            bench.impulses = {(cycle, lane): (cycle * 37 + lane * 11) % 4096
                              for cycle in range(4000) for lane in range(8)}
            bench.run_until_valid()
            bench.run(100)
            bench.read(rbf.REG_STATUS)
        frame = (disturbed.cycle // 12 + 2) * 12
        disturbed.markers = (set(range(0, 4000, 12)) - {frame + 48}) | {frame + 11, frame + 25}
        for bench in (steady, disturbed):
            bench.run(200)
        self.assertEqual(steady.outputs, disturbed.outputs)
        self.assertEqual(disturbed.read(rbf.REG_STATUS) & rbf.STATUS_FRAME_ERROR, rbf.STATUS_FRAME_ERROR)
        self.assertEqual(steady.read(rbf.REG_STATUS) & rbf.STATUS_FRAME_ERROR, 0)
        disturbed.write(rbf.REG_STATUS, rbf.STATUS_FRAME_ERROR)
        self.assertEqual(disturbed.read(rbf.REG_STATUS) & rbf.STATUS_FRAME_ERROR, 0)

        # markers moved by 5 for good: output enables drop at the third and return with a later line
        moved = (disturbed.cycle // 12 + 2) * 12 + 5
        disturbed.markers = set(range(0, moved, 12)) | set(range(moved, 8000, 12))
        third = moved + 24
        disturbed.run(third + 60 - disturbed.cycle)
        valid = [any(item[0]) for item in disturbed.outputs]
        self.assertTrue(valid[third + 13 - 1])
        self.assertFalse(any(valid[third + 13:third + 13 + rbf.READY_FRAMES * 12]))
        disturbed.run(1300)
        valid = [any(item[0]) for item in disturbed.outputs]
        self.assertTrue(any(valid[third + 13 + rbf.READY_FRAMES * 12:]))


class ResetTest(unittest.TestCase):

    def test_release_of_both_levels(self):
        # the top takes pin words from the second cycle after rst_core_n rises, the partitions from the fourth
        for offset, top, lanes in ((1, False, False), (2, True, False), (3, True, False), (4, True, True)):
            with self.subTest(offset=offset):
                model = RbfModel()
                zeros = [0] * model.lanes
                model.step(0, 0, zeros, zeros)
                for cycle in range(1, 40):
                    model.step(1, cycle == 1 + offset, zeros, zeros)
                self.assertEqual(bool(model.access(0, rbf.REG_STATUS) & rbf.STATUS_LOCKED), top)
                self.assertEqual(model.partitions.counter.locked, lanes)

    def test_access_waits_for_release(self):
        model = RbfModel()
        zeros = [0] * model.lanes
        model.step(0, 0, zeros, zeros)
        for _ in range(2):
            model.step(1, 0, zeros, zeros)
            self.assertRaises(RuntimeError, model.access, 0, rbf.REG_ID)
        model.step(1, 0, zeros, zeros)
        self.assertEqual(model.access(0, rbf.REG_ID), 0x52424602)

    def test_reset_in_traffic(self):
        bench = Bench()
        bench.start(lambda slot: rbf.DELAY_ONE, lanes=0x3)
        bench.impulses = {(cycle, lane): 5 for cycle in range(3000) for lane in range(8)}
        bench.run_until_valid()
        bench.run(20)
        reset = bench.cycle + 1
        bench.clock(rst=0)
        bench.run(600)
        self.assertFalse(any(any(valid) or any(data) for valid, data in bench.outputs[reset:]))
        self.assertEqual(bench.model.gen_state, rbf.IDLE)
        self.assertEqual(bench.read(rbf.REG_NEXT_LANES), 0)
        self.assertEqual(bench.read(rbf.GEOMETRY_BASE + 2 * 5), 0)
        self.assertEqual(bench.read(rbf.GEOMETRY_BASE + 2 * 5 + 1), rbf.DELAY_ONE << 10)


def line_start(bench, limit=4000):
    """Runs to the next zone tick that starts a line and returns its pin cycle."""
    for _ in range(limit):
        bench.clock()
        model = bench.model
        if model.zone_cycle == 0 and model.gen_state == rbf.RUN and model.line_zone == 0:
            return bench.cycle
    raise AssertionError('no line start')


def scrambled(bench, generator):
    """Gives every window tap and ring word of the partitions a random value, as power-up may leave them."""
    for lane in bench.model.partitions.lanes:
        lane.window = [tuple(generator.randint(-2048, 2047) for _ in range(4)) for _ in range(rbf.SLOTS_PER_LANE)]
        lane.ring = [generator.randint(0, 4095) for _ in range(rbf.RING_DEPTH)]


class FillTest(unittest.TestCase):
    """Skew 7 on every channel, start delay 39.5 and zero slopes, and the frame moved so that a line starts 42, 43 or
    44 frames after the partitions' realignment. The line's load step then reads a tap of aligned time t - 41."""

    CYCLES = 3000

    def moved(self, frames, early):
        """Returns the bench, the pin cycle of the realigning marker and the tick of the line that starts the given
        frames after it. With early set, every word before that marker takes other values."""
        words = random.Random(7)
        other = random.Random(8)
        bench = Bench()
        bench.start(lambda slot: 0x278000, skews=lambda lane: 0x1FF)
        first = line_start(bench)

        # third marker at phase 5 of the old frame, in frame 48 - frames of the line at first
        start = first - 1 + 12 * (45 - frames)
        third = start + 5 + 24
        bench.markers = set(range(0, start, 12)) | set(range(start + 5, self.CYCLES, 12))
        for cycle in range(bench.cycle + 1, self.CYCLES):
            for lane in range(bench.lanes):
                value = words.randint(-2048, 2047)
                if early and cycle < third:
                    value = other.randint(-2048, 2047)
                bench.impulses[(cycle, lane)] = value
        ticks = [line_start(bench) for _ in range(3)]
        self.assertEqual(ticks[1] - 1 - third, 12 * frames)
        bench.run(ticks[2] + 12 + 24 * 12 - bench.cycle)
        return bench, third, ticks[1]

    def test_line_start_against_ready(self):
        for frames in (42, 43, 44):
            with self.subTest(frames=frames):
                bench, third, tick = self.moved(frames, False)
                twin, _, _ = self.moved(frames, True)
                valid = [all(item[0]) for item in bench.outputs]
                silent = [not any(item[0]) for item in bench.outputs]
                line = range(tick + 12, tick + 12 + 24 * 12)
                if frames < 44:
                    self.assertTrue(all(silent[third + 13:line.stop]))
                else:
                    self.assertTrue(all(silent[third + 13:line.start]))
                    self.assertTrue(all(valid[cycle] for cycle in line))
                self.assertTrue(all(valid[line.stop:line.stop + 24 * 12]))

                # no output after the realignment depends on a word written before it
                self.assertEqual(bench.outputs[third + 13:], twin.outputs[third + 13:])


class WindowTest(unittest.TestCase):

    def test_shift_rule(self):
        """A slot shifts at every step while its slot_en is clear, growing at slope 65535 or not, and once set holds
        at every growing step."""
        partition = LanesModel(1)
        state = partition.logic.lanes[0]
        ticks = {24: 1, 36: 1, 564: 1}
        updates = {25: (0, 0, 0, 65535), 553: (0, 1, 1 << 16, 65535)}
        samples = random.Random(3)
        trace = []
        for cycle in range(900):
            partition.step(cycle >= 3, cycle % 12 == 0 and cycle >= 12, [1], [samples.randint(-2048, 2047)],
                           cycle in ticks, ticks.get(cycle, 0), None, updates.get(cycle))
            if cycle % 12 == 2 and cycle > 24:
                trace.append((cycle, state.delay[0] >> 16, state.enabled[0], state.window[0]))

        grown = 0
        for (_, whole, _, window), (cycle, new_whole, enabled, new_window) in zip(trace, trace[1:]):
            shifted = new_window[1:] == window[:3]
            if enabled and new_whole == whole + 1:
                grown += 1
                self.assertEqual(new_window, window, 'step at %d' % cycle)
            else:
                self.assertTrue(shifted, 'step at %d' % cycle)
        self.assertFalse(any(enabled for cycle, _, enabled, _ in trace if cycle < 564))
        self.assertTrue(all(enabled for cycle, _, enabled, _ in trace if cycle > 564))
        self.assertGreater(grown, 20)
        self.assertGreater(sum(1 for cycle, whole, _, _ in trace if cycle < 564 and whole == 40), 0)

    def test_lanes_joining_at_slope_one(self):
        """Lane 0 runs alone and every lane joins line 1, with a run-up zone at slope 65535 from the reset delay
        1.0. No output depends on the window taps or ring words that power-up leaves."""
        outputs = []
        for seed in (None, 11):
            bench = Bench()
            if seed is not None:
                scrambled(bench, random.Random(seed))
            samples = random.Random(5)
            bench.impulses = {(cycle, lane): samples.randint(-2048, 2047) for cycle in range(3000) for lane in range(8)}
            for zone, a in enumerate((1000, 65535, 1000)):
                bench.write_table(rbf.ZONE_BASE, zone, zone_word(a))
            bench.start(lambda slot: (2 + slot % 30) << 16 | 0x4000, lanes=0x01)
            first = line_start(bench)
            bench.write(rbf.REG_NEXT_LANES, 0xFF)
            bench.write(rbf.REG_COMMIT, 1)
            second = line_start(bench)
            bench.run(24 * 12 + 24)
            line = [item[0] for item in bench.outputs[second + 12:second + 12 + 24 * 12]]
            self.assertTrue(all(all(valid) for valid in line))
            self.assertFalse(any(any(valid[1:]) for valid, _ in bench.outputs[first + 12:second + 12]))
            outputs.append(bench.outputs[first:])
        self.assertEqual(outputs[0], outputs[1])


class PartitionTest(unittest.TestCase):

    def test_pins_against_top(self):
        """Group 0 of the top model, fed to the partition model at its pins, leaves one cycle earlier."""
        for lanes_per_group in (1, 2, 3):
            with self.subTest(lanes_per_group=lanes_per_group):
                bench = Bench(lanes_per_group)
                model = bench.model
                partition = LanesModel(lanes_per_group)
                outputs = []
                top_step = model.step

                def step(rst, marker, valid, data):
                    result = top_step(rst, marker, valid, data)
                    frame, words, tick, enables, skews, update = model._port
                    if update is not None and update[0] < lanes_per_group:
                        update = (12 * update[0] + update[1],) + update[2:]
                    else:
                        update = None
                    outputs.append(partition.step(model._reset_chain[2], frame, [1] * lanes_per_group,
                                                  list(words[:lanes_per_group]), tick, enables, skews, update))
                    return result

                model.step = step
                for _ in range(3):
                    bench.clock(rst=0)
                bench.run(3)
                samples = random.Random(lanes_per_group)
                bench.impulses = {(cycle, lane): samples.randint(-2000, 2000)
                                  for cycle in range(3000) for lane in range(bench.lanes)}
                bench.write_table(rbf.ZONE_BASE, 0, zone_word(3000, 100, -50, 20))
                bench.write_table(rbf.ZONE_BASE, 1, zone_word(40000, -70, 10, 300))
                bench.start(lambda slot: ((slot % 40) + 1) << 16 | (slot * 2731) & 0xFFFF,
                            skews=lambda lane: 0o123 * (lane + 1) & 0x1FF)
                bench.run(1500)
                start = len(bench.outputs) - len(outputs)
                top = [(valid[:lanes_per_group], data[:lanes_per_group])
                       for valid, data in bench.outputs[start + 1:]]
                self.assertGreater(sum(any(valid) for valid, _ in top), 500)
                self.assertEqual(outputs[:-1], top)

    def test_update_in_swap_cycle(self):
        """An update that meets its slot's swap or zone-frame drop is written after it and kept."""
        partition = LanesModel(2)
        state = partition.logic.lanes
        zeros = [0, 0]
        ticks = {}
        updates = {}

        def run(cycles):
            for cycle in cycles:
                partition.step(cycle >= 3, cycle % 12 == 0 and cycle >= 12, [1, 1], zeros, cycle in ticks,
                               ticks.get(cycle, 0), None, updates.get(cycle))

        # zone ticks at pin cycles 24, 48 and 72; pin cycle 12 k + p meets phase p of the frame that starts there
        phase = 4
        slot = rbf.SLOT_OF_PHASE[phase]
        kept = rbf.SLOT_OF_PHASE[phase + 1]
        dropped = rbf.SLOT_OF_PHASE[phase + 2]
        ticks = {24: 0b01, 48: 0b01, 72: 0b01}
        updates = {40: (slot, 1, 7 << 16, 100), 41: (12 + kept, 1, 3 << 16, 0), 42: (12 + dropped, 1, 3 << 16, 0),
                   48 + phase: (slot, 1, 9 << 16, 200), 48 + phase + 1: (12 + kept, 1, 4 << 16, 0)}
        run(range(0, 61))
        self.assertEqual(state[0].delay[slot], 7 << 16)
        self.assertEqual(state[0].slope[slot], 100)
        self.assertTrue(state[0].load[slot])
        self.assertEqual(state[0].next_delay[slot], 9 << 16)
        self.assertFalse(state[1].running)
        self.assertTrue(state[1].load[kept])
        self.assertEqual(state[1].next_delay[kept], 4 << 16)
        self.assertFalse(state[1].load[dropped])
        run(range(61, 85))
        self.assertEqual(state[0].delay[slot], 9 << 16)
        self.assertEqual(state[0].slope[slot], 200)

    def test_stopped_lane_drops_load_in_any_frame(self):
        """A load written to a lane that does not run is dropped at its slot's phase in the next frame, zone frame or
        not, so that no later start takes it."""
        partition = LanesModel(2)
        state = partition.logic.lanes
        zeros = [0, 0]
        ticks = {24: 0b01}
        phase = 4
        slot = rbf.SLOT_OF_PHASE[phase]
        updates = {30: (12 + slot, 1, 5 << 16, 0)}

        def run(cycles):
            for cycle in cycles:
                partition.step(cycle >= 3, cycle % 12 == 0 and cycle >= 12, [1, 1], zeros, cycle in ticks,
                               ticks.get(cycle, 0), None, updates.get(cycle))

        # the update comes after the slot's phase in the zone frame at 24, and no zone frame follows
        run(range(0, 37 + phase))
        self.assertFalse(state[1].running)
        self.assertTrue(state[1].load[slot])
        run(range(37 + phase, 38 + phase))
        self.assertFalse(state[1].load[slot])

    def test_slot_numbers(self):
        partition = LanesModel(2)
        self.assertEqual(partition._lane_update((13, 1, 5 << 16, 7)), (1, 1, True, 5 << 16, 7))
        self.assertIsNone(partition._lane_update((24, 1, 5 << 16, 7)))
        self.assertIsNone(partition._lane_update((31, 0, 0, 0)))


class RegisterTest(unittest.TestCase):

    def test_table_halves_and_plain_registers(self):
        bench = Bench()
        model = bench.model
        bench.write(rbf.ZONE_BASE + 2 * 511, 0x89ABCDEF)
        bench.write(rbf.GEOMETRY_BASE + 2 * 7 + 1, 0x01234567)
        bench.write(rbf.ZONE_BASE + 2 * 511 + 1, 0x76543210)
        self.assertEqual(model.geometry[7], 0x0123456789ABCDEF)
        self.assertEqual(model.zones[511], 0x7654321089ABCDEF)
        self.assertEqual(bench.read(rbf.ZONE_BASE + 2 * 511), 0x89ABCDEF)
        self.assertEqual(bench.read(rbf.GEOMETRY_BASE + 1), 0x76543210)
        self.assertEqual(bench.read(rbf.REG_ID), 0x52424602)
        self.assertEqual(bench.read(rbf.REG_NEXT_COUNT), 2)
        bench.write(rbf.REG_SKEW + 7, 0xFFFF)
        self.assertEqual(bench.read(rbf.REG_SKEW + 7), 0x1FF)
        bench.write(0x0400, 5)
        self.assertEqual(bench.read(0x0400), 0)
        self.assertEqual(bench.read(rbf.ZONE_BASE + 2 * rbf.TABLE_WORDS), 0)

    def test_revision_and_id(self):
        for lanes_per_group in (1, 2, 3):
            with self.subTest(lanes_per_group=lanes_per_group):
                bench = Bench(lanes_per_group)
                self.assertEqual(bench.read(rbf.REG_REVISION), 0x00010500)
                self.assertEqual(bench.read(rbf.REG_ID), 0x52424600 + lanes_per_group)
                bench.write(rbf.REG_REVISION, 0xFFFFFFFF)
                bench.write(rbf.REG_ID, 0)
                self.assertEqual(bench.read(rbf.REG_REVISION), 0x00010500)
                self.assertEqual(bench.read(rbf.REG_ID), 0x52424600 + lanes_per_group)

    def test_revision_in_first_access_after_reset(self):
        model = RbfModel()
        zeros = [0] * model.lanes
        model.step(0, 0, zeros, zeros)
        model.step(1, 0, zeros, zeros)
        self.assertRaises(RuntimeError, model.access, 0, rbf.REG_REVISION)
        model.step(1, 0, zeros, zeros)
        model.step(1, 0, zeros, zeros)
        self.assertEqual(model.access(0, rbf.REG_REVISION), 0x00010500)
        self.assertEqual(model.access(0, rbf.REG_ID), 0x52424602)

    def test_three_lane_table_access_while_running(self):
        bench = Bench(3)
        bench.write(rbf.REG_NEXT_LANES, 1)
        bench.write(rbf.REG_COMMIT, 1)
        bench.write_table(rbf.ZONE_BASE, 3, 0x1111111122222222)
        bench.write(rbf.REG_CTRL, 1)
        bench.run(2)
        self.assertEqual(bench.read(rbf.ZONE_BASE + 6), 0)
        bench.write_table(rbf.ZONE_BASE, 3, 0)
        self.assertEqual(bench.read(rbf.REG_STATUS) & rbf.STATUS_TABLE_ERROR, rbf.STATUS_TABLE_ERROR)
        self.assertEqual(bench.model.zones[3], 0x1111111122222222)


class RealignedTest(unittest.TestCase):
    """Markers on every multiple of 12 at the pins, which the top takes one cycle later."""

    def moved(self, shift=5):
        """Moves the markers by shift for good once the top is locked; returns the bench and the pin cycle of
        the third moved marker, which the top takes in the cycle after."""
        bench = Bench()
        bench.run(40)
        moved = (bench.cycle // 12 + 2) * 12 + shift
        bench.markers = set(range(0, moved, 12)) | set(range(moved, 4000, 12))
        return bench, moved + 24

    def status(self, bench):
        return bench.model.access(0, rbf.REG_STATUS)

    def run_to(self, bench, cycle):
        bench.run(cycle - bench.cycle)

    def test_first_lock_leaves_it_clear(self):
        bench = Bench()
        self.assertFalse(bench.model.locked)
        bench.run(40)
        self.assertEqual(self.status(bench), rbf.STATUS_LOCKED)

    def test_realignment_sets_it_with_frame_error(self):
        bench, third = self.moved()
        self.run_to(bench, third)
        self.assertEqual(self.status(bench) & rbf.STATUS_REALIGNED, 0)
        self.assertTrue(self.status(bench) & rbf.STATUS_FRAME_ERROR)
        bench.model.access(1, rbf.REG_STATUS, rbf.STATUS_FRAME_ERROR)

        # a read in the cycle of the realignment sees both bits clear, and the next sees both set
        bench.clock()
        self.assertEqual(self.status(bench), rbf.STATUS_LOCKED)
        bench.clock()
        self.assertEqual(self.status(bench), rbf.STATUS_LOCKED | rbf.STATUS_FRAME_ERROR | rbf.STATUS_REALIGNED)
        self.assertEqual(bench.model.phase, 1)

    def test_misplaced_markers_alone(self):
        # one at phase 5; two at phase 7 and then none; two at phase 5 ended by one at phase 0; two at phase 3
        # and one at phase 9
        cases = (({5}, set()), ({7, 19}, {12, 24}), ({5, 17}, {12}), ({3, 15, 21}, {12, 24}))
        for extra, missing in cases:
            with self.subTest(extra=sorted(extra)):
                bench = Bench()
                bench.run(40)
                base = (bench.cycle // 12 + 2) * 12
                bench.markers = (set(range(0, 4000, 12)) - {base + cycle for cycle in missing}) | {
                    base + cycle for cycle in extra}
                bench.run(base + 60 - bench.cycle)
                self.assertEqual(self.status(bench), rbf.STATUS_LOCKED | rbf.STATUS_FRAME_ERROR)

    def test_clear_in_the_cycle_of_the_set(self):
        bench, third = self.moved(7)
        self.run_to(bench, third + 1)
        bench.model.access(1, rbf.REG_STATUS, rbf.STATUS_REALIGNED)
        bench.clock()
        self.assertTrue(self.status(bench) & rbf.STATUS_REALIGNED)
        bench.model.access(1, rbf.REG_STATUS, rbf.STATUS_STICKY & ~rbf.STATUS_REALIGNED)
        bench.clock()
        self.assertEqual(self.status(bench), rbf.STATUS_LOCKED | rbf.STATUS_REALIGNED)
        bench.model.access(1, rbf.REG_STATUS, rbf.STATUS_REALIGNED)
        bench.clock()
        self.assertEqual(self.status(bench), rbf.STATUS_LOCKED)

    def test_clear_before_the_set(self):
        bench, third = self.moved(2)
        self.run_to(bench, third)
        bench.model.access(1, rbf.REG_STATUS, rbf.STATUS_REALIGNED | rbf.STATUS_FRAME_ERROR)
        bench.run(2)
        self.assertEqual(self.status(bench), rbf.STATUS_LOCKED | rbf.STATUS_FRAME_ERROR | rbf.STATUS_REALIGNED)

    def test_core_reset_clears_it(self):
        bench, third = self.moved(11)
        self.run_to(bench, third + 2)
        self.assertTrue(self.status(bench) & rbf.STATUS_REALIGNED)
        bench.clock(rst=0)
        bench.run(3)
        self.assertEqual(self.status(bench), 0)
        bench.run(40)
        self.assertEqual(self.status(bench), rbf.STATUS_LOCKED)


class CommitTest(unittest.TestCase):

    def commit(self, model, values):
        for addr, value in values:
            model.access(1, addr, value)
        model.access(1, rbf.REG_COMMIT, 1)
        model.step(1, 0, [1] * model.lanes, [0] * model.lanes)
        status = model.access(0, rbf.REG_STATUS)
        model.access(1, rbf.REG_STATUS, rbf.STATUS_COMMIT_ERROR)
        model.step(1, 0, [1] * model.lanes, [0] * model.lanes)
        return status & (rbf.STATUS_PENDING | rbf.STATUS_COMMIT_ERROR)

    def fresh(self, lanes_per_group=2):
        model = RbfModel(lanes_per_group)
        for _ in range(3):
            model.step(1, 0, [1] * model.lanes, [0] * model.lanes)
        return model

    def test_ranges(self):
        s, f, c = rbf.REG_NEXT_SET, rbf.REG_NEXT_FIRST, rbf.REG_NEXT_COUNT
        good = rbf.STATUS_PENDING
        bad = rbf.STATUS_COMMIT_ERROR
        cases = [
            (2, [(s, 4), (f, 510), (c, 2)], good),
            (2, [(s, 0), (f, 0), (c, 512)], good),
            (2, [(s, 5), (f, 0), (c, 2)], bad),
            (2, [(s, 7), (f, 0), (c, 2)], bad),
            (2, [(s, 0), (f, 0), (c, 1)], bad),
            (2, [(s, 0), (f, 0), (c, 0)], bad),
            (2, [(s, 0), (f, 0), (c, 513)], bad),
            (2, [(s, 0), (f, 511), (c, 2)], bad),
            (2, [(s, 0), (f, 500), (c, 1023)], bad),
            (1, [(s, 7), (f, 0), (c, 2)], good),
            (3, [(s, 2), (f, 0), (c, 2)], good),
            (3, [(s, 3), (f, 0), (c, 2)], bad),
        ]
        for lanes_per_group, values, outcome in cases:
            with self.subTest(lanes_per_group=lanes_per_group, values=values):
                self.assertEqual(self.commit(self.fresh(lanes_per_group), values), outcome)

    def test_rejected_set_keeps_committed(self):
        model = self.fresh()
        self.commit(model, [(rbf.REG_NEXT_SET, 3), (rbf.REG_NEXT_FIRST, 7), (rbf.REG_NEXT_COUNT, 9)])
        self.assertEqual(self.commit(model, [(rbf.REG_NEXT_COUNT, 600)]),
                         rbf.STATUS_PENDING | rbf.STATUS_COMMIT_ERROR)
        self.assertEqual(model.access(0, rbf.REG_NEXT_COUNT), 600)
        self.assertEqual(model._committed[:3], (3, 7, 9))

    def test_write_order_is_free(self):
        # from first 0, count 512: the final set is in range whichever shadow is written first
        for order in ((rbf.REG_NEXT_FIRST, rbf.REG_NEXT_COUNT), (rbf.REG_NEXT_COUNT, rbf.REG_NEXT_FIRST)):
            with self.subTest(order=order):
                model = self.fresh()
                self.commit(model, [(rbf.REG_NEXT_COUNT, 512)])
                values = {rbf.REG_NEXT_FIRST: 500, rbf.REG_NEXT_COUNT: 12}
                self.assertEqual(self.commit(model, [(addr, values[addr]) for addr in order]), rbf.STATUS_PENDING)
                self.assertEqual(model._committed[1:3], (500, 12))


class LineStatusTest(unittest.TestCase):

    def start(self):
        """Commits line 0 of two zones with lane 0, enables the generator and runs to the prologue's tick."""
        bench = Bench()
        model = bench.model
        bench.write(rbf.REG_NEXT_LANES, 1)
        bench.write(rbf.REG_COMMIT, 1)
        bench.write(rbf.REG_CTRL, 1)
        self.advance(bench, 1)
        self.assertEqual(model.gen_state, rbf.PROLOGUE)
        return bench

    def advance(self, bench, ticks):
        """Runs to the given count of further zone ticks and stops in the cycle of the last one."""
        for _ in range(ticks):
            for _ in range(200 * 12):
                bench.clock()
                if bench.model.zone_cycle == 0:
                    break
            else:
                raise AssertionError('no zone tick')

    def status(self, bench):
        return bench.model.access(0, rbf.REG_STATUS)

    def line(self, bench):
        return bench.model.access(0, rbf.REG_LINE)

    def test_line_count(self):
        bench = self.start()
        model = bench.model
        self.assertEqual(self.line(bench), 0)
        bench.clock()
        self.assertEqual(self.line(bench), 0)

        # every line start counts; a tick inside a line does not, and a read in the tick's cycle sees the old count
        for count in range(1, 6):
            self.advance(bench, 1)
            self.assertEqual(model.line_zone, 0)
            self.assertEqual(self.line(bench), count - 1)
            bench.clock()
            self.assertEqual(self.line(bench), count)
            self.advance(bench, 1)
            self.assertEqual(model.line_zone, 1)
            bench.clock()
            self.assertEqual(self.line(bench), count)
        bench.model.access(1, rbf.REG_LINE, 0)
        bench.clock()
        self.assertEqual(self.line(bench), 5)

        # the stop line's tick returns to idle and clears the count
        bench.model.access(1, rbf.REG_CTRL, 0)
        self.advance(bench, 3)
        self.assertEqual(model.gen_state, rbf.RUN)
        self.assertEqual(self.line(bench), 6)
        bench.clock()
        self.assertEqual(model.gen_state, rbf.IDLE)
        self.assertEqual(self.line(bench), 0)

        # wait and the prologue read 0 again, and line 0 of the new start reads 1
        bench.model.access(1, rbf.REG_CTRL, 1)
        states = set()
        for _ in range(2 * 144):
            bench.clock()
            states.add(model.gen_state)
            self.assertEqual(self.line(bench), 0)
            if model.zone_cycle == 0 and model.gen_state == rbf.RUN:
                break
        self.assertEqual(states, {rbf.IDLE, rbf.WAIT, rbf.PROLOGUE, rbf.RUN})
        bench.clock()
        self.assertEqual(self.line(bench), 1)

        # a core reset clears it in run
        bench.clock(rst=0)
        bench.run(3)
        self.assertEqual(self.line(bench), 0)

    def test_line_count_wraps(self):
        bench = self.start()
        bench.model._line_count = 0xFFFF
        self.advance(bench, 1)
        bench.clock()
        self.assertEqual(self.line(bench), 0)

    def test_repeat_flag(self):
        repeated = rbf.STATUS_REPEATED
        bench = self.start()
        model = bench.model
        bench.clock()
        self.assertFalse(self.status(bench) & repeated)

        # line 0's take finds nothing committed: the flag reads set from the cycle after the take
        self.advance(bench, 2)
        self.assertTrue(model.line_last_zone)
        self.assertFalse(self.status(bench) & repeated)
        model.access(1, rbf.REG_STATUS, repeated)
        bench.clock()
        self.assertTrue(self.status(bench) & repeated)
        model.access(1, rbf.REG_STATUS, rbf.STATUS_STICKY & ~repeated)
        bench.clock()
        self.assertTrue(self.status(bench) & repeated)
        model.access(1, rbf.REG_STATUS, repeated)
        bench.clock()
        self.assertFalse(self.status(bench) & repeated)

        # a commit in the cycle of a take that finds pending clear stays pending for the next take
        self.advance(bench, 2)
        model.access(1, rbf.REG_NEXT_COUNT, 3)
        model.access(1, rbf.REG_COMMIT, 1)
        bench.clock()
        self.assertEqual(self.status(bench) & (repeated | rbf.STATUS_PENDING), repeated | rbf.STATUS_PENDING)
        self.assertEqual(model._taken[2], 2)
        model.access(1, rbf.REG_STATUS, repeated)
        self.advance(bench, 2)
        self.assertEqual(model._taken[2], 3)
        bench.clock()
        self.assertFalse(self.status(bench) & (repeated | rbf.STATUS_PENDING))

        # a take with the enable low stops the generator and leaves the flag clear
        model.access(1, rbf.REG_CTRL, 0)
        self.advance(bench, 4)
        bench.clock()
        self.assertEqual(model.gen_state, rbf.IDLE)
        self.assertFalse(self.status(bench) & repeated)

        # the prologue's take finds pending clear and sets it too
        model.access(1, rbf.REG_CTRL, 1)
        self.advance(bench, 1)
        self.assertEqual(model.gen_state, rbf.PROLOGUE)
        self.assertFalse(self.status(bench) & repeated)
        bench.clock()
        self.assertTrue(self.status(bench) & repeated)

        # the core reset clears it
        bench.clock(rst=0)
        bench.run(3)
        self.assertFalse(self.status(bench) & repeated)

    def test_skew_addresses(self):
        for lanes_per_group in (1, 2, 3):
            with self.subTest(lanes_per_group=lanes_per_group):
                bench = Bench(lanes_per_group)
                model = bench.model
                addresses = [rbf.skew_address(lane) for lane in range(model.lanes)]
                expected = [0x0008 + lane for lane in range(min(model.lanes, 8))]
                expected += [0x0010 + lane for lane in range(8, model.lanes)]
                self.assertEqual(addresses, expected)
                for address in range(0x0008, 0x0020):
                    bench.write(address, 0x100 + address)
                for address in range(0x0008, 0x0020):
                    wanted = 0x100 + address if address in addresses else 0
                    if address == rbf.REG_REVISION:
                        wanted = rbf.REVISION
                    self.assertEqual(bench.read(address), wanted)
                self.assertEqual(model._skew, [0x100 + address for address in addresses])


if __name__ == '__main__':
    unittest.main()
