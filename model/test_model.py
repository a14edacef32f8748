import os
import random
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import rbf_model as rbf
from rbf_model import FrameCounter, RbfModel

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
                self.write(rbf.REG_SKEW + lane, skews(lane))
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
        self.assertEqual(counter.aligned_frames, rbf.FILL_FRAMES)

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
        self.assertFalse(any(valid[third + 13:third + 13 + 42 * 12]))
        disturbed.run(1300)
        valid = [any(item[0]) for item in disturbed.outputs]
        self.assertTrue(any(valid[third + 13 + 42 * 12:]))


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
                self.assertEqual(model._lane_counter.locked, lanes)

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


if __name__ == '__main__':
    unittest.main()
