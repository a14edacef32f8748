#!/usr/bin/env python3
import argparse
import copy
import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, 'model'))

from rbf_model import LanesModel, RbfModel  # noqa: E402

MAGIC = 0x52424654
PARTITION_MAGIC = 0x52424650
FRAME = 12
ZONE = 144
TABLE_WORDS = 512

# register port timing in core cycles of 8.333 ns
LAND = 12
LAND_AFTER_RESET = 18
SPREAD = 8
ACCESS_GAP = 96
ACK_RETURN = 84
TABLE_WAIT = 100
CORE_RESET_CYCLES = 19
REG_RESET_CYCLES = 145
MARKER_GUARD = 8
# a paused access is performed this many cycles after its cycle of issue, as the reads of running in the
# linecount run confirm
PAUSE_LAND = 3

ID = 0x0000
CTRL = 0x0001
STATUS = 0x0002
COMMIT = 0x0003
NEXT_SET = 0x0004
NEXT_FIRST = 0x0005
NEXT_COUNT = 0x0006
NEXT_LANES = 0x0007
SKEW = 0x0008
LINE = 0x0010
REVISION = 0x0011
GEOMETRY = 0x1000
ZONES = 0x2000

PENDING = 1 << 0
COMMIT_ERROR = 1 << 1
FRAME_ERROR = 1 << 2
TABLE_ERROR = 1 << 3
LOCKED = 1 << 4
RUNNING = 1 << 5
REPEATED = 1 << 6
REALIGNED = 1 << 7

# host behaviour of an access, in the flags of accesses.hex
HOST_FOLLOW = 1 << 2
HOST_REFERENCE = 1 << 3
HOST_HELD = 1 << 4
HOST_PAUSED = 1 << 5

FULL = 0xFFFFFFFF
ID_BASE = 0x52424600
REVISION_VALUE = 0x00010500
SAMPLE_LIMIT = 1900
DELAY_ONE = 1 << 16
DELAY_MAX = 40 << 16
SLOT_OF_PHASE = tuple(4 * (phase % 3) + phase // 3 for phase in range(FRAME))
SLOTS_PER_LANE = 12


class ScenarioError(Exception):
    pass


def skew_register(lane):
    return SKEW + lane if lane < 8 else LINE + lane


def geometry_word(delay, gx=0, gy=0, gr=0):
    return ((delay & 0x3FFFFF) << 42) | ((gx & 0x3FFF) << 28) | ((gy & 0x3FFF) << 14) | (gr & 0x3FFF)


def zone_word(a, bx=0, by=0, br=0):
    return ((a & 0xFFFF) << 48) | ((bx & 0xFFFF) << 32) | ((by & 0xFFFF) << 16) | (br & 0xFFFF)


def whole(value):
    return value << 16


class Timeline:
    """Pins, expected pins and register accesses of one run, cycle by cycle against the model.

    shift moves every register access in the model by that many core cycles, so that a case can be
    generated at the earliest, estimated and latest landing and the outcomes compared.
    """

    def __init__(self, name, lanes_per_group=2, seed=1, shift=0):
        self.name = name
        self.lanes_per_group = lanes_per_group
        self.lanes = 4 * lanes_per_group
        self.slots = 12 * self.lanes
        self.sets = TABLE_WORDS // self.slots
        self.lane_mask = (1 << self.lanes) - 1
        self.model = RbfModel(lanes_per_group=lanes_per_group)
        self.random = random.Random(seed)
        self.samples = random.Random(seed * 7919 + 1)
        self.shift = shift

        self.cycle = 0
        self.rst_core = 0
        self.rst_reg = 0
        self.release = -1000
        self.link_phase = 0
        self.link_frame = 0
        self.markers = False
        self.marker_guard = set()
        self.marker_override = {}
        self.word_override = {}
        self.link_moves = {}
        self.line_hooks = {}
        self.pause_next = False
        self.source = self.idle_source
        self.skews = [0] * self.lanes

        self.records = []
        self.accesses = []
        self.due = []
        self.master_free = 0
        self.write_hold = None
        self.probes = []
        self.window = (0, 0)
        self.history = []
        self.link_history = []
        self.line_starts = []
        self.taken = []
        self.takes = []
        self.reg_offset_ps = 13700
        self.tap_watch = False

    # pins

    def random_source(self, lane, frame, phase):
        return 1, self.samples.randint(-SAMPLE_LIMIT, SAMPLE_LIMIT)

    def idle_source(self, lane, frame, phase):
        return 0, 0

    def start_link(self, phase=0, source=None):
        self.markers = True
        self.link_phase = phase
        self.source = source or self.random_source

    def _pins(self):
        frame = self.markers and self.link_phase == 0 and self.cycle not in self.marker_guard
        frame = self.marker_override.pop(self.cycle, frame)
        valid = []
        data = []
        for lane in range(self.lanes):
            word = self.word_override.pop((self.cycle, lane), None)
            if word is None:
                word = self.source(lane, self.link_frame, self.link_phase)
            bit, value = word
            if not bit and self.markers:
                # a word with its valid low carries noise that the design must ignore
                value = self.samples.randint(-2048, 2047)
            valid.append(bit)
            data.append(value & 0xFFF)
        return (1 if frame else 0), valid, data

    def step(self, count=1, hold=False):
        for _ in range(count):
            pause = self.pause_next
            self.pause_next = False
            self._perform_due()
            if self.cycle in self.link_moves:
                self.link_phase = self.link_moves.pop(self.cycle)
            frame, valid, data = self._pins()
            out_valid, out_data = self.model.step(self.rst_core, frame, valid, data)
            self.history.append((tuple(out_valid), tuple(out_data)))
            self.link_history.append((self.link_frame, self.link_phase, frame))
            if self.is_take():
                self.takes.append(self.cycle)
            if self.is_tick() and self.model.gen_state == 'run' and self.model.line_zone == 0:
                self.line_starts.append(self.cycle)
                # the model's own settings are read only to check that the run does what it means to
                self.taken.append(tuple(self.model._line[:3]) + (self.model._lanes_out,))
                hook = self.line_hooks.pop(len(self.line_starts) - 1, None)
                if hook is not None:
                    hook(self.cycle)
            self._record(hold, pause, frame, valid, data, out_valid, out_data)
            if self.tap_watch and self.cycle % FRAME == 0:
                self._check_taps()
            self.cycle += 1
            self.link_phase += 1
            if self.link_phase == FRAME:
                self.link_phase = 0
                self.link_frame += 1

    def run(self, count):
        self.step(count)

    def _check_taps(self):
        """With every word valid and never zero, a zero tap is a zero of reset or of a realignment frame, and no
        slot with slot_en set may hold one."""
        # the model's windows are read only to check that the run does what it means to
        for index, lane in enumerate(self.model.partitions.lanes):
            for slot in range(SLOTS_PER_LANE):
                if lane.enabled[slot] and not all(lane.window[slot]):
                    raise ScenarioError('%s: lane %d slot %d has slot_en set and a zero tap at cycle %d'
                                        % (self.name, index, slot, self.cycle))

    def until(self, predicate, limit=20000, what='condition'):
        for _ in range(limit):
            if predicate():
                return self.cycle
            self.step()
        raise ScenarioError('%s: %s not reached within %d cycles at cycle %d' % (self.name, what, limit, self.cycle))

    def _record(self, hold, pause, frame, valid, data, out_valid, out_data):
        control = (self.rst_reg << 3) | (self.rst_core << 2) | (frame << 1)
        flags = (8 if hold else 0) | (4 if pause else 0)
        in_valid = sum(bit << lane for lane, bit in enumerate(valid))
        in_data = sum(word << (12 * lane) for lane, word in enumerate(data))
        expect_valid = sum(bit << lane for lane, bit in enumerate(out_valid))
        expect_data = sum(word << (16 * lane) for lane, word in enumerate(out_data))
        body = (flags, control, in_valid, in_data, expect_valid, expect_data)
        last = self.records[-1] if self.records else None
        if last is not None and not flags and not last[1][0] and last[1] == body and last[0] < 0xFFFF:
            last[0] += 1
        else:
            self.records.append([1, body])

    # resets

    def reset(self, kind, length=None, held=False, held_addr=ID):
        """With held, the host raises a read of held_addr (ID or REVISION) two cycles into a core reset. The
        bench compares its acknowledge with that of the last access marked HOST_REFERENCE."""
        if held and kind != 'core':
            raise ScenarioError('%s: a held request needs a core reset alone' % self.name)
        core = kind in ('core', 'both')
        register = kind in ('reg', 'both')
        if length is None:
            length = REG_RESET_CYCLES if register else CORE_RESET_CYCLES
        start = self.cycle
        release = start + length
        if core:
            for cycle in range(release - MARKER_GUARD, release + MARKER_GUARD + 1):
                self.marker_guard.add(cycle)
        self._replay_in_flight(start, release + LAND_AFTER_RESET)
        if core:
            self.rst_core = 0
        if register:
            self.rst_reg = 0
        if held:
            self.step(2)
            if held_addr not in (ID, REVISION):
                raise ScenarioError('%s: a held read must give the same value before and after the reset' % self.name)
            index = self._append(0, held_addr, 0, FULL, True, HOST_HELD)
            landing = release + LAND_AFTER_RESET
            self.due.append([landing + self.shift, landing, index])
            self.accesses[index]['done'] = landing + ACK_RETURN
            self.master_free = max(self.master_free, landing + ACK_RETURN)
            self.step(length - 2)
        else:
            self.step(length)
        self.rst_core = 1
        self.rst_reg = 1
        if core:
            self.skews = [0] * self.lanes
        self.release = release

    def _replay_in_flight(self, start, landing):
        """An access that the host has not seen acknowledged when a reset starts is served again after it.
        Only table accesses and reads of ID and REVISION give the same outcome whether the core served them
        before the reset, after it or both, so no other access may be in flight."""
        for access in self.accesses:
            if access['done'] <= start or access['issue'] > start:
                continue
            table = access['addr'] >= GEOMETRY
            if not (table or (access['addr'] in (ID, REVISION) and not access['we'])):
                raise ScenarioError('%s: access to %04x in flight at the reset at %d'
                                    % (self.name, access['addr'], start))
            index = self.accesses.index(access)
            pending = [entry for entry in self.due if entry[2] == index]
            if pending:
                pending[0][0] = max(pending[0][0], landing + self.shift)
                pending[0][1] = max(pending[0][1], landing)
            elif table:
                self.due.append([landing + self.shift, landing, index])
            access['done'] = landing + ACK_RETURN + (TABLE_WAIT if table else 0)
            self.master_free = max(self.master_free, access['done'])

    # register accesses

    def _perform_due(self):
        remaining = []
        for entry in self.due:
            landing, nominal, index = entry
            if landing > self.cycle:
                remaining.append(entry)
                continue
            access = self.accesses[index]
            access['rdata'] = self.model.access(access['we'], access['addr'], access['wdata'])
        self.due = remaining

    def _append(self, we, addr, wdata, mask, timed, host=0):
        self.accesses.append({'issue': self.cycle, 'timed': timed, 'we': we, 'addr': addr & 0xFFFF,
                              'wdata': wdata & FULL, 'mask': mask, 'rdata': 0, 'done': self.cycle, 'host': host})
        return len(self.accesses) - 1

    def wait_free(self):
        if self.cycle < self.master_free:
            self.step(self.master_free - self.cycle)

    def _near_tick(self, landing):
        zone_cycle = self.model.zone_cycle
        if self.model.gen_state == 'idle' or zone_cycle is None:
            return False
        last = self.cycle - 1 - zone_cycle
        offset = (landing - last) % ZONE
        return offset <= SPREAD + 1 or offset >= ZONE - SPREAD - 1

    def access(self, we, addr, wdata=0, mask=None, table_wait=False, host=0):
        """Timed access: the bench starts it in this cycle and the core performs it about LAND cycles later.
        Accesses whose effect a zone tick can change are kept clear of the ticks."""
        self.wait_free()
        if addr in (CTRL, STATUS, COMMIT, LINE):
            while self._near_tick(max(self.cycle + LAND, self.release + LAND_AFTER_RESET)):
                self.step()
        if mask is None:
            mask = 0 if we else FULL
        index = self._append(we, addr, wdata, mask, True, host)
        nominal = max(self.cycle + LAND, self.release + LAND_AFTER_RESET)
        self.due.append([nominal + self.shift, nominal, index])
        busy = nominal + ACK_RETURN + (TABLE_WAIT if table_wait else 0)
        self.accesses[index]['done'] = busy
        self.master_free = max(self.master_free, busy, self.cycle + ACCESS_GAP)
        return index

    def exact(self, we, addr, cycle, wdata=0, mask=None):
        """Access that the core performs in the given cycle; steps to the cycle after it. The bench holds the
        core clock at the cycle of issue until the request has passed the register side, and the crossing then
        takes PAUSE_LAND cycles."""
        issue = cycle - PAUSE_LAND
        if issue < self.cycle or issue < self.master_free:
            raise ScenarioError('%s: no room for an access in cycle %d (now %d, host free at %d)'
                                % (self.name, cycle, self.cycle, self.master_free))
        self.step(issue - self.cycle)
        if mask is None:
            mask = 0 if we else FULL
        index = self._append(we, addr, wdata, mask, True, HOST_PAUSED)
        self.due.append([cycle + 1, cycle + 1, index])
        self.accesses[index]['done'] = cycle + ACK_RETURN
        self.master_free = max(self.master_free, cycle + ACK_RETURN, issue + ACCESS_GAP)
        self.pause_next = True
        self.step(cycle + 1 - self.cycle)
        return index

    def upcoming_ticks(self, count, limit=20000):
        """Cycles of the next count zone ticks, or of those up to the return to idle, each with whether it is a
        take, foreseen on a copy of the run. The copy performs the accesses already due, so an access placed
        after this call must not move a tick before the last one returned."""
        ahead = copy.deepcopy(self)
        ticks = []
        while len(ticks) < count:
            if ahead.cycle - self.cycle > limit:
                raise ScenarioError('%s: fewer than %d zone ticks within %d cycles' % (self.name, count, limit))
            ahead.step()
            if ahead.is_tick():
                ticks.append((ahead.cycle - 1, ahead.is_take()))
            elif ticks and ahead.model.gen_state == 'idle':
                break
        return ticks

    def write(self, addr, wdata):
        return self.access(1, addr, wdata, table_wait=self._table_busy(addr))

    def read(self, addr, mask=FULL):
        return self.access(0, addr, 0, mask, table_wait=self._table_busy(addr))

    def _table_busy(self, addr):
        return addr >= GEOMETRY and self.model.gen_state != 'idle'

    def setup(self, we, addr, wdata=0, mask=None, host=0):
        """Untimed access, done while the core is idle and unlocked; hold() waits for it in the bench."""
        if self.due:
            raise ScenarioError('%s: untimed access while timed ones are open' % self.name)
        if mask is None:
            mask = 0 if we else FULL
        index = self._append(we, addr, wdata, mask, False, host)
        self.accesses[index]['rdata'] = self.model.access(we, addr, wdata)
        # the next access must see this one's effects, as it does in the design many cycles later
        self.step(2)
        return index

    def hold(self):
        model = self.model
        if model.locked or model.gen_state not in ('idle', 'wait') or self.markers:
            raise ScenarioError('%s: hold at cycle %d while the core keeps time' % (self.name, self.cycle))
        self.step(hold=True)
        self.master_free = self.cycle

    # tables

    def table_write(self, base, word, value, timed=True):
        low = value & FULL
        high = value >> 32
        if timed:
            if self.write_hold != low:
                self.write(base + 2 * word, low)
            self.write(base + 2 * word + 1, high)
        else:
            if self.write_hold != low:
                self.setup(1, base + 2 * word, low)
            self.setup(1, base + 2 * word + 1, high)
        self.write_hold = low

    def table_check(self, base, word, timed=True):
        if timed:
            self.read(base + 2 * word)
            self.read(base + 2 * word + 1)
        else:
            self.setup(0, base + 2 * word)
            self.setup(0, base + 2 * word + 1)

    def program(self, geometry=None, zones=None, skews=None, timed=False):
        """geometry: {set: [word per slot]}, zones: {zone: word}, skews: per lane register value."""
        if skews is not None:
            for lane, value in enumerate(skews):
                if timed:
                    self.write(skew_register(lane), value)
                else:
                    self.setup(1, skew_register(lane), value)
                self.skews[lane] = value
        for geometry_set, words in sorted((geometry or {}).items()):
            for slot, value in enumerate(words):
                self.table_write(GEOMETRY, self.slots * geometry_set + slot, value, timed)
        for zone, value in sorted((zones or {}).items()):
            self.table_write(ZONES, zone, value, timed)

    def commit_untimed(self, line):
        for addr, value in zip((NEXT_SET, NEXT_FIRST, NEXT_COUNT, NEXT_LANES), line):
            self.setup(1, addr, value)
        self.setup(1, COMMIT, 1)

    # generator events

    def is_take(self):
        model = self.model
        return model.zone_cycle == 0 and (model.gen_state == 'prologue' or model.line_last_zone)

    def is_tick(self):
        return self.model.zone_cycle == 0

    def after_take(self, number):
        """Steps to SPREAD cycles after take number (the prologue's take is number 1)."""
        self.until(lambda: len(self.takes) >= number, what='take %d' % number)
        earliest = self.takes[number - 1] + 1 + SPREAD
        if self.cycle > earliest:
            raise ScenarioError('%s: accesses before take %d ran past it' % (self.name, number))
        self.step(earliest - self.cycle)

    def next_tick(self, limit=20000):
        self.step()
        return self.until(self.is_tick, limit, 'zone tick') - 1

    def skew_of(self, lane, channel):
        return (self.skews[lane] >> (3 * channel)) & 7

    # files

    def finish(self, tail=40):
        self.step(tail)
        if self.due:
            raise ScenarioError('%s: register accesses still open at the end' % self.name)
        if self.master_free > self.cycle:
            self.step(self.master_free - self.cycle + 8)

    def summary(self):
        return ([(count, body) for count, body in self.records],
                [(a['issue'], a['timed'], a['we'], a['addr'], a['wdata'], a['rdata'] & a['mask'], a['mask'], a['host'])
                 for a in self.accesses],
                list(self.probes), self.window)

    def write_files(self, folder):
        os.makedirs(folder, exist_ok=True)
        header = '// made by tests/gen_cases.py (run %s, %d lanes a group); do not edit\n' % (
            self.name, self.lanes_per_group)
        record_digits = (24 + 30 * self.lanes) // 4
        with open(os.path.join(folder, 'cycles.hex'), 'w') as stream:
            stream.write(header)
            for count, body in self.records:
                flags, control, in_valid, in_data, expect_valid, expect_data = body
                value = count
                value = (value << 4) | flags
                value = (value << 4) | control
                value = (value << self.lanes) | in_valid
                value = (value << (12 * self.lanes)) | in_data
                value = (value << self.lanes) | expect_valid
                value = (value << (16 * self.lanes)) | expect_data
                stream.write('%0*x\n' % (record_digits, value))
        with open(os.path.join(folder, 'accesses.hex'), 'w') as stream:
            stream.write(header)
            for access in self.accesses:
                flags = access['host'] | (2 if access['timed'] else 0) | access['we']
                value = access['issue']
                value = (value << 16) | flags
                value = (value << 16) | access['addr']
                value = (value << 32) | access['wdata']
                value = (value << 32) | (access['rdata'] & access['mask'])
                value = (value << 32) | access['mask']
                stream.write('%040x\n' % value)
        with open(os.path.join(folder, 'probes.hex'), 'w') as stream:
            stream.write(header)
            for cycle, lane, value, offset in self.probes:
                stream.write('%018x\n' % ((cycle << 40) | (lane << 32) | ((value & 0xFFFF) << 16) | offset))
        info = [MAGIC, self.lanes_per_group, len(self.records), self.cycle, len(self.accesses), len(self.probes),
                self.window[0], self.window[1], self.reg_offset_ps]
        info += [0] * (16 - len(info))
        with open(os.path.join(folder, 'info.hex'), 'w') as stream:
            stream.write(header)
            for word in info:
                stream.write('%08x\n' % word)


# common steps

def power_up(tl):
    tl.reset('both')
    tl.run(LAND_AFTER_RESET)


def varied_skews(tl):
    skews = []
    for lane in range(tl.lanes):
        value = 0
        for channel in range(3):
            value |= ((3 * lane + channel) % 8) << (3 * channel)
        skews.append(value)
    return skews


def random_geometry(tl, delay_range=(1, 40), shared_low=None):
    """Geometry words of one set. With shared_low the low half is the same in every word, so that the
    holding register is written once for the set."""
    words = []
    for _ in range(tl.slots):
        delay = tl.random.randint(whole(delay_range[0]), whole(delay_range[1]))
        if shared_low is None:
            words.append(geometry_word(delay, tl.random.randint(-8192, 8191), tl.random.randint(-8192, 8191),
                                       tl.random.randint(-8192, 8191)))
        else:
            gx_high = tl.random.randint(-512, 511)
            words.append((delay << 42) | ((gx_high & 0x3FF) << 32) | shared_low)
    return words


def random_zone(tl):
    choice = tl.random.random()
    if choice < 0.2:
        a = tl.random.randint(0, 600)
    elif choice < 0.4:
        a = tl.random.randint(64900, 65535)
    else:
        a = tl.random.randint(0, 65535)
    return zone_word(a, tl.random.randint(-32768, 32767), tl.random.randint(-32768, 32767),
                     tl.random.randint(-32768, 32767))


class LinePlan:
    """Commits the lines one take ahead, as the host software does: after each take it commits the shadow
    registers that it wrote before, then writes the shadow registers of the line after."""

    FIELDS = (NEXT_SET, NEXT_FIRST, NEXT_COUNT, NEXT_LANES)

    def __init__(self, tl, lines, poll=False, poll_mask=FULL):
        self.tl = tl
        self.lines = list(lines)
        self.poll = poll
        self.poll_mask = poll_mask
        self.next = 1
        self.shadows = None

    def _write_shadows(self, line, timed=True):
        for position, addr in enumerate(self.FIELDS):
            if self.shadows is None or line[position] != self.shadows[position]:
                if timed:
                    self.tl.write(addr, line[position])
                else:
                    self.tl.setup(1, addr, line[position])
        self.shadows = tuple(line)

    def setup(self):
        tl = self.tl
        self._write_shadows(self.lines[0], timed=False)
        tl.setup(1, COMMIT, 1)
        if len(self.lines) > 1:
            self._write_shadows(self.lines[1], timed=False)

    def done(self):
        return self.next >= len(self.lines)

    def serve(self, until=None):
        """Line i is committed SPREAD cycles after take i - 1, the prologue's take being take 0."""
        tl = self.tl
        while not self.done():
            if until is not None and tl.cycle >= until:
                return
            if len(tl.takes) < self.next:
                tl.step()
                continue
            earliest = tl.takes[self.next - 1] + 1 + SPREAD
            if tl.cycle < earliest:
                tl.step(earliest - tl.cycle)
            tl.write(COMMIT, 1)
            if self.poll:
                tl.read(STATUS, self.poll_mask)
            self.next += 1
            if self.next < len(self.lines):
                self._write_shadows(self.lines[self.next])


def signed16(value):
    return value - 0x10000 if value & 0x8000 else value


# runs

def run_workload(tl):
    """All lanes and every sample valid, lines back to back, then a line for the latency impulses."""
    skews = varied_skews(tl)
    low = geometry_word(0, 0x5, 0x1234, -77) & FULL
    geometry = {
        1: random_geometry(tl, (1, 30)),
        3: random_geometry(tl, (1, 40), shared_low=low),
    }
    latency_delays = (1, 2, 40, 2)
    geometry[4] = [geometry_word(whole(latency_delays[slot % 4])) for slot in range(tl.slots)]
    zones = {}
    for zone in list(range(10, 13)) + [200, 201] + list(range(40, 44)):
        zones[zone] = random_zone(tl)
    for zone in range(508, 512):
        zones[zone] = zone_word(0, tl.random.randint(-32768, 32767), 0, 0)
    lines = [(1, 10, 3, tl.lane_mask), (3, 200, 2, tl.lane_mask), (1, 40, 4, tl.lane_mask),
             (4, 508, 4, tl.lane_mask)]

    power_up(tl)
    tl.setup(0, ID)
    tl.program(geometry, zones, skews)
    plan = LinePlan(tl, lines)
    plan.setup()
    tl.setup(1, CTRL, 1)
    tl.hold()
    tl.start_link()

    plan.serve()
    tl.until(lambda: len(tl.line_starts) >= len(lines), what='latency line')
    line_d = tl.line_starts[len(lines) - 1]

    # impulses one frame long, a few frames after the latency line's loads have settled
    tl.until(lambda: tl.link_phase == 0 and tl.cycle >= line_d + 6 * FRAME)
    start = tl.cycle
    for phase in range(FRAME):
        for lane in range(tl.lanes):
            value = 1952 + 12 * lane + phase
            tl.word_override[(start + phase, lane)] = (1, value)
            channel = phase % 3
            sample = phase // 3
            skew = tl.skew_of(lane, channel)
            slot = 4 * channel + (sample + skew) % 4
            delay = latency_delays[slot % 4]
            tl.probes.append((start + phase, lane, 16 * value, 12 * delay + 3 * skew))
    tl.run(44 * FRAME)

    steady = [cycle for cycle, (valid, _) in enumerate(tl.history) if all(valid)]
    tl.window = (steady[0], tl.cycle)
    tl.finish()
    expect_lines(tl, lines)

    # the model must give the plan's 13 cycles for every impulse
    for cycle, lane, value, offset in tl.probes:
        seen = [c for c in range(cycle, tl.cycle) if tl.history[c][0][lane] and tl.history[c][1][lane] == value]
        if seen != [cycle + offset + 13]:
            raise ScenarioError('workload: impulse at %d lane %d seen at %s, expected %d'
                                % (cycle, lane, seen, cycle + offset + 13))
    gaps = [c for c in range(tl.window[0], tl.window[1] - 40) if not all(tl.history[c][0])]
    if gaps:
        raise ScenarioError('workload: outputs not all valid at cycles %s' % gaps[:5])


class Ramps:
    """A linear ramp for every slot, so that an output at delay D can be checked as 16 x(t - D) without the
    model. Samples are placed by the skew in force when the word is driven."""

    def __init__(self, tl, lanes=None, steepness=3):
        self.tl = tl
        self.lanes = set(range(tl.lanes) if lanes is None else lanes)
        self.origin = tl.link_frame
        self.base = [[tl.random.randint(-700, 700) for _ in range(12)] for _ in range(tl.lanes)]
        self.slope = [[tl.random.choice([s for s in range(-steepness, steepness + 1) if s])
                       for _ in range(12)] for _ in range(tl.lanes)]
        self.fallback = tl.random_source
        self.mixed = 0

    def value(self, lane, slot, aligned):
        return self.base[lane][slot] + self.slope[lane][slot] * (aligned - self.origin)

    def source(self, lane, frame, phase):
        if lane not in self.lanes:
            return self.fallback(lane, frame, phase)
        channel = phase % 3
        sample = phase // 3
        skew = self.tl.skew_of(lane, channel)
        slot = 4 * channel + (sample + skew) % 4
        return 1, self.value(lane, slot, frame + (sample + skew) // 4)

    def expected(self, lane, slot, aligned, delay):
        return (16 * self.value(lane, slot, aligned) * 65536 - self.slope[lane][slot] * 16 * delay) / 65536.0

    def output(self, lane, cycle, phase):
        tl = self.tl
        aligned, entry_phase, _ = tl.link_history[cycle - 13]
        if entry_phase != phase:
            raise ScenarioError('%s: output cycle %d is not of slot phase %d' % (tl.name, cycle, phase))
        return aligned, signed16(tl.history[cycle][1][lane])

    def check_load(self, lane, tick, start_delays, slopes):
        """Outputs of every slot of a lane after the loads in the zone frame that the top marks at tick: the
        fourth at the start delay and the fifth one slope further. Where the delay jumps, the first output
        must still come from the old taps."""
        tl = self.tl
        for phase in range(FRAME):
            slot = SLOT_OF_PHASE[phase]
            first = tick + 12 + phase
            outputs = [first + FRAME * step for step in range(5)]
            for cycle in outputs:
                if not tl.history[cycle][0][lane]:
                    raise ScenarioError('%s: lane %d slot %d has no valid output at cycle %d after the load at %d'
                                        % (tl.name, lane, slot, cycle, tick))
            delay = min(max(start_delays[slot], DELAY_ONE), DELAY_MAX)
            grown = min(delay + slopes[slot], DELAY_MAX)
            for cycle, value in ((outputs[3], delay), (outputs[4], grown)):
                aligned, seen = self.output(lane, cycle, phase)
                wanted = self.expected(lane, slot, aligned, value)
                if abs(seen - wanted) > 1.0:
                    raise ScenarioError('%s: lane %d slot %d cycle %d: model gives %d, the ramp at delay %.4f %.2f'
                                        % (tl.name, lane, slot, cycle, seen, value / 65536.0, wanted))
            before = first - FRAME
            if tl.history[before][0][lane] and tl.history[before - FRAME][0][lane]:
                aligned, seen = self.output(lane, before, phase)
                old = (self.value(lane, slot, aligned) - seen / 16.0) * 65536 / self.slope[lane][slot]
                if abs(old - delay) >= 3 * DELAY_ONE:
                    aligned, seen = self.output(lane, first, phase)
                    if abs(seen - self.expected(lane, slot, aligned, delay)) <= 16:
                        raise ScenarioError('%s: lane %d slot %d: the load step at %d already gives the new delay'
                                            % (tl.name, lane, slot, first))
                    self.mixed += 1


def slope_of(geometry, zone):
    gx, gy, gr = [(geometry >> shift) & 0x3FFF for shift in (28, 14, 0)]
    gx, gy, gr = [value - 0x4000 if value & 0x2000 else value for value in (gx, gy, gr)]
    a = (zone >> 48) & 0xFFFF
    bx, by, br = [(zone >> shift) & 0xFFFF for shift in (32, 16, 0)]
    bx, by, br = [value - 0x10000 if value & 0x8000 else value for value in (bx, by, br)]
    return min(max(a + ((gx * bx + gy * by + gr * br + 8192) >> 14), 0), 65535)


def delay_of(geometry):
    return geometry >> 42


def check_lines(tl, ramps, lines, geometry, zones, lanes=None, first_index=0):
    """Runs Ramps.check_load over every lane that a line enables, from line first_index of tl.line_starts."""
    for index, line in enumerate(lines):
        tick = tl.line_starts[first_index + index]
        words = geometry[line[0]]
        zone = zones[line[1]]
        for lane in range(tl.lanes):
            if not (line[3] >> lane) & 1 or (lanes is not None and lane not in lanes):
                continue
            base = 12 * lane
            ramps.check_load(lane, tick, [delay_of(words[base + slot]) for slot in range(12)],
                             [slope_of(words[base + slot], zone) for slot in range(12)])


def expect_lines(tl, lines, first_index=0):
    """The generator's line settings, as the model took them, must be the ones that the run meant."""
    for index, line in enumerate(lines):
        if index + first_index >= len(tl.taken):
            raise ScenarioError('%s: line %d never started' % (tl.name, index + first_index))
        if tuple(tl.taken[index + first_index]) != tuple(line):
            raise ScenarioError('%s: line %d ran %s, the run meant %s'
                                % (tl.name, index + first_index, tl.taken[index + first_index], line))


def expect_reads(tl, reads):
    """reads: (access index, mask, value) that the run means to read, checked against the model."""
    for index, mask, value in reads:
        seen = tl.accesses[index]['rdata'] & mask
        if seen != value:
            raise ScenarioError('%s: access %d to %04x reads %x under mask %x, the run means %x'
                                % (tl.name, index, tl.accesses[index]['addr'], seen, mask, value))


def silent(tl, first, last):
    return not any(any(tl.history[cycle][0]) for cycle in range(first, last))


def loaded(tl, tick):
    """Every output valid in the frame that the line starting at tick loads."""
    return all(all(tl.history[tick + FRAME + phase][0]) for phase in range(FRAME))


def move_frame(tl, realigned, line, frames, phase):
    """Moves the link's frame so that the top takes the new phase at the given frame of a line, counted from the
    tick that starts it, and keeps the cycle of that marker in realigned[line]. The two markers before it fall in
    the two frames before."""
    def hook(tick):
        start = tick - 1 + FRAME * (frames - 3)
        tl.link_moves[start] = FRAME - phase
        realigned[line] = start + phase + 2 * FRAME
    tl.line_hooks[line] = hook


class PhaseSource:
    """Valid words, never zero, from a stream of their own. With stale set, every word driven before that cycle of
    the scenario, counted from its first cycle, takes another value."""

    def __init__(self, tl, seed, begin=0, stale=None):
        self.tl = tl
        self.words = random.Random(seed)
        self.others = random.Random(seed + 1)
        self.begin = begin
        self.stale = stale

    def __call__(self, lane, frame, phase):
        value = self.words.randint(1, SAMPLE_LIMIT) * self.words.choice((-1, 1))
        if self.stale is not None and self.tl.cycle - self.begin < self.stale:
            value = self.others.randint(1, SAMPLE_LIMIT) * self.others.choice((-1, 1))
        return 1, value


def scenario_start(tl, stale):
    """Both resets after the run before, with the link stopped, and the tap watch on. In a twin (stale set) every
    window tap and ring word of the partitions then takes a random value, as power-up may leave them. Returns the
    first cycle of the scenario."""
    tl.wait_free()
    begin = tl.cycle
    tl.markers = False
    tl.source = tl.idle_source
    tl.write_hold = None
    power_up(tl)
    if stale is not None:
        noise = random.Random(stale)
        # the model's windows and rings are written only to check that no valid output depends on them
        for lane in tl.model.partitions.lanes:
            lane.window = [tuple(noise.randint(-2048, 2047) for _ in range(4)) for _ in range(SLOTS_PER_LANE)]
            lane.ring = [noise.randint(0, 4095) for _ in lane.ring]
    tl.tap_watch = True
    return begin


def check_twins(tl, scenario, begin, cuts):
    """Runs the scenario again on a fresh timeline for each cut, with another value for every word driven before
    the cut and random window taps and ring words after the resets, and requires the same outputs from the cut's
    realignment frame on. So no valid output uses a sample written before the realignment of the cut, nor a tap or
    ring word that the reset left. The landing margin runs leave this to the run at the estimated landing."""
    if tl.shift:
        return
    for cut in cuts:
        twin = Timeline(tl.name, tl.lanes_per_group)
        twin_begin, _ = scenario(twin, stale=cut - begin)
        first = cut - begin + 13
        length = twin.cycle - twin_begin
        ours = tl.history[begin + first:begin + length]
        theirs = twin.history[twin_begin + first:twin_begin + length]
        if ours != theirs:
            cycle = next((index for index, pair in enumerate(zip(ours, theirs)) if pair[0] != pair[1]), len(ours))
            raise ScenarioError('%s: the outputs at cycle %d depend on the words before the realignment at %d'
                                % (tl.name, begin + first + cycle, cut))


def reject_commits(tl):
    """Every out-of-range field reads back as written, and its commit sets commit_error and leaves pending and the
    committed set alone. The valid sets at the edges are committed and then replaced."""

    def setup_commit(values, status):
        for addr, value in values:
            tl.setup(1, addr, value)
        tl.setup(1, COMMIT, 1)
        tl.setup(0, STATUS)
        if status & COMMIT_ERROR:
            tl.setup(1, STATUS, COMMIT_ERROR)

    last = tl.sets - 1
    setup_commit([(NEXT_SET, last + 1)], COMMIT_ERROR)
    tl.setup(0, NEXT_SET)
    setup_commit([(NEXT_SET, 7)], COMMIT_ERROR)
    setup_commit([(NEXT_SET, FULL)], COMMIT_ERROR)
    tl.setup(0, NEXT_SET)
    setup_commit([(NEXT_SET, last), (NEXT_COUNT, 0)], COMMIT_ERROR)
    setup_commit([(NEXT_COUNT, 1)], COMMIT_ERROR)
    setup_commit([(NEXT_COUNT, 513)], COMMIT_ERROR)
    setup_commit([(NEXT_COUNT, FULL)], COMMIT_ERROR)
    tl.setup(0, NEXT_COUNT)
    setup_commit([(NEXT_FIRST, 511), (NEXT_COUNT, 2)], COMMIT_ERROR)
    setup_commit([(NEXT_FIRST, 510)], PENDING)
    setup_commit([(NEXT_FIRST, 0), (NEXT_COUNT, 512)], PENDING)
    setup_commit([(NEXT_FIRST, 1)], COMMIT_ERROR)
    tl.setup(0, NEXT_FIRST)
    tl.setup(0, NEXT_LANES)


def run_limits(tl):
    """Start delays at and beyond both limits, with slopes near 0, at 0.875 and near 1 in force at the load, after
    commits of every out-of-range field."""
    skews = varied_skews(tl)
    specials = (0, 1, 40, 41, 63, 2, 39, 20, 5, 33, 12, 27)
    fractions = (0, 0x8000, 0xFFFF, 0x0001, 0x4321, 0xC000)
    offsets = (0, 1, 2, -1, 18, -18, 5, 0, 3, -2, 0, 7)
    delays = {
        0: [(specials[(slot + slot // 12) % 12] << 16) | fractions[slot % 6] for slot in range(tl.slots)],
        2: [(specials[(slot * 5 + 3) % 12] << 16) | fractions[(slot + 3) % 6] for slot in range(tl.slots)],
    }
    # slope = a + gx with every b at 1.0, and gx a multiple of 16 so that one low half serves the set
    geometry = {}
    for geometry_set, values in delays.items():
        geometry[geometry_set] = [geometry_word(values[slot], 16 * offsets[(slot + slot // 12) % 12])
                                  for slot in range(tl.slots)]
    unit = 16384
    zones = {0: zone_word(0, unit, unit, unit), 1: zone_word(57344, unit, unit, unit),
             2: zone_word(65535, unit, unit, unit), 3: zone_word(20000, unit, unit, unit),
             4: zone_word(300, unit, unit, unit)}
    lines = [(0, 0, 3, tl.lane_mask), (2, 1, 3, tl.lane_mask), (0, 2, 3, tl.lane_mask), (2, 0, 3, tl.lane_mask),
             (0, 1, 3, tl.lane_mask)]

    power_up(tl)
    tl.program(geometry, zones, skews)
    reject_commits(tl)
    plan = LinePlan(tl, lines, poll=True)
    plan.setup()
    tl.setup(1, CTRL, 1)
    tl.hold()
    ramps = Ramps(tl)
    tl.start_link(source=ramps.source)
    plan.serve()
    tl.until(lambda: len(tl.line_starts) >= len(lines))
    tl.run(6 * FRAME)
    tl.finish()

    expect_lines(tl, lines)
    check_lines(tl, ramps, lines, geometry, zones)
    if ramps.mixed < 50:
        raise ScenarioError('limits: only %d slots show old taps after a load' % ramps.mixed)


def run_lines(tl):
    """Commit order, a commit that replaces a pending one, a late commit, a rejected commit while one is pending and
    a two-zone line."""
    lanes = tl.lane_mask
    low = geometry_word(0, 3, -1000, 2222) & FULL
    geometry = {
        0: random_geometry(tl, (1, 20), shared_low=low),
        1: random_geometry(tl, (10, 40), shared_low=low),
        2: random_geometry(tl, (1, 40), shared_low=low),
    }
    zones = {}
    for zone in (0, 1, 2, 3, 310, 311, 312, 313, 100, 101, 103, 104):
        zones[zone] = random_zone(tl)

    power_up(tl)
    tl.program(geometry, zones, varied_skews(tl))

    def setup_commit(values, status):
        for addr, value in values:
            tl.setup(1, addr, value)
        tl.setup(1, COMMIT, 1)
        tl.setup(0, STATUS)
        if status & COMMIT_ERROR:
            tl.setup(1, STATUS, COMMIT_ERROR)

    # line 0 in a scrambled order, then one more rejected set on top of it
    setup_commit([(NEXT_LANES, lanes), (NEXT_COUNT, 4), (NEXT_FIRST, 0), (NEXT_SET, 0)], PENDING)
    setup_commit([(NEXT_SET, 6)], COMMIT_ERROR)
    tl.setup(1, NEXT_SET, 1)
    tl.setup(1, CTRL, 1)
    tl.hold()
    tl.start_link()

    # line 1: a commit replaced by a second one while pending
    tl.after_take(1)
    tl.write(NEXT_COUNT, 4)
    tl.write(NEXT_FIRST, 300)
    tl.write(COMMIT, 1)
    tl.write(NEXT_FIRST, 310)
    tl.write(COMMIT, 1)
    tl.read(STATUS)

    # line 2 repeats line 1: its set is written but committed only after the take
    tl.after_take(2)
    tl.write(NEXT_SET, 2)
    tl.write(NEXT_FIRST, 100)
    tl.write(NEXT_COUNT, 2)

    # inside line 1's last zone: the late commit, then a rejected one that must not replace it
    tl.after_take(3)
    tl.write(COMMIT, 1)
    tl.read(STATUS)
    tl.write(NEXT_COUNT, 1)
    tl.write(COMMIT, 1)
    tl.read(STATUS)
    tl.write(STATUS, COMMIT_ERROR)

    # line 3 is the two-zone line, line 4 follows it after a commit inside its last zone
    tl.after_take(4)
    tl.write(NEXT_FIRST, 103)
    tl.write(NEXT_COUNT, 2)
    tl.write(COMMIT, 1)

    # a disable inside line 4's last zone stops the lanes with line 5
    tl.after_take(5)
    tl.write(CTRL, 0)
    tl.read(STATUS)
    tl.until(lambda: tl.model.gen_state == 'idle', what='idle')
    tl.run(3 * FRAME)
    tl.read(STATUS)
    tl.read(CTRL)
    tl.finish()

    expect_lines(tl, [(0, 0, 4, lanes), (1, 310, 4, lanes), (1, 310, 4, lanes), (2, 100, 2, lanes),
                      (2, 103, 2, lanes), (2, 103, 2, 0)])
    last = tl.line_starts[-1]
    if any(any(valid) for valid, _ in tl.history[last + 12 + FRAME:]):
        raise ScenarioError('lines: outputs still valid after the lanes stopped')


def run_lanes(tl):
    """Lanes switched off and on at line starts, a skew changed while its lane is stopped, invalid words. Last, the
    lines of the runup run."""
    low = geometry_word(0, -7, 55, 4000) & FULL
    geometry = {0: random_geometry(tl, (1, 38), shared_low=low)}
    zones = {zone: random_zone(tl) for zone in range(6)}
    masks = (0b00111111, 0b01110101, 0b11110101, 0b11111110, 0b11111111)
    lines = [(0, 3 * (index % 2), 3, mask) for index, mask in enumerate(masks)]

    power_up(tl)
    tl.program(geometry, zones, varied_skews(tl))
    plan = LinePlan(tl, lines)
    plan.setup()
    tl.setup(1, CTRL, 1)
    tl.hold()
    ramps = Ramps(tl, lanes=[0, 1, 2, 3, 6, 7])
    noisy = random.Random(5)

    def source(lane, frame, phase):
        if lane in (4, 5):
            return (0 if noisy.random() < 0.15 else 1), noisy.randint(-SAMPLE_LIMIT, SAMPLE_LIMIT)
        return ramps.source(lane, frame, phase)

    tl.start_link(source=source)
    skew_written = False
    while not (plan.done() and skew_written):
        # lane 1 is stopped from line 1 to line 3, long enough for its ring to forget the old skew
        if not skew_written and len(tl.line_starts) >= 2 and tl.cycle >= tl.line_starts[1] + 2 * FRAME:
            tl.write(skew_register(1), 0o735)
            tl.skews[1] = 0o735
            skew_written = True
        if plan.done():
            tl.step()
        else:
            plan.serve(until=tl.cycle + 1)
    tl.until(lambda: len(tl.line_starts) >= len(lines))
    tl.run(ZONE + 2 * FRAME)
    tl.finish()

    expect_lines(tl, lines)
    check_lines(tl, ramps, lines, geometry, zones, lanes=ramps.lanes)

    # a lane that stops gives valid outputs to the end of its last line and none after
    for index in range(1, len(lines)):
        start = tl.line_starts[index]
        for lane in range(tl.lanes):
            before = (lines[index - 1][3] >> lane) & 1
            after = (lines[index][3] >> lane) & 1
            last_zone = [tl.history[cycle][0][lane] for cycle in range(start - ZONE + 12, start + 12)]
            following = [tl.history[cycle][0][lane] for cycle in range(start + 12, start + 12 + ZONE)]
            if before and not all(last_zone):
                raise ScenarioError('lanes: lane %d lost outputs in the last zone before line %d' % (lane, index))
            if before and not after and any(following):
                raise ScenarioError('lanes: lane %d still valid in line %d' % (lane, index))
            if after and not before and not all(following):
                raise ScenarioError('lanes: lane %d not valid from the start of line %d' % (lane, index))

    begin, cuts = runup_lines(tl)
    check_twins(tl, runup_lines, begin, cuts)


def run_frames(tl):
    """Markers early, late, missing, at a wrong phase twice, moved for good; then a stop and a restart. Last,
    the markers that set STATUS.realigned and those that do not."""
    low = geometry_word(0, 100, -100, 9) & FULL
    geometry = {0: random_geometry(tl, (1, 40), shared_low=low)}
    zones = {0: random_zone(tl), 1: random_zone(tl)}

    power_up(tl)
    tl.program(geometry, zones, varied_skews(tl))
    tl.commit_untimed((0, 0, 2, tl.lane_mask))
    tl.setup(1, CTRL, 1)
    tl.hold()
    tl.start_link()
    tl.until(lambda: len(tl.line_starts) == 1)
    tl.run(2 * FRAME)

    def at_link_phase(phase):
        tl.until(lambda: tl.link_phase == phase)

    def marker_event(moves):
        """moves: for each frame, the link phase of its marker or None for none."""
        for phase in moves:
            at_link_phase(0)
            start = tl.cycle
            tl.marker_override[start] = False
            if phase is not None:
                tl.marker_override[start + phase] = True
            tl.run(FRAME)
        tl.run(3 * FRAME)

    def status_check():
        tl.read(STATUS)
        tl.write(STATUS, FRAME_ERROR)
        tl.read(STATUS)
        tl.wait_free()
        tl.run(FRAME)

    status_check()
    # early (one cycle before phase 0), late (one after), then three frames with none
    at_link_phase(FRAME - 1)
    tl.marker_override[tl.cycle] = True
    tl.marker_override[tl.cycle + 1] = False
    tl.run(4 * FRAME)
    status_check()
    marker_event([1])
    status_check()
    marker_event([None, None, None])
    status_check()
    # two at one phase; two at one phase then two at another; two, a gap at the candidate phase, one more
    marker_event([5, 5])
    marker_event([4, 4, 7, 7])
    marker_event([9, 9, None, 9])
    status_check()

    # the link moves its frame by five cycles for good: the third marker realigns every counter
    at_link_phase(0)
    moved = tl.cycle
    tl.link_phase = FRAME - 5
    tl.run(20 * FRAME)
    status_check()
    # outputs of the partitions' realignment frame reach the pins 13 cycles after its marker
    realigned = [cycle for cycle in range(moved, tl.cycle) if tl.link_history[cycle][2]][2] + 13
    tl.until(lambda: any(all(valid) for valid, _ in tl.history[realigned:]), limit=100 * FRAME, what='valid again')
    back = next(cycle for cycle in range(realigned, tl.cycle) if any(tl.history[cycle][0]))
    if back - realigned < 44 * FRAME:
        raise ScenarioError('frames: valid output %d cycles after the realignment' % (back - realigned))
    tl.run(2 * FRAME)

    # stop, move the frame again while idle, and enable within the new 42 frames
    tl.write(CTRL, 0)
    tl.until(lambda: tl.model.gen_state == 'idle', what='idle')
    tl.run(2 * FRAME)
    at_link_phase(0)
    tl.link_phase = FRAME - 7
    tl.run(3 * FRAME + 7)
    tl.read(STATUS)
    tl.write(COMMIT, 1)
    tl.write(CTRL, 1)
    restart = tl.cycle
    tl.read(CTRL)
    tl.read(STATUS)
    tl.until(lambda: tl.model.gen_state == 'prologue', limit=60 * FRAME, what='prologue')
    tl.run(2 * FRAME)
    tl.read(STATUS)
    tl.until(lambda: tl.model.gen_state == 'run', limit=60 * FRAME, what='restart')
    tl.until(lambda: any(all(valid) for valid, _ in tl.history[restart:]), limit=40 * FRAME, what='outputs')
    tl.run(ZONE)
    tl.finish()
    realigned_markers(tl)


def run_realign(tl):
    """Realignments placed against line and lane boundaries. The first falls in the last frame before the take
    that stops every lane, so that the windows take the zero of its frame before the lanes stop. They start again
    in a zone at slope 0xFFFF, in which the whole delay grows at every step but the windows, with slot_en clear,
    still shift, so the line that loads them holds no zero tap. Three more end 44, 43 and 40 frames before a line
    start, which puts a line start on the partitions' first ready frame, on the frame before and on the frame whose
    fill count differs from 44 in one bit. Every word is valid and never zero, so a zero tap beside a set slot_en
    fails the run. Last, the lines of the fill run."""
    lanes = tl.lane_mask
    # line A keeps its start delays at slope 0, line B's last zone grows them by 12 whole samples
    geometry = {0: [], 1: random_geometry(tl, (1, 40))}
    for slot in range(tl.slots):
        start = (tl.random.randint(2, 20) << 16) | tl.random.randint(16, 0xFFF0)
        geometry[0].append(geometry_word(start, tl.random.randint(-8192, 8191), tl.random.randint(-8192, 8191)))
    zones = {0: zone_word(0), 1: zone_word(0), 2: zone_word(0), 3: random_zone(tl), 4: random_zone(tl),
             5: zone_word(0xFFFF)}
    for zone in range(6, 10):
        zones[zone] = random_zone(tl)
    lines = [(0, 0, 3, lanes), (0, 3, 3, 0)] + [(1, 6 + 2 * (index % 2), 2, lanes) for index in range(10)]
    # phases of the new frame in the old one; together with the frames run they set and clear every bit
    phases = (10, 3, 8, 6)

    power_up(tl)
    tl.program(geometry, zones, varied_skews(tl))
    plan = LinePlan(tl, lines)
    plan.setup()
    tl.setup(1, CTRL, 1)
    tl.hold()
    tl.tap_watch = True
    tl.start_link(source=PhaseSource(tl, 11))

    realigned = {}
    windows = []

    # the model's windows are read only to check that the run does what it means to
    def keep_windows(tick):
        windows.extend(tap for lane in tl.model.partitions.lanes for window in lane.window for tap in window)

    # A: realignment in the last frame of its second zone, B: no lanes, C: every lane again
    move_frame(tl, realigned, 0, ZONE // FRAME + 11, phases[0])
    tl.line_hooks[2] = keep_windows
    # D: realignment at its frame 4, so that F starts on the partitions' 44th frame
    move_frame(tl, realigned, 3, 4, phases[1])
    # F: realignment at its frame 5, so that H starts one frame before the ready flag and I after it
    move_frame(tl, realigned, 5, 5, phases[2])
    # I: realignment at its frame 8, so that K starts on the partitions' 40th frame and L after the ready flag
    move_frame(tl, realigned, 8, 8, phases[3])
    plan.serve()
    tl.until(lambda: len(tl.line_starts) >= len(lines))
    tl.run(6 * FRAME)
    tl.finish()
    tl.tap_watch = False
    expect_lines(tl, lines)
    first, second, third, fourth = realigned[0], realigned[3], realigned[5], realigned[8]

    starts = tl.line_starts
    if starts[1] - 1 != first + FRAME + ZONE:
        raise ScenarioError('realign: the first realignment is not in the frame before the take')
    if not silent(tl, first + 13, starts[2] + FRAME) or not loaded(tl, starts[2]):
        raise ScenarioError('realign: lanes not stopped from the realignment to the load of line C')
    if len(windows) != 4 * tl.slots or not all(windows):
        raise ScenarioError('realign: %d window taps keep the zero of the realignment frame at the load of line C'
                            % windows.count(0))
    if (starts[5] - 1 - second != 44 * FRAME or starts[7] - 1 - third != 43 * FRAME
            or starts[10] - 1 - fourth != 40 * FRAME):
        raise ScenarioError('realign: the later realignments are not 44, 43 and 40 frames before a line start')
    if not silent(tl, second + 13, starts[5] + FRAME) or not loaded(tl, starts[5]):
        raise ScenarioError('realign: line F does not start the outputs on the 44th frame')
    if not silent(tl, third + 13, starts[8] + FRAME) or not loaded(tl, starts[8]):
        raise ScenarioError('realign: line H starts the outputs one frame early, or line I does not')
    if not silent(tl, fourth + 13, starts[11] + FRAME) or not loaded(tl, starts[11]):
        raise ScenarioError('realign: line K starts the outputs on the 40th frame, or line L does not')

    begin, cuts = fill_lines(tl)
    check_twins(tl, fill_lines, begin, cuts)


def run_resets(tl):
    """Each reset alone and both at their minimum length, in mid-traffic and in every clk_reg cycle of a
    register transfer, each followed by an access in the first cycle after it ends. Last, STATUS.realigned
    through each kind of reset."""
    low = geometry_word(0, 1, 2, 3) & FULL
    geometry = {0: random_geometry(tl, (1, 40), shared_low=low)}
    zones = {0: random_zone(tl), 1: random_zone(tl)}
    spare = 4 * tl.slots

    def value():
        return tl.random.getrandbits(64)

    power_up(tl)
    tl.program(geometry, zones, varied_skews(tl))
    tl.commit_untimed((0, 0, 2, tl.lane_mask))
    tl.setup(1, CTRL, 1)
    tl.hold()
    tl.start_link()
    tl.until(lambda: len(tl.line_starts) == 1)

    def restart():
        tl.write(NEXT_LANES, tl.lane_mask)
        tl.write(COMMIT, 1)
        tl.write(CTRL, 1)

    # core reset while a table write waits for the generator; the write is served after the reset
    tl.next_tick()
    word = spare
    stored = value()
    tl.write(GEOMETRY + 2 * word, stored & FULL)
    tl.next_tick()
    tl.run(2)
    tl.write(GEOMETRY + 2 * word + 1, stored >> 32)
    tl.run(30)
    tl.reset('core')
    restart()
    tl.table_check(GEOMETRY, word)
    tl.write_hold = stored & FULL
    tl.until(lambda: len(tl.line_starts) == 2, limit=100 * FRAME)
    tl.run(ZONE)

    # register reset alone with the host idle: the last access may not be done again
    tl.write(STATUS, FRAME_ERROR)
    tl.wait_free()
    tl.until(lambda: tl.link_phase == 0)
    tl.marker_override[tl.cycle + 4] = True
    tl.run(FRAME)
    tl.reset('reg')
    tl.read(STATUS)
    tl.write(STATUS, FRAME_ERROR)

    # register reset alone in the middle of a table write, traffic going on
    word += 1
    stored = value()
    tl.write(GEOMETRY + 2 * word, stored & FULL)
    tl.write(GEOMETRY + 2 * word + 1, stored >> 32)
    tl.run(20)
    tl.reset('reg')
    tl.table_check(GEOMETRY, word)
    tl.write_hold = stored & FULL
    tl.run(ZONE)

    # both resets in the middle of a table write
    word += 1
    stored = value()
    tl.write(GEOMETRY + 2 * word, stored & FULL)
    tl.write(GEOMETRY + 2 * word + 1, stored >> 32)
    tl.run(40)
    tl.reset('both')
    tl.table_check(GEOMETRY, word)
    tl.write_hold = stored & FULL
    tl.read(CTRL)
    tl.read(STATUS)

    # a reset of each kind in each clk_reg cycle of a table write; the link is quiet so that it packs
    tl.markers = False
    tl.source = tl.idle_source

    # a read raised during a core reset, with the release in every core cycle of a clk_reg period
    for phase in range(8):
        tl.access(0, ID, host=HOST_REFERENCE)
        tl.wait_free()
        tl.run((phase - tl.cycle - CORE_RESET_CYCLES) % 6)
        tl.reset('core', held=True)
        tl.wait_free()

    for kind, first in (('core', 0), ('reg', 3), ('both', 1)):
        for offset in range(first, 96, 6):
            word += 1
            stored = value()
            tl.wait_free()
            tl.write(GEOMETRY + 2 * word, stored & FULL)
            tl.write(GEOMETRY + 2 * word + 1, stored >> 32)
            tl.run(offset)
            tl.reset(kind)
            tl.table_check(GEOMETRY, word)
            tl.write_hold = stored & FULL
            tl.read(ID)

    # REVISION and ID after each kind of reset: read in the first cycle after it with the host idle, then
    # with a REVISION read in flight at points across the handshake, which the reset makes the first access
    # after it. Last, REVISION reads held through a core reset, each after a reference read of REVISION.
    reads = []
    for kind, first in (('core', 0), ('reg', 5), ('both', 9)):
        tl.wait_free()
        tl.reset(kind)
        index = tl.read(REVISION)
        if tl.accesses[index]['issue'] != tl.release:
            raise ScenarioError('resets: the REVISION read after a %s reset does not start as it ends' % kind)
        reads.append((index, FULL, REVISION_VALUE))
        reads.append((tl.read(ID), FULL, ID_BASE + tl.lanes_per_group))
        for offset in range(first, ACK_RETURN, 14):
            tl.wait_free()
            reads.append((tl.read(REVISION), FULL, REVISION_VALUE))
            tl.run(offset)
            tl.reset(kind)
            reads.append((tl.read(ID), FULL, ID_BASE + tl.lanes_per_group))
    for phase in range(6):
        reads.append((tl.access(0, REVISION, host=HOST_REFERENCE), FULL, REVISION_VALUE))
        tl.wait_free()
        tl.run((phase - tl.cycle - CORE_RESET_CYCLES) % 6)
        tl.reset('core', held=True, held_addr=REVISION)
        reads.append((len(tl.accesses) - 1, FULL, REVISION_VALUE))
        tl.wait_free()

    # one marker two cycles after a core reset ends, then none for a line and a half. The top takes it,
    # while the partitions are still in reset, so that they count phase 0 from their own first cycle,
    # one cycle off the top's, and never take a zone tick. Their outputs stay low through the prologue
    # and two lines, until the markers return and realign them
    tl.wait_free()
    tl.source = tl.random_source
    tl.until(lambda: tl.link_phase == (-CORE_RESET_CYCLES - 2) % FRAME)
    tl.marker_override[tl.cycle + CORE_RESET_CYCLES + 2] = True
    tl.reset('core')
    tl.write(NEXT_LANES, tl.lane_mask)
    tl.write(COMMIT, 1)
    tl.write(CTRL, 1)
    before = len(tl.line_starts)
    tl.until(lambda: len(tl.line_starts) >= before + 2 and tl.cycle >= tl.line_starts[-1] + ZONE,
             limit=100 * FRAME, what='lines without markers')
    resumed = tl.until(lambda: tl.link_phase == 0)
    tl.markers = True
    tl.until(lambda: tl.line_starts[-1] >= resumed + 44 * FRAME, limit=100 * FRAME, what='a line after the markers')
    tl.run(ZONE)
    tl.write(CTRL, 0)
    tl.until(lambda: tl.model.gen_state == 'idle', what='idle')
    tl.finish()
    back = next((cycle for cycle in range(tl.release, tl.cycle) if any(tl.history[cycle][0])), None)
    ready = [start for start in tl.line_starts if start >= resumed + 44 * FRAME]
    if tl.line_starts[before] > resumed or back is None or back != ready[0] + 12:
        raise ScenarioError('resets: outputs after the lone marker do not return with the first line after '
                            'the partitions are ready again')
    if not all(all(tl.history[cycle][0]) for cycle in range(back, back + ZONE)):
        raise ScenarioError('resets: not every output is valid from cycle %d' % back)
    expect_reads(tl, reads)
    realigned_resets(tl)


def run_regport(tl):
    """Register map, reset values, unlisted addresses, the half-word table protocol and table accesses while
    the generator runs. Last, STATUS.realigned written and read around the cycle in which it is set."""
    power_up(tl)
    reads = [(tl.setup(0, ID), FULL, ID_BASE + tl.lanes_per_group), (tl.setup(0, REVISION), FULL, REVISION_VALUE)]
    for addr in (CTRL, STATUS, COMMIT, NEXT_SET, NEXT_FIRST, NEXT_COUNT, NEXT_LANES, LINE):
        tl.setup(0, addr)
    for lane in range(tl.lanes):
        tl.setup(0, skew_register(lane))
    for addr in [NEXT_SET, NEXT_FIRST, NEXT_COUNT, NEXT_LANES] + [skew_register(lane) for lane in range(tl.lanes)]:
        tl.setup(1, addr, FULL)
        tl.setup(0, addr)
        tl.setup(1, addr, 0x5A5A5A5A)
        tl.setup(0, addr)
        tl.setup(1, addr, 0)
        tl.setup(0, addr)
    tl.hold()

    # back to back: each request rises in the clk_reg cycle in which the host sees reg_ack fall
    tl.setup(0, ID)
    for addr in [NEXT_SET, NEXT_FIRST, NEXT_LANES] + [skew_register(lane) for lane in range(0, tl.lanes, 3)]:
        tl.setup(1, addr, tl.random.getrandbits(32), host=HOST_FOLLOW)
        tl.setup(0, addr, host=HOST_FOLLOW)
        tl.setup(0, ID, host=HOST_FOLLOW)
    tl.hold()

    # ID and REVISION are read-only, also back to back with writes of ones and zeros between the reads
    reads.append((tl.setup(0, REVISION), FULL, REVISION_VALUE))
    for addr in (ID, REVISION):
        for value in (FULL, 0, ~REVISION_VALUE & FULL):
            tl.setup(1, addr, value, host=HOST_FOLLOW)
            reads.append((tl.setup(0, REVISION, host=HOST_FOLLOW), FULL, REVISION_VALUE))
            reads.append((tl.setup(0, ID, host=HOST_FOLLOW), FULL, ID_BASE + tl.lanes_per_group))
    tl.hold()
    tl.setup(1, NEXT_COUNT, 2)
    tl.setup(1, CTRL, FULL)
    tl.setup(0, CTRL)
    tl.setup(1, CTRL, 0)
    tl.setup(0, CTRL)
    tl.setup(1, COMMIT, 0)
    tl.setup(0, STATUS)
    tl.hold()

    # LINE is read-only and reads 0 while idle
    unlisted = [LINE, 0x0012, 0x0018, 0x001F, 0x00FF, 0x0800, 0x0FFF, GEOMETRY + 2 * TABLE_WORDS, 0x1FFF,
                ZONES + 2 * TABLE_WORDS, 0x2FFF, 0x3000, 0x4000, 0x8000, 0xFFFF]
    for addr in unlisted:
        tl.setup(1, addr, FULL)
        tl.setup(0, addr)
    # a write past the table may not reach the holding register
    tl.setup(1, GEOMETRY + 6, 0x13579BDF)
    tl.setup(1, GEOMETRY + 2 * TABLE_WORDS, 0xDEADBEEF)
    tl.setup(1, GEOMETRY + 7, 0x02468ACE)
    tl.setup(0, GEOMETRY + 6)
    tl.setup(0, GEOMETRY + 2 * TABLE_WORDS + 1)
    tl.setup(0, GEOMETRY + 7)
    tl.hold()

    # STATUS: read-only bits ignore writes, W1C bits clear only where written
    tl.setup(1, STATUS, FULL)
    tl.setup(0, STATUS)
    tl.setup(1, NEXT_COUNT, 0)
    tl.setup(1, COMMIT, 1)
    tl.setup(0, STATUS)
    tl.setup(1, STATUS, PENDING | FRAME_ERROR | TABLE_ERROR | LOCKED | RUNNING)
    tl.setup(0, STATUS)
    tl.setup(1, STATUS, COMMIT_ERROR)
    tl.setup(0, STATUS)
    tl.setup(1, NEXT_COUNT, 2)
    tl.setup(1, COMMIT, 0)
    tl.setup(0, STATUS)
    tl.hold()

    # every address bit of both tables
    words = [0, 1, 2, 4, 8, 16, 32, 64, 128, 256, 511, 510]
    patterns = {}
    for base in (GEOMETRY, ZONES):
        for word in words:
            patterns[(base, word)] = tl.random.getrandbits(64)
            tl.table_write(base, word, patterns[(base, word)], timed=False)
        tl.setup(1, base + 2 * 3, 0xFFFFFFFF)
        tl.setup(1, base + 2 * 3 + 1, 0x00000000)
        tl.setup(1, base + 2 * 5, 0x00000000)
        tl.setup(1, base + 2 * 5 + 1, 0xFFFFFFFF)
        tl.write_hold = 0
    for base in (GEOMETRY, ZONES):
        for word in words + [3, 5]:
            tl.table_check(base, word, timed=False)
    # the holding registers serve both tables, and a high-half read ignores its word address
    # (word 9 of the geometry table is written first: a netlist simulation starts the macros random)
    tl.table_write(GEOMETRY, 9, 0x3C3C3C3CC3C3C3C3, timed=False)
    tl.setup(1, GEOMETRY + 2 * 9, 0xA5A5F00F)
    tl.setup(1, ZONES + 2 * 9 + 1, 0x0FF05A5A)
    tl.setup(0, ZONES + 2 * 9)
    tl.setup(0, GEOMETRY + 2 * 300 + 1)
    tl.setup(0, ZONES + 2 * 9 + 1)
    tl.setup(0, GEOMETRY + 2 * 9)
    tl.setup(0, ZONES + 2 * 9)
    tl.setup(0, GEOMETRY + 2 * 9 + 1)
    tl.write_hold = 0xA5A5F00F
    tl.hold()

    # the holding registers keep their contents through a core reset
    tl.setup(1, GEOMETRY + 2 * 20, 0x11112222)
    tl.setup(0, ZONES + 2 * 1)
    tl.hold()
    tl.reset('core')
    tl.run(LAND_AFTER_RESET)
    tl.setup(0, GEOMETRY + 2 * 77 + 1)
    tl.setup(1, GEOMETRY + 2 * 20 + 1, 0x33334444)
    tl.setup(0, GEOMETRY + 2 * 20)
    tl.setup(0, GEOMETRY + 2 * 20 + 1)
    tl.write_hold = 0x11112222
    tl.hold()

    # table accesses while the generator reads the same tables
    low = geometry_word(0, 9, 8, 7) & FULL
    geometry = {0: random_geometry(tl, (1, 40), shared_low=low)}
    zones = {0: random_zone(tl), 1: random_zone(tl)}
    tl.program(geometry, zones, varied_skews(tl))
    tl.commit_untimed((0, 0, 2, tl.lane_mask))
    tl.setup(1, CTRL, 1)
    tl.hold()
    tl.start_link()
    tl.until(lambda: len(tl.line_starts) == 1)
    tl.read(STATUS)
    for slot in (0, 1, 47, 95):
        tl.table_check(GEOMETRY, slot)
    tl.table_check(ZONES, 0)
    tl.table_check(ZONES, 1)
    for word in (3 * tl.slots + 5, 4 * tl.slots + 17):
        tl.table_write(GEOMETRY, word, tl.random.getrandbits(64))
        tl.table_check(GEOMETRY, word)
    tl.table_write(ZONES, 400, tl.random.getrandbits(64))
    tl.table_check(ZONES, 400)
    tl.read(STATUS)
    reads.append((tl.read(REVISION), FULL, REVISION_VALUE))
    reads.append((tl.read(ID), FULL, ID_BASE + tl.lanes_per_group))
    tl.finish()
    expect_reads(tl, reads)
    realigned_access(tl)


def run_random(tl):
    """Random settings, traffic with invalid words and stray markers, ended at a random point by a reset of
    a random kind; the state that follows must match the model from the first cycle."""
    lanes = tl.lane_mask
    # the tables keep their contents through the resets, so each segment writes one new set
    written = []
    for segment in range(4):
        if segment == 0:
            power_up(tl)
        geometry_set = tl.random.choice([index for index in range(tl.sets) if index not in written[-1:]])
        other_set = tl.random.choice(written) if written else (geometry_set + 1) % tl.sets
        geometry = {geometry_set: random_geometry(tl, (0, 63), shared_low=tl.random.getrandbits(32))}
        if not written:
            geometry[other_set] = random_geometry(tl, (0, 63), shared_low=tl.random.getrandbits(32))
            written.append(other_set)
        written.append(geometry_set)
        first = tl.random.randrange(0, 500)
        other_first = tl.random.randrange(0, 500)
        zones = {}
        for zone in list(range(first, first + 4)) + list(range(other_first, other_first + 4)):
            zones[zone] = random_zone(tl)
        skews = [tl.random.getrandbits(9) for _ in range(tl.lanes)]
        lines = []
        for index in range(6):
            chosen = (geometry_set, first) if index % 2 == 0 else (other_set, other_first)
            lines.append((chosen[0], chosen[1], tl.random.randint(2, 4), tl.random.randint(1, lanes)))
        tl.program(geometry, zones, skews)
        # stray markers set frame_error at cycles that the accesses do not see exactly
        plan = LinePlan(tl, lines, poll_mask=FULL & ~FRAME_ERROR)
        plan.setup()
        tl.setup(1, CTRL, 1)
        tl.hold()
        invalid = tl.random.choice((0.0, 0.05, 0.3))

        def source(lane, frame, phase, invalid=invalid):
            bit = 0 if tl.samples.random() < invalid else 1
            return bit, tl.samples.randint(-2048, 2047)

        tl.start_link(phase=tl.random.randrange(FRAME), source=source)
        stop = tl.cycle + tl.random.randint(30 * FRAME, 45 * FRAME + 6 * ZONE)
        stray = tl.cycle + tl.random.randint(50 * FRAME, 60 * FRAME)
        while stray < stop - 4 * FRAME:
            tl.marker_override[stray] = True
            stray += tl.random.randint(8 * FRAME, 30 * FRAME)
        plan.poll = tl.random.random() < 0.5
        plan.serve(until=stop)
        if tl.cycle < stop:
            tl.run(stop - tl.cycle)
        kind = ('core', 'both', 'reg', 'core')[segment]
        tl.read(ID)
        tl.run(tl.random.randint(0, 40))
        if kind == 'reg':
            tl.reset('reg')
            tl.read(STATUS, FULL & ~FRAME_ERROR)
            tl.read(CTRL)
            tl.run(tl.random.randint(2 * ZONE, 4 * ZONE))
            kind = 'core'
        # the link stops its markers with the reset, so that the next setup finds the counters unlocked
        tl.markers = False
        tl.reset(kind, tl.random.randint(CORE_RESET_CYCLES, 2 * CORE_RESET_CYCLES) if kind == 'core' else None)
        tl.read(NEXT_LANES)
        tl.wait_free()
        tl.run(LAND_AFTER_RESET)
    tl.finish()


def take_ahead(tl):
    """The cycle of the next take."""
    for cycle, take in tl.upcoming_ticks(4):
        if take:
            return cycle
    raise ScenarioError('%s: no take within four zone ticks' % tl.name)


def run_repeat(tl):
    """Takes that find a commit and takes that repeat the ending line, with STATUS.repeated read and cleared
    around them. A write-one-to-clear of repeated, a read of STATUS and a COMMIT are each placed in the exact
    cycle of a take, and in the cycle after or before it."""
    low = geometry_word(0, 21, -13, 8) & FULL
    geometry = {0: random_geometry(tl, (1, 40), shared_low=low), 1: random_geometry(tl, (1, 40), shared_low=low)}
    zones = {zone: random_zone(tl) for zone in range(16)}
    lanes = tl.lane_mask
    line_a = (0, 0, 3, lanes)
    line_b = (0, 3, 3, lanes)
    line_c = (1, 6, 3, lanes)
    line_d = (1, 9, 3, 0x5A & lanes)
    line_e = (1, 12, 3, 0x5A & lanes)
    line_f = (0, 12, 3, lanes)
    reads = []
    plain = LOCKED | RUNNING

    def read_status(value):
        reads.append((tl.read(STATUS), FULL, value))

    def exact_status(cycle, value):
        reads.append((tl.exact(0, STATUS, cycle), FULL, value))

    power_up(tl)
    tl.program(geometry, zones, varied_skews(tl))
    tl.commit_untimed(line_a)
    tl.setup(1, NEXT_FIRST, line_b[1])
    tl.setup(1, CTRL, 1)
    tl.hold()
    tl.start_link()

    # take 2 finds B committed in time
    tl.after_take(1)
    tl.write(COMMIT, 1)
    read_status(plain | PENDING)

    # take 3 finds nothing: B repeats, and C is committed late
    tl.after_take(2)
    read_status(plain)
    tl.write(NEXT_SET, line_c[0])
    tl.write(NEXT_FIRST, line_c[1])
    tl.after_take(3)
    tl.write(COMMIT, 1)
    read_status(plain | PENDING | REPEATED)
    tl.write(STATUS, REPEATED)
    tl.after_take(4)
    read_status(plain)
    tl.write(NEXT_FIRST, line_d[1])

    # the clear in the cycle of take 5 loses to the set, the clear a cycle after take 6 wins, and a clear
    # of the other flags leaves it
    tl.exact(1, STATUS, take_ahead(tl), REPEATED)
    read_status(plain | REPEATED)
    tl.write(STATUS, FULL & ~REPEATED)
    read_status(plain | REPEATED)
    tl.exact(1, STATUS, take_ahead(tl) + 1, REPEATED)
    read_status(plain)

    # reads in the cycle of take 7 and a cycle after take 8
    exact_status(take_ahead(tl), plain)
    read_status(plain | REPEATED)
    tl.write(STATUS, REPEATED)
    tl.write(NEXT_LANES, line_d[3])
    exact_status(take_ahead(tl) + 1, plain | REPEATED)

    # a COMMIT in the cycle of take 9, which finds pending clear: C repeats once more and D waits for take 10
    tl.exact(1, COMMIT, take_ahead(tl), 1)
    read_status(plain | PENDING | REPEATED)
    tl.write(STATUS, REPEATED)
    tl.write(NEXT_FIRST, line_e[1])

    # a COMMIT in the cycle of take 10, which takes D: E waits for take 11
    tl.exact(1, COMMIT, take_ahead(tl), 1)
    read_status(plain | PENDING)
    tl.write(NEXT_SET, line_f[0])
    tl.write(NEXT_LANES, line_f[3])

    # a COMMIT in the cycle before take 12 is taken by it
    tl.after_take(11)
    tl.exact(1, COMMIT, take_ahead(tl) - 1, 1)
    read_status(plain)

    # the stopping take leaves repeated clear
    tl.write(CTRL, 0)
    exact_status(take_ahead(tl) + 1, plain)
    tl.until(lambda: tl.model.gen_state == 'idle', what='idle')
    read_status(LOCKED)
    tl.finish()

    expect_lines(tl, [line_a, line_b, line_b, line_c, line_c, line_c, line_c, line_c, line_c, line_d, line_e,
                      line_f, line_f[:3] + (0,)])
    expect_reads(tl, reads)


def run_linecount(tl):
    """LINE through idle, wait, the prologue and 18 lines, across two stops and restarts and a core reset,
    with reads of LINE and STATUS placed in the exact cycles of zone ticks, takes and line starts."""
    low = geometry_word(0, -4, 17, 300) & FULL
    geometry = {0: random_geometry(tl, (1, 40), shared_low=low)}
    zones = {zone: random_zone(tl) for zone in range(5)}
    lanes = tl.lane_mask
    reads = []
    plain = LOCKED | RUNNING

    def read(addr, value, mask=FULL):
        reads.append((tl.read(addr, mask), mask, value))

    def exact_read(addr, cycle, value):
        reads.append((tl.exact(0, addr, cycle), FULL, value))

    def ticks(count=ZONE):
        return [cycle for cycle, _ in tl.upcoming_ticks(count)]

    power_up(tl)
    tl.program(geometry, zones, varied_skews(tl))
    reads.append((tl.setup(0, LINE), FULL, 0))
    tl.setup(1, LINE, FULL)
    reads.append((tl.setup(0, LINE), FULL, 0))
    tl.commit_untimed((0, 0, 3, lanes))
    tl.setup(1, NEXT_FIRST, 2)
    tl.setup(1, CTRL, 1)
    tl.hold()
    tl.start_link()

    # lines 0 to 4 have three zones: a start, a middle tick and a take. The reads of running a cycle after
    # this prologue's tick and in the cycle of the second prologue's tick fix the landing of a paused access
    read(LINE, 0)
    read(STATUS, LOCKED | PENDING)
    prologue, start, middle, take = ticks(4)
    exact_read(STATUS, prologue + 1, plain)
    exact_read(LINE, start, 0)
    tl.write(COMMIT, 1)
    exact_read(STATUS, take, plain | PENDING)

    # line 1 is committed, line 2 repeats it
    start, middle, take = ticks(3)
    exact_read(LINE, start + 1, 2)
    exact_read(LINE, middle, 2)
    exact_read(STATUS, take + 1, plain | REPEATED)
    tl.write(STATUS, REPEATED)
    start, middle, take = ticks(3)
    exact_read(LINE, middle, 3)
    exact_read(STATUS, take, plain)
    start, middle, take = ticks(3)
    exact_read(LINE, start, 3)
    exact_read(STATUS, middle, plain | REPEATED)
    exact_read(LINE, take, 4)
    tl.write(LINE, FULL)
    tl.write(NEXT_COUNT, 2)
    tl.write(COMMIT, 1)

    # lines 5 to 16, of two zones, counted mid-line
    for count in range(6, 18):
        started = len(tl.line_starts)
        tl.until(lambda: len(tl.line_starts) > started, what='line start')
        read(LINE, count)

    # the stop: the count holds until the tick that returns to idle
    tl.exact(1, CTRL, take_ahead(tl) + FRAME, 0)
    stop = ticks()
    exact_read(STATUS, stop[-2], plain | REPEATED)
    exact_read(LINE, stop[-1], 18)
    tl.until(lambda: tl.model.gen_state == 'idle', what='idle')
    read(LINE, 0)

    # a frame move while idle makes the restart wait 42 frames and sets realigned. The prologue's take finds
    # nothing committed and sets repeated
    tl.until(lambda: tl.link_phase == 0)
    tl.link_phase = FRAME - 4
    tl.run(3 * FRAME + 4)
    tl.write(STATUS, REPEATED | FRAME_ERROR | REALIGNED)
    tl.write(CTRL, 1)
    read(LINE, 0)
    read(STATUS, LOCKED)
    prologue, start = ticks(2)
    exact_read(STATUS, prologue, LOCKED)
    exact_read(LINE, start + 1, 1)
    read(STATUS, plain | REPEATED)
    tl.write(CTRL, 0)
    stop = ticks()
    exact_read(LINE, stop[-1] + 1, 0)
    tl.until(lambda: tl.model.gen_state == 'idle', what='idle')
    read(STATUS, LOCKED | REPEATED)

    # a core reset in the last zone of line 1 of a third start clears both. With the frame counter locked the
    # prologue starts at the next frame, so the enable is placed exactly
    tl.exact(1, CTRL, max(tl.cycle, tl.master_free) + PAUSE_LAND, 1)
    tl.until(lambda: tl.model.line_count == 2 and tl.model.line_last_zone, what='the take of line 1')
    tl.wait_free()
    tl.run(FRAME)
    tl.reset('core')
    read(LINE, 0)
    read(STATUS, 0, REPEATED | RUNNING)
    tl.finish()

    expect_reads(tl, reads)


def run_size1(tl):
    """One lane a group: lines over two sets, one of them the highest that NEXT_SET reaches."""
    low = geometry_word(0, 11, 12, 13) & FULL
    geometry = {0: random_geometry(tl, (1, 40), shared_low=low), 7: random_geometry(tl, (1, 40), shared_low=low)}
    zones = {zone: random_zone(tl) for zone in range(4)}
    lines = [(7, 0, 2, 0b1111), (0, 2, 2, 0b1011), (7, 1, 2, 0b0111)]
    power_up(tl)
    reads = [(tl.setup(0, ID), FULL, ID_BASE + 1), (tl.setup(0, REVISION), FULL, REVISION_VALUE)]
    tl.program(geometry, zones, varied_skews(tl))
    plan = LinePlan(tl, lines)
    plan.setup()
    tl.setup(1, CTRL, 1)
    tl.hold()
    ramps = Ramps(tl)
    tl.start_link(source=ramps.source)
    plan.serve()
    tl.until(lambda: len(tl.line_starts) >= len(lines))
    reads.append((tl.read(REVISION), FULL, REVISION_VALUE))
    reads.append((tl.read(ID), FULL, ID_BASE + 1))
    tl.run(6 * FRAME)
    tl.finish()
    expect_lines(tl, lines)
    expect_reads(tl, reads)
    check_lines(tl, ramps, lines, geometry, zones)


def run_size3(tl):
    """Three lanes a group: a table access while the generator is not idle completes at once with
    table_error, reads zero and writes nothing. The skews of lanes 8 to 11 sit above LINE."""
    low = geometry_word(0, -5, 6, -7) & FULL
    geometry = {2: random_geometry(tl, (1, 40), shared_low=low)}
    zones = {zone: random_zone(tl) for zone in range(3)}
    lines = [(2, 0, 2, tl.lane_mask), (2, 1, 2, 0b101010101010)]
    power_up(tl)
    identity = [(tl.setup(0, ID), FULL, ID_BASE + 3), (tl.setup(0, REVISION), FULL, REVISION_VALUE)]
    tl.program(geometry, zones, varied_skews(tl))
    # the words from LINE up to SKEW 8 ignore writes, so the skews written above must stay
    for addr in range(LINE, skew_register(8)):
        tl.setup(1, addr, FULL)
    reads = identity + [(tl.setup(0, addr), FULL, REVISION_VALUE if addr == REVISION else 0)
                        for addr in range(LINE, skew_register(8))]
    reads += [(tl.setup(0, skew_register(lane)), FULL, tl.skews[lane]) for lane in range(8, 12)]
    plan = LinePlan(tl, lines)
    plan.setup()
    tl.setup(1, CTRL, 1)
    tl.hold()
    # in wait the table is already refused
    tl.setup(0, GEOMETRY + 2 * 300)
    tl.setup(0, STATUS)
    tl.setup(1, STATUS, TABLE_ERROR)
    tl.setup(0, STATUS)
    tl.hold()
    ramps = Ramps(tl)
    tl.start_link(source=ramps.source)
    plan.poll = True
    plan.serve()
    tl.until(lambda: len(tl.line_starts) >= 1)
    tl.run(FRAME)
    reads.append((tl.read(LINE), FULL, 1))
    reads.append((tl.read(REVISION), FULL, REVISION_VALUE))
    reads.append((tl.read(ID), FULL, ID_BASE + 3))
    tl.read(GEOMETRY + 2 * (2 * tl.slots + 1))
    tl.read(STATUS)
    tl.write(STATUS, TABLE_ERROR)
    tl.write(ZONES + 2 * 2, 0x01234567)
    tl.write(ZONES + 2 * 2 + 1, 0x89ABCDEF)
    tl.read(STATUS)
    tl.until(lambda: len(tl.line_starts) >= 2)
    tl.write(CTRL, 0)
    tl.until(lambda: tl.model.gen_state == 'idle', limit=10 * ZONE, what='idle')
    tl.run(FRAME)
    tl.table_check(ZONES, 2)
    tl.table_check(GEOMETRY, 2 * tl.slots + 1)
    tl.read(STATUS)
    tl.finish()
    expect_lines(tl, lines)
    expect_reads(tl, reads)
    check_lines(tl, ramps, lines, geometry, zones)


def run_restart(tl):
    """Lane 7 is off in the line that ends with a stop; a new enable with every lane must not let its
    outputs rise before line 0, although the stop line sent it loads. Eleven more stops are cut by a realignment
    inside the stop line's zone frame, at each phase but 0, so that only the slots before the cut take their
    loads there and the realignment drops the others' loads. In the last stop the realignment falls in the
    frame of the stopping take, before the stop line's loads arrive, so that no lane runs when they do and each
    is dropped at its slot's phase in the next frame. After each of these stops the enable lands in the
    frame before the partitions are ready again, so that the prologue starts on their first ready frame, where a
    kept load would raise the outputs a zone early."""
    low = geometry_word(0, 3, 4, 5) & FULL
    geometry = {0: random_geometry(tl, (1, 30), shared_low=low)}
    zones = {zone: random_zone(tl) for zone in range(4)}
    lines = [(0, 0, 2, 0xFF), (0, 2, 2, 0x7F)]
    power_up(tl)
    tl.program(geometry, zones, varied_skews(tl))
    plan = LinePlan(tl, lines)
    plan.setup()
    tl.setup(1, CTRL, 1)
    tl.hold()
    tl.start_link()
    plan.serve()
    tl.until(lambda: len(tl.line_starts) >= 2)
    tl.run(2 * FRAME)
    tl.write(CTRL, 0)
    tl.until(lambda: tl.model.gen_state == 'idle', what='idle')
    tl.run(2 * FRAME)
    # a frame move while idle makes the new start wait for the 42-frame count, whatever the landing cycle
    tl.until(lambda: tl.link_phase == 0)
    tl.link_phase = FRAME - 5
    tl.run(3 * FRAME + 5)
    tl.write(NEXT_LANES, 0xFF)
    tl.write(COMMIT, 1)
    tl.write(CTRL, 1)
    restart = tl.cycle
    tl.until(lambda: tl.model.gen_state == 'prologue', limit=60 * FRAME)
    tl.until(lambda: len(tl.line_starts) >= 4, limit=60 * FRAME)
    line0 = tl.line_starts[3]
    tl.run(3 * FRAME)
    first = [next((c for c in range(restart, tl.cycle) if tl.history[c][0][lane]), None) for lane in range(tl.lanes)]
    if None in first or len(set(first)) != 1 or first[0] < line0:
        raise ScenarioError('restart: outputs after the new enable do not all rise with line 0 (%s, line 0 at %d)'
                            % (first, line0))

    def restart_from(stop, realigned):
        """Enables the generator again after a stop, in the top's 43rd frame after the realignment whose marker
        is at realigned, and checks that the outputs stay low until line 0."""
        tl.exact(1, CTRL, realigned + 1 + 43 * FRAME + 5, 1)
        tl.until(lambda: tl.model.gen_state == 'prologue', limit=60 * FRAME, what='prologue')
        prologue = tl.takes[-1]
        if prologue - 1 - realigned != 44 * FRAME:
            raise ScenarioError('restart: the prologue at %d is not on the 44th frame after the realignment' % prologue)
        # the model's ready flag is read only to check that the run does what it means to
        tl.until(lambda: tl.model.partitions.zone_frame, what='prologue zone frame')
        if tl.model.partitions.counter.aligned_frames < 44:
            raise ScenarioError('restart: the partitions are not ready in the prologue at %d' % prologue)
        starts = len(tl.line_starts)
        tl.until(lambda: len(tl.line_starts) > starts, limit=30 * FRAME, what='line 0')
        line0 = tl.line_starts[-1]
        tl.run(ZONE + 2 * FRAME)
        for cycle in range(stop + 12, line0 + 12):
            if any(tl.history[cycle][0]):
                raise ScenarioError('restart: an output is valid at cycle %d, before line 0 (prologue at %d)'
                                    % (cycle, prologue))
        if not all(all(tl.history[cycle][0]) for cycle in range(line0 + 12, line0 + 12 + ZONE)):
            raise ScenarioError('restart: not every output is valid from line 0 at %d' % line0)
        return prologue

    # eleven more stops, each cut by a realignment that the link's frame move puts at one of the phases 1 to
    # 11 of the stop line's zone frame. The slots from that phase on have not taken the stop line's loads, and
    # the realignment drops them, so no output may rise before line 0 of the next start
    for cut in range(1, FRAME):
        tl.write(CTRL, 0)
        tl.run(LAND + SPREAD + 1)
        takes = len(tl.takes)
        tl.until(lambda: len(tl.takes) > takes, what='stopping take')
        stop = tl.takes[-1] + ZONE
        tl.link_moves[stop - 1 - 2 * FRAME] = FRAME - cut
        tl.until(lambda: tl.model.gen_state == 'idle', what='idle')
        tl.run(4 * FRAME)
        if tl.line_starts[-1] != stop:
            raise ScenarioError('restart: the stop line does not start at cycle %d' % stop)
        # the model's load flags are read only to check that the run does what it means to
        kept = [[tl.model.partitions.lanes[lane].load[SLOT_OF_PHASE[phase]] for phase in range(FRAME)]
                for lane in range(tl.lanes)]
        if any(any(loads) for loads in kept):
            raise ScenarioError('restart: loads are left after the realignment at phase %d' % cut)
        restart_from(stop, stop - 1 + cut)

    # in the last stop the realignment falls at phase 6 of the stopping take's frame, after the lanes have
    # taken their enable requests low, and clears every slot_en, so no lane runs from there. The stop line's
    # loads all arrive after it, and each is dropped at its slot's phase in the frame after it arrives, so none
    # is left for a prologue that is ready
    tl.after_take(len(tl.takes) + 1)
    tl.write(CTRL, 0)
    starts = len(tl.line_starts)
    tl.until(lambda: len(tl.line_starts) > starts, what='line before the stop')
    take = tl.line_starts[-1] + ZONE
    tl.link_moves[take - 1 - 2 * FRAME] = FRAME - 6
    realigned = take + 5
    tl.run(take + 1 - tl.cycle)
    # the model's lane state is read only to check that the run does what it means to
    lanes = tl.model.partitions.lanes
    arrived = []

    def stop_tick():
        arrived.append(any(any(lane.load) and not lane.running for lane in lanes))
        return tl.is_tick()

    tl.step()
    stop = tl.until(stop_tick, what='stop') - 1
    if tl.takes[-1] != take or tl.line_starts[-1] != stop:
        raise ScenarioError('restart: the stopping take is not at cycle %d' % take)
    if not any(arrived) or any(lane.running or any(lane.load) for lane in lanes):
        raise ScenarioError('restart: no load reaches a lane that does not run, or a lane runs or holds a load at '
                            'the stop after the realignment')
    tl.until(lambda: tl.model.gen_state == 'idle', what='idle')
    tl.run(4 * FRAME)
    if any(any(lane.load) for lane in lanes):
        raise ScenarioError('restart: loads are left after a stop that no lane runs')
    restart_from(stop, realigned)
    tl.finish()


def realignment(tl, shift, before=0):
    """Moves the link's frame by shift cycles at a link phase 0, leaving room for an exact access placed the
    given cycles before the realignment. Returns the cycle in which the top takes the third moved marker."""
    tl.wait_free()
    start = max(tl.cycle, tl.cycle + before + PAUSE_LAND - shift - 2 * FRAME - 1)
    start += (-(tl.link_phase + start - tl.cycle)) % FRAME
    tl.link_moves[start] = FRAME - shift
    return start + shift + 2 * FRAME + 1


def quiet_start(tl):
    """Both resets after the run before, the generator left idle, and a first lock at phase 6 of the top's
    counter."""
    tl.wait_free()
    tl.markers = False
    power_up(tl)
    index = tl.setup(0, STATUS)
    tl.hold()
    tl.until(lambda: tl.model.phase == 4)
    tl.start_link()
    tl.run(2 * FRAME)
    return index


def realigned_markers(tl):
    """STATUS.realigned is set by a marker that the top takes while it is locked, in the same cycle as
    frame_error, and not by the first lock after reset nor by misplaced markers that are not taken. Reads
    placed in the cycle of the realignment and the cycle after it."""
    reads = [(quiet_start(tl), FULL, 0)]

    def read_status(value):
        reads.append((tl.read(STATUS), FULL, value))

    def clear(value):
        tl.write(STATUS, value)
        read_status(LOCKED)

    read_status(LOCKED)

    # misplaced markers that are never taken: one at phase 5; two at phase 7 and then none; two at phase 5
    # ended by one at phase 0; two at phase 3 ended by one at phase 9; two at phase 4 and two at phase 7
    cases = (({5}, ()), ({7, 19}, (12, 24)), ({5, 17}, (12,)), ({3, 15, 21}, (12, 24)),
             ({4, 16, 31, 43}, (12, 24, 36)))
    for extra, missing in cases:
        tl.wait_free()
        base = tl.cycle + (-tl.link_phase) % FRAME
        for offset in missing:
            tl.marker_override[base + offset] = False
        for offset in extra:
            tl.marker_override[base + offset] = True
        tl.run(base + 5 * FRAME - tl.cycle)
        read_status(LOCKED | FRAME_ERROR)
        clear(FRAME_ERROR)

    # a clear of frame_error in the cycle before the third marker is taken: both bits are set again by it
    cycle = realignment(tl, 3, before=1)
    tl.exact(1, STATUS, cycle - 1, FRAME_ERROR)
    read_status(LOCKED | FRAME_ERROR | REALIGNED)
    tl.write(STATUS, REALIGNED)
    read_status(LOCKED | FRAME_ERROR)
    clear(FRAME_ERROR)

    # a read in the cycle of the realignment sees the bit clear, the next read sees it set
    for shift in (8, 1, 11):
        cycle = realignment(tl, shift)
        reads.append((tl.exact(0, STATUS, cycle), FULL, LOCKED | FRAME_ERROR))
        read_status(LOCKED | FRAME_ERROR | REALIGNED)
        clear(FRAME_ERROR | REALIGNED)

    # a read in the cycle after it sees the bit set
    for shift in (6, 10):
        cycle = realignment(tl, shift)
        reads.append((tl.exact(0, STATUS, cycle + 1), FULL, LOCKED | FRAME_ERROR | REALIGNED))
        clear(FRAME_ERROR | REALIGNED)

    # two realignments without a clear between them keep it set
    realignment(tl, 2)
    tl.run(4 * FRAME)
    realignment(tl, 9)
    tl.run(4 * FRAME)
    read_status(LOCKED | FRAME_ERROR | REALIGNED)
    clear(FRAME_ERROR | REALIGNED)
    tl.finish()
    expect_reads(tl, reads)


def realigned_access(tl):
    """Writes of one to STATUS bit 7 placed before, in and after the cycle of a realignment, and STATUS reads
    held for the register side while a realignment sets the bit."""
    reads = [(quiet_start(tl), FULL, 0)]

    def read_status(value):
        reads.append((tl.read(STATUS), FULL, value))

    def clear(value):
        tl.write(STATUS, value)
        read_status(LOCKED)

    read_status(LOCKED)

    # the set wins over a clear in its own cycle, a clear of the other flags leaves it, and its own clears it
    cycle = realignment(tl, 4)
    tl.exact(1, STATUS, cycle, REALIGNED)
    read_status(LOCKED | FRAME_ERROR | REALIGNED)
    tl.write(STATUS, FULL & ~REALIGNED)
    read_status(LOCKED | REALIGNED)
    clear(REALIGNED)

    # a clear in the cycle after the set wins
    cycle = realignment(tl, 7)
    tl.exact(1, STATUS, cycle + 1, REALIGNED)
    read_status(LOCKED | FRAME_ERROR)
    clear(FRAME_ERROR)

    # a write of 0x80 acts only in its own access cycle, so a realignment in any later cycle sets the bit again
    for shift, lead in ((5, 1), (9, 2), (2, 7), (11, 13), (1, 26)):
        cycle = realignment(tl, shift, before=lead)
        tl.exact(1, STATUS, cycle - lead, REALIGNED)
        read_status(LOCKED | FRAME_ERROR | REALIGNED)
        clear(FRAME_ERROR | REALIGNED)

    # a read held for the register side returns the bit as it was in its access cycle, the next read shows it
    for shift, lead in ((10, 1), (3, 2), (8, 4), (6, 9), (1, 16)):
        cycle = realignment(tl, shift, before=lead)
        reads.append((tl.exact(0, STATUS, cycle - lead), FULL, LOCKED | FRAME_ERROR))
        read_status(LOCKED | FRAME_ERROR | REALIGNED)
        clear(FRAME_ERROR | REALIGNED)
    tl.finish()
    expect_reads(tl, reads)


def realigned_resets(tl):
    """A core reset clears STATUS.realigned and a register reset alone leaves it. After the core reset the
    first lock, at a moved phase or on the first marker that the top sees, leaves it clear."""
    reads = [(quiet_start(tl), FULL, 0)]

    def read_status(value, mask=FULL):
        reads.append((tl.read(STATUS, mask), mask, value))

    def set_flag(shift):
        realignment(tl, shift)
        tl.run(4 * FRAME)
        tl.write(STATUS, FRAME_ERROR)
        read_status(LOCKED | REALIGNED)
        tl.wait_free()

    # register reset alone, then a clear
    set_flag(5)
    tl.reset('reg')
    read_status(LOCKED | REALIGNED)
    tl.write(STATUS, REALIGNED)
    read_status(LOCKED)

    # core reset with the link's frame moved during it; the first access after it and a later read
    for shift, move in ((3, 5), (10, 11)):
        set_flag(shift)
        tl.link_moves[tl.cycle + 7] = (tl.link_phase + 7 + move) % FRAME
        tl.reset('core')
        read_status(0, FRAME_ERROR | REALIGNED)
        tl.run(4 * FRAME)
        read_status(LOCKED)

    # both resets
    set_flag(7)
    tl.reset('both')
    read_status(0, FRAME_ERROR | REALIGNED)
    tl.run(4 * FRAME)
    read_status(LOCKED)

    # the first lock on the first marker that the top can see after a core reset, and on one two cycles later
    for late in (2, 4):
        set_flag(4)
        tl.until(lambda: tl.link_phase == (-CORE_RESET_CYCLES - late) % FRAME)
        tl.marker_override[tl.cycle + CORE_RESET_CYCLES + late] = True
        tl.reset('core')
        # the model's lock is read only to check that the run does what it means to
        tl.run(late + 1)
        unlocked = not tl.model.locked
        tl.step()
        if not (unlocked and tl.model.locked):
            raise ScenarioError('%s: the top does not lock on the marker %d cycles after the reset'
                                % (tl.name, late))
        read_status(LOCKED)
        tl.run(4 * FRAME)
        read_status(LOCKED)
    tl.finish()
    expect_reads(tl, reads)


def fill_lines(tl, stale=None):
    """Every channel at skew 7, every start delay 39.5 and every slope 0, and lines of two zones back to back.
    The link's frame moves three times, so that the partitions' realignment falls 42, 43 and 44 frames before a
    line start. With skew 7 a word is written up to two frames ahead of its aligned time, so at 42 frames the load
    step's oldest tap would be a word of the frame before the realignment. The loads at 42 and 43 frames find the
    partitions not ready and give no valid output, and at 44 frames every output of the line is valid. Returns the
    first cycle of the scenario and the cycles of the realigning markers."""
    begin = scenario_start(tl, stale)
    base = len(tl.line_starts)
    geometry = {0: [geometry_word(0x278000)] * tl.slots}
    zones = {zone: zone_word(0) for zone in range(4)}
    tl.program(geometry, zones, [0x1FF] * tl.lanes)
    tl.commit_untimed((0, 0, 2, tl.lane_mask))
    tl.setup(1, CTRL, 1)
    tl.hold()
    tl.start_link(source=PhaseSource(tl, 4, begin, stale))

    # line moved, its frame and the new phase, and the frames from the realignment to the line two later
    moves = ((0, 6, 5, 42), (3, 5, 9, 43), (6, 4, 2, 44))
    realigned = {}
    for line, frames, phase, _ in moves:
        move_frame(tl, realigned, base + line, frames, phase)
    tl.until(lambda: len(tl.line_starts) >= base + 10, what='line 9')
    tl.run(2 * FRAME)
    tl.finish()
    tl.tap_watch = False

    starts = tl.line_starts
    cuts = []
    for line, _, _, distance in moves:
        cut = realigned[base + line]
        cuts.append(cut)
        if starts[base + line + 2] - 1 - cut != distance * FRAME:
            raise ScenarioError('%s: line %d does not start %d frames after the realignment'
                                % (tl.name, line + 2, distance))
        ready = base + line + (2 if distance >= 44 else 3)
        if not silent(tl, cut + 13, starts[ready] + FRAME) or not loaded(tl, starts[ready]):
            raise ScenarioError('%s: after the realignment %d frames before line %d the outputs do not start with '
                                'line %d' % (tl.name, distance, line + 2, ready - base))
    return begin, cuts


def runup_lines(tl, stale=None):
    """Lanes that join a line after a run-up zone at slope 65535, in which the whole delay grows in 11 of the 12
    steps. First lane 0 runs line 0 alone after the resets, and every lane joins line 1 with the delays and windows
    that the reset left. Then the upper half of the lanes leaves after line 2, and a realignment five frames into
    line 2's last zone stops it at once, without the load that ends a lane's last line. It joins line 5 with the
    taps that it read before the realignment. Last, a realignment in the last frame before the take that stops the
    lower half puts the zero of its frame into their windows, and they join line 9. No line starts 42 or 43 frames
    after a realignment. Returns the first cycle of the scenario and the cycles of the first lock and of the
    realigning markers."""
    begin = scenario_start(tl, stale)
    base = len(tl.line_starts)
    takes = len(tl.takes)
    every = tl.lane_mask
    lower = (1 << (tl.lanes // 2)) - 1
    upper = every & ~lower
    delays = random.Random(9)
    geometry = {0: [geometry_word((delays.randint(2, 20) << 16) | delays.randint(0, 0xFFFF))
                    for _ in range(tl.slots)]}
    zones = {0: zone_word(1000), 1: zone_word(65535), 2: zone_word(1000)}
    masks = (0x01, every, every, lower, lower, every, every, upper, upper, every)
    lines = [(0, 0, 2, mask) for mask in masks]
    tl.program(geometry, zones)
    tl.commit_untimed(lines[0])
    tl.setup(1, CTRL, 1)
    tl.hold()
    lock = tl.cycle
    tl.start_link(source=PhaseSource(tl, 6, begin, stale))

    realigned = {}
    move_frame(tl, realigned, base + 2, ZONE // FRAME + 5, 7)
    move_frame(tl, realigned, base + 6, 11, 4)

    def after_take(number):
        tl.until(lambda: len(tl.takes) > takes + number, what='take %d' % number)
        tl.step(max(0, tl.takes[takes + number] + 1 + SPREAD - tl.cycle))

    # every lane joins once line 0 runs
    after_take(0)
    tl.write(NEXT_LANES, every)
    tl.until(lambda: len(tl.line_starts) > base, what='line 0')
    tl.write(COMMIT, 1)
    reads = [(tl.read(LINE), FULL, 1)]
    for line in (3, 5, 7, 9):
        after_take(line - 1)
        tl.write(NEXT_LANES, masks[line])
        tl.write(COMMIT, 1)
    tl.until(lambda: len(tl.line_starts) >= base + 10, what='line 9')
    tl.run(ZONE + 2 * FRAME)
    tl.finish()
    tl.tap_watch = False
    expect_lines(tl, lines, first_index=base)
    expect_reads(tl, reads)

    starts = tl.line_starts[base:]
    stopped, dropped = realigned[base + 2], realigned[base + 6]
    others = range(1, tl.lanes)
    if not loaded(tl, starts[1]):
        raise ScenarioError('%s: lanes 1 and up do not start with line 1' % tl.name)
    if any(tl.history[cycle][0][lane] for cycle in range(starts[0] + FRAME, starts[1] + FRAME) for lane in others):
        raise ScenarioError('%s: lanes 1 and up are valid in line 0' % tl.name)
    if starts[5] - 1 - stopped != 55 * FRAME or starts[9] - 1 - dropped != 61 * FRAME:
        raise ScenarioError('%s: lines 5 and 9 do not start 55 and 61 frames after the realignments' % tl.name)
    if starts[7] - 1 != dropped + FRAME + ZONE:
        raise ScenarioError('%s: the second realignment is not in the frame before the take' % tl.name)
    for cut, line in ((stopped, 5), (dropped, 9)):
        if not silent(tl, cut + 13, starts[line] + FRAME) or not loaded(tl, starts[line]):
            raise ScenarioError('%s: the outputs after the realignment at %d do not start with line %d'
                                % (tl.name, cut, line))
    return begin, [lock, stopped, dropped]


def run_fill(tl):
    """The fill lines alone."""
    begin, cuts = fill_lines(tl)
    check_twins(tl, fill_lines, begin, cuts)


def run_runup(tl):
    """The run-up lines alone."""
    begin, cuts = runup_lines(tl)
    check_twins(tl, runup_lines, begin, cuts)


# stops that a realignment in the stopping zone shortens: frame of that zone in which the top realigns, and the
# phase of the old frame at which the moved markers come
STOP_CUTS = ((0, 3), (1, 11), (2, 1), (4, 6), (7, 9), (10, 4))


def stopcut_lines(tl, stale=None):
    """Stops whose stopping zone a realignment shortens. Every lane runs lines of two zones, the enable is cleared in
    zone 0 of a line, so the take of zone 1 sees it low, and the link's frame moves so that the top and the
    partitions realign in a frame of zone 1 (STOP_CUTS). The zone then ends 1 to 11 cycles early, and at 3 lanes a
    group the last lane's updates of that zone reach the partition after the swap of their slots in the frame of the
    zone_tick at which the generator goes idle, while no lane runs. After 48 frames in idle the enable is set again:
    no output may be valid from the prologue's zone_tick until line 0's first step, and every output of line 0's
    first zone must be valid. Returns the first cycle of the scenario and the cycles of the realigning markers."""
    begin = scenario_start(tl, stale)
    # the tables come from a stream of their own, so that every twin of the run loads the same words
    words = random.Random(11)
    geometry = {0: [geometry_word(words.randint(whole(1), whole(30)), words.randint(-8192, 8191),
                                  words.randint(-8192, 8191), words.randint(-8192, 8191)) for _ in range(tl.slots)]}
    zones = {zone: zone_word(words.randint(0, 65535), words.randint(-32768, 32767), words.randint(-32768, 32767),
                             words.randint(-32768, 32767)) for zone in range(4)}
    tl.program(geometry, zones, varied_skews(tl))
    tl.commit_untimed((0, 0, 2, tl.lane_mask))
    tl.setup(1, CTRL, 1)
    tl.hold()
    tl.start_link(source=PhaseSource(tl, 8, begin, stale))
    last = tl.lanes - 1
    late = [0] * len(STOP_CUTS)
    cuts = []
    for index, (frame, phase) in enumerate(STOP_CUTS):
        # line 0 of this start, then the enable cleared in zone 0 of the line after it
        starts = len(tl.line_starts)
        tl.until(lambda: len(tl.line_starts) > starts + 1, limit=80 * FRAME, what='second line')
        line = tl.line_starts[-1]
        tl.write(CTRL, 0)
        take = line + ZONE
        if tl.cycle >= take - 2 * FRAME:
            raise ScenarioError('%s: the enable is not cleared early in zone 0 of the line at %d' % (tl.name, line))
        tl.link_moves[take - 1 + (frame - 2) * FRAME] = FRAME - phase
        realigned = take - 1 + frame * FRAME + phase
        cuts.append(realigned)
        tl.until(lambda: len(tl.takes) and tl.takes[-1] >= take, what='stopping take')
        if tl.takes[-1] != take:
            raise ScenarioError('%s: the stopping take is at %d, not at %d' % (tl.name, tl.takes[-1], take))
        stop = tl.next_tick()
        if stop != take + ZONE - (FRAME - phase):
            raise ScenarioError('%s: the stopping zone ends at %d, not %d cycles early'
                                % (tl.name, stop, FRAME - phase))
        tl.until(lambda: tl.model.gen_state == 'idle', what='idle')
        # the model's load flags are read only to check that the run does what it means to: after the frame of the
        # idle zone_tick the last lane holds the loads that arrived after its swaps at 3 lanes a group and none at
        # 2, and a frame later no lane holds one
        tl.step(stop + 2 * FRAME - tl.cycle)
        late[index] = sum(tl.model.partitions.lanes[last].load)
        tl.step(FRAME)
        if any(any(lane.load) for lane in tl.model.partitions.lanes):
            raise ScenarioError('%s: loads are left a frame after the stop at %d' % (tl.name, stop))
        # the enable lands at phase 5 of the top's 48th frame after the idle zone_tick, so that the prologue starts
        # at the next phase 0 at every landing
        tl.exact(1, CTRL, stop + 48 * FRAME + 5, 1)
        tl.until(lambda: tl.model.gen_state == 'prologue', limit=20 * FRAME, what='prologue')
        prologue = tl.takes[-1]
        starts = len(tl.line_starts)
        tl.until(lambda: len(tl.line_starts) > starts, limit=30 * FRAME, what='line 0')
        line0 = tl.line_starts[-1]
        tl.run(ZONE + 2 * FRAME)
        if not silent(tl, stop + FRAME, line0 + FRAME):
            raise ScenarioError('%s: an output is valid after the stop at %d before line 0 at %d (prologue at %d)'
                                % (tl.name, stop, line0, prologue))
        if not loaded(tl, line0):
            raise ScenarioError('%s: not every output is valid from line 0 at %d' % (tl.name, line0))
    if tl.lanes_per_group == 3 and not all(late) or tl.lanes_per_group != 3 and any(late):
        raise ScenarioError('%s: the last lane holds late loads after the idle zone_tick only at some stops (%s)'
                            % (tl.name, late))
    tl.finish()
    tl.tap_watch = False
    return begin, cuts


def run_stopcut(tl):
    """The shortened stops alone."""
    begin, cuts = stopcut_lines(tl)
    check_twins(tl, stopcut_lines, begin, cuts)


# the partition alone at its pins

class PartitionTimeline:
    """Pins and expected pins of one rbf_lanes, cycle by cycle against the partition model. The link sends
    random valid words and a marker in every pin cycle that is a multiple of 12; zone ticks and updates are
    placed by pin cycle."""

    def __init__(self, name, lanes_per_group=2, seed=1):
        self.name = name
        self.lanes_per_group = lanes_per_group
        self.model = LanesModel(lanes_per_group)
        self.samples = random.Random(seed)
        self.cycle = 0
        self.rst = 0
        self.markers = False
        self.lane_enables = 0
        self.skews = [0] * lanes_per_group
        self.ticks = {}
        self.updates = {}
        self.records = []
        self.history = []

    def step(self, count=1):
        lanes = self.lanes_per_group
        for _ in range(count):
            frame = 1 if self.markers and self.cycle % FRAME == 0 else 0
            tick = self.cycle in self.ticks
            if tick:
                if not frame:
                    raise ScenarioError('%s: zone tick without a marker at cycle %d' % (self.name, self.cycle))
                self.lane_enables = self.ticks.pop(self.cycle)
            if self.markers:
                data = [self.samples.randint(-SAMPLE_LIMIT, SAMPLE_LIMIT) & 0xFFF for _ in range(lanes)]
            else:
                data = [0] * lanes
            update = self.updates.pop(self.cycle, None)
            out_valid, out_data = self.model.step(self.rst, frame, [1] * lanes, data, tick, self.lane_enables,
                                                  self.skews, update)
            self.history.append((tuple(out_valid), tuple(out_data)))
            expect_valid = sum(bit << lane for lane, bit in enumerate(out_valid))
            expect_data = sum(word << (16 * lane) for lane, word in enumerate(out_data))
            skew = sum(value << (9 * lane) for lane, value in enumerate(self.skews))
            in_data = sum(word << (12 * lane) for lane, word in enumerate(data))
            slot, load, delay, slope = update or (0, 0, 0, 0)
            body = (self.rst, frame, 1 if tick else 0, 1 if update else 0, load, slot, delay, slope,
                    self.lane_enables, skew, (1 << lanes) - 1, in_data, expect_valid, expect_data)
            last = self.records[-1] if self.records else None
            if last is not None and last[1] == body and last[0] < 0xFFFF:
                last[0] += 1
            else:
                self.records.append([1, body])
            self.cycle += 1

    def frame_cycle(self, frame):
        """Pin cycle of the marker of the given frame, counted from the first marker at cycle 24. An update in
        pin cycle frame_cycle(f) + p meets the step at phase p of that frame in the port registers."""
        return 24 + FRAME * frame

    def write_files(self, folder):
        os.makedirs(folder, exist_ok=True)
        header = '// made by tests/gen_cases.py (run %s, partition, %d lanes a group); do not edit\n' % (
            self.name, self.lanes_per_group)
        lanes = self.lanes_per_group
        widths = (1, 1, 1, 1, 1, 8, 22, 16, lanes, 9 * lanes, lanes, 12 * lanes, lanes, 16 * lanes)
        record_bits = 16 + sum(widths)
        with open(os.path.join(folder, 'cycles.hex'), 'w') as stream:
            stream.write(header)
            for count, body in self.records:
                value = count
                for width, field in zip(widths, body):
                    value = (value << width) | field
                stream.write('%0*x\n' % ((record_bits + 3) // 4, value))
        info = [PARTITION_MAGIC, lanes, len(self.records), self.cycle]
        info += [0] * (16 - len(info))
        with open(os.path.join(folder, 'info.hex'), 'w') as stream:
            stream.write(header)
            for word in info:
                stream.write('%08x\n' % word)


def run_update_swap(pt):
    """Updates that reach a slot in the cycle of its own swap, and in the cycle in which a frame drops the load
    flag of a lane that does not run. In both the update is written after the clear, so it wins. Last, a zone frame
    without updates after a load takes no load again."""
    lanes = pt.lanes_per_group
    model = pt.model
    phases = range(FRAME)
    every = (1 << lanes) - 1
    pt.skews = [sum(((3 * lane + channel + 1) % 8) << (3 * channel) for channel in range(3)) for lane in range(lanes)]

    def update(cycle, lane, phase, load, delay, slope):
        if cycle < pt.cycle or cycle in pt.updates:
            raise ScenarioError('update_swap: no room for an update in cycle %d' % cycle)
        pt.updates[cycle] = (SLOTS_PER_LANE * lane + SLOT_OF_PHASE[phase], load, delay, slope)

    def delay(step, lane, phase):
        return whole(1 + (7 * step + 5 * lane + 3 * phase) % 38) | (0x1111 * (step + phase)) & 0xFFFF

    def slope(step, lane, phase):
        return (0x0400 * step + 0x0123 * phase + 0x0800 * lane) & 0xFFFF

    def spread(frame, step, first_lane=0):
        """Loads for every slot of the lanes from first_lane, one update a cycle from the marker of frame on."""
        cycle = pt.frame_cycle(frame)
        for lane in range(first_lane, lanes):
            for phase in phases:
                update(cycle, lane, phase, 1, delay(step, lane, phase), slope(step, lane, phase))
                cycle += 1

    def slot(lane, phase):
        return model.logic.lanes[lane], SLOT_OF_PHASE[phase]

    def frame_end(frame):
        """Steps through the last phase of frame, which the port registers see one cycle after its pins."""
        pt.step(pt.frame_cycle(frame) + FRAME + 1 - pt.cycle)

    def check(condition, text):
        if not condition:
            raise ScenarioError('update_swap: %s' % text)

    # reset, then markers from cycle 24; the partition is ready from frame 44
    pt.step(CORE_RESET_CYCLES)
    pt.rst = 1
    pt.step(pt.frame_cycle(0) - pt.cycle)
    pt.markers = True

    # zone frame 30 starts every lane, and zone frame 44 loads them with their outputs enabled
    pt.ticks[pt.frame_cycle(30)] = every
    spread(31, 1)
    pt.ticks[pt.frame_cycle(44)] = every
    spread(45, 2)

    # zone frame 56: every slot of lane 0 takes an update in the cycle of its own swap, a load where bit 1
    # of the phase is set. The swap takes the values sent before it and the update is kept for zone frame 68.
    pt.ticks[pt.frame_cycle(56)] = every
    loads = [phase & 2 != 0 for phase in phases]
    for phase in phases:
        update(pt.frame_cycle(56) + phase, 0, phase, loads[phase], delay(3, 0, phase), slope(3, 0, phase))
    spread(57, 4, first_lane=1)
    frame_end(56)
    for phase in phases:
        state, index = slot(0, phase)
        check(state.delay[index] == delay(2, 0, phase) and state.slope[index] == slope(2, 0, phase),
              'the swap at phase %d of lane 0 took the update of its own cycle' % phase)
        check(state.load[index] == loads[phase] and state.next_slope[index] == slope(3, 0, phase),
              'the update at phase %d of lane 0 was not kept' % phase)
    # zone frame 68 takes them, while the other lanes take updates of the same kind in their own swap cycles
    pt.ticks[pt.frame_cycle(68)] = every
    for lane in range(1, lanes):
        for phase in range(lane - 1, FRAME, lanes - 1):
            update(pt.frame_cycle(68) + phase, lane, phase, loads[phase], delay(12, lane, phase),
                   slope(12, lane, phase))
    spread(69, 5)
    frame_end(68)
    for phase in phases:
        state, index = slot(0, phase)
        wanted = delay(3, 0, phase) if loads[phase] else None
        check(state.slope[index] == slope(3, 0, phase) and (wanted is None or state.delay[index] == wanted),
              'the kept update at phase %d of lane 0 was not taken at the next swap' % phase)
        for lane in range(1, lanes):
            state, index = slot(lane, phase)
            check(state.delay[index] == delay(4, lane, phase), 'the swap at phase %d of lane %d' % (phase, lane))

    # Two rounds stop every lane, drop their loads in a frame in which they do not run, and start them again
    # with the next frame. The drop frame is a zone frame with no lane enabled, and in it each phase carries one
    # update, on lane 0 at the even phases in the first round and the odd ones in the second, and on lane 1 the
    # other way round. Only those slots keep their loads, so in one of the rounds each slot stays silent while its
    # neighbours start. The loads sent after the stop arrive while no lane runs and are dropped in the frames
    # after them, before the drop frame.
    frame = 68
    for round_index in range(2):
        pt.ticks[pt.frame_cycle(frame + 12)] = 0
        spread(frame + 13, 6 + 3 * round_index)
        pt.step(pt.frame_cycle(frame + 24) - pt.cycle)
        for lane in range(lanes):
            check(not model.logic.lanes[lane].running and not any(model.logic.lanes[lane].load),
                  'lane %d runs, or holds a load, before the drop frame' % lane)
        pt.ticks[pt.frame_cycle(frame + 24)] = 0
        kept = {}
        for phase in phases:
            lane = (phase + round_index) % 2 if lanes > 1 else 0
            kept[(lane, phase)] = True
            update(pt.frame_cycle(frame + 24) + phase, lane, phase, 1, delay(7 + 3 * round_index, lane, phase),
                   slope(7 + 3 * round_index, lane, phase))
        pt.ticks[pt.frame_cycle(frame + 25)] = every
        frame_end(frame + 24)
        for lane in range(lanes):
            check(not model.logic.lanes[lane].running, 'lane %d runs in the drop frame' % lane)
            for phase in phases:
                state, index = slot(lane, phase)
                check(state.load[index] == kept.get((lane, phase), False),
                      'load flag at phase %d of lane %d after the drop frame' % (phase, lane))
        if round_index == 0:
            spread(frame + 26, 8)
        frame_end(frame + 25)
        for lane in range(lanes):
            for phase in phases:
                state, index = slot(lane, phase)
                check(state.enabled[index] == kept.get((lane, phase), False),
                      'output enable at phase %d of lane %d after the restart' % (phase, lane))
        frame += 25

    # Last, every slot of both lanes loads in one zone frame, and the next zone frame comes without an update in
    # between. The load cleared each flag, so no slot may load again there, and its delay goes on growing.
    spread(frame + 2, 11)
    pt.ticks[pt.frame_cycle(frame + 14)] = every
    pt.ticks[pt.frame_cycle(frame + 26)] = every
    frame_end(frame + 14)
    for lane in range(lanes):
        for phase in phases:
            state, index = slot(lane, phase)
            check(state.enabled[index] and not state.load[index] and state.hold[index] == 3,
                  'the load at phase %d of lane %d in the first of two zone frames' % (phase, lane))
    frame_end(frame + 26)
    for lane in range(lanes):
        for phase in phases:
            state, index = slot(lane, phase)
            check(state.hold[index] == 0 and state.delay[index] != delay(11, lane, phase),
                  'phase %d of lane %d loaded again in a zone frame without an update' % (phase, lane))
    pt.step(6 * FRAME)

    valid = [sum(entry[0][lane] for entry in pt.history) for lane in range(lanes)]
    if min(valid) < 100:
        raise ScenarioError('update_swap: too few valid outputs (%s)' % valid)


PARTITION_RUNS = {
    'update_swap': (run_update_swap, 2),
}


RUNS = {
    'workload': (run_workload, 2),
    'limits': (run_limits, 2),
    'lines': (run_lines, 2),
    'lanes': (run_lanes, 2),
    'frames': (run_frames, 2),
    'realign': (run_realign, 2),
    'restart': (run_restart, 2),
    'resets': (run_resets, 2),
    'regport': (run_regport, 2),
    'random': (run_random, 2),
    'size1': (run_size1, 1),
    'size3': (run_size3, 3),
    'repeat': (run_repeat, 2),
    'linecount': (run_linecount, 2),
    'fill': (run_fill, 2),
    'fill3': (run_fill, 3),
    'runup': (run_runup, 2),
    'runup3': (run_runup, 3),
    'stopcut': (run_stopcut, 2),
    'stopcut3': (run_stopcut, 3),
}


def generate_partition(name):
    function, lanes_per_group = PARTITION_RUNS[name]
    pt = PartitionTimeline(name, lanes_per_group, seed=sum(map(ord, name)))
    function(pt)
    return pt


def generate(name, shift):
    function, lanes_per_group = RUNS[name]
    seed = sum(map(ord, name))
    tl = Timeline(name, lanes_per_group, seed=seed, shift=shift)
    # each run sees its own phase between the two clocks
    tl.reg_offset_ps = 1000 + (seed * 7919) % 48000
    function(tl)
    return tl


def compare(name, reference, other, shift):
    first = reference.summary()
    second = other.summary()
    if first == second:
        return
    records_a, accesses_a, probes_a, window_a = first
    records_b, accesses_b, probes_b, window_b = second
    cycle = 0
    for (count_a, body_a), (count_b, body_b) in zip(records_a, records_b):
        if count_a != count_b or body_a != body_b:
            break
        cycle += count_a
    detail = 'records differ from cycle %d' % cycle
    for index, (a, b) in enumerate(zip(accesses_a, accesses_b)):
        if a != b:
            detail += '; access %d differs (%s against %s)' % (index, a, b)
            break
    if len(accesses_a) != len(accesses_b):
        detail += '; %d against %d accesses' % (len(accesses_a), len(accesses_b))
    raise ScenarioError('%s: outcome changes when accesses land %+d cycles off: %s' % (name, shift, detail))


def main():
    parser = argparse.ArgumentParser(description='Generate the testbench vectors from the reference model.')
    parser.add_argument('runs', nargs='*', help='runs to generate (default: all)')
    parser.add_argument('--out', default=os.path.join(ROOT, 'tests', 'cases'))
    parser.add_argument('--no-margin', action='store_true', help='skip the landing margin check')
    args = parser.parse_args()

    names = args.runs or sorted(RUNS) + sorted(PARTITION_RUNS)
    for name in names:
        if name not in RUNS and name not in PARTITION_RUNS:
            parser.error('unknown run %s' % name)
    failed = False
    for name in names:
        if name in PARTITION_RUNS:
            try:
                partition = generate_partition(name)
            except ScenarioError as error:
                print('error: %s' % error)
                failed = True
                continue
            partition.write_files(os.path.join(args.out, name))
            print('%-10s %6d cycles %5d records, partition' % (name, partition.cycle, len(partition.records)))
            continue
        try:
            reference = generate(name, 0)
            if not args.no_margin:
                for shift in (-SPREAD, SPREAD):
                    compare(name, reference, generate(name, shift), shift)
        except ScenarioError as error:
            print('error: %s' % error)
            failed = True
            continue
        reference.write_files(os.path.join(args.out, name))
        dut_cycles = reference.cycle
        print('%-10s %6d cycles %5d records %4d accesses %3d probes' % (
            name, dut_cycles, len(reference.records), len(reference.accesses), len(reference.probes)))
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
