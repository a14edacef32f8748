import collections

GROUPS = 4
SLOTS_PER_LANE = 12
CHANNELS_PER_LANE = 3
FRAME_CYCLES = 12
ZONE_FRAMES = 12
RING_WORDS = 42
RING_DEPTH = 512
TABLE_WORDS = 512
# the generator's wait after a lock, and the partitions' ready count, in frames from the realignment
FILL_FRAMES = 42
READY_FRAMES = 44
HOLD_STEPS = 3

DELAY_ONE = 1 << 16
DELAY_MAX = 40 << 16

# cycles from the partition port register to the top's pins and to the partition's own, and from a
# zone_tick to the zone's first update
OUTPUT_STAGES = 11
PARTITION_OUTPUT_STAGES = 10
UPDATE_LEAD = 11

ID_BASE = 0x52424600
# release 1.4.0
REVISION = 0x00010500
REG_ID = 0x0000
REG_CTRL = 0x0001
REG_STATUS = 0x0002
REG_COMMIT = 0x0003
REG_NEXT_SET = 0x0004
REG_NEXT_FIRST = 0x0005
REG_NEXT_COUNT = 0x0006
REG_NEXT_LANES = 0x0007
REG_SKEW = 0x0008
REG_LINE = 0x0010
REG_REVISION = 0x0011
GEOMETRY_BASE = 0x1000
ZONE_BASE = 0x2000

STATUS_PENDING = 1 << 0
STATUS_COMMIT_ERROR = 1 << 1
STATUS_FRAME_ERROR = 1 << 2
STATUS_TABLE_ERROR = 1 << 3
STATUS_LOCKED = 1 << 4
STATUS_RUNNING = 1 << 5
STATUS_REPEATED = 1 << 6
STATUS_REALIGNED = 1 << 7
STATUS_STICKY = (STATUS_COMMIT_ERROR | STATUS_FRAME_ERROR | STATUS_TABLE_ERROR | STATUS_REPEATED
                 | STATUS_REALIGNED)

# lanes 8 and above, at 3 lanes a group, have their skews above LINE
SKEW_LOW_LANES = 8
LINE_MASK = 0xFFFF

IDLE = 'idle'
WAIT = 'wait'
PROLOGUE = 'prologue'
RUN = 'run'

SLOT_OF_PHASE = tuple(4 * (phase % 3) + phase // 3 for phase in range(FRAME_CYCLES))


def skew_address(lane):
    if lane < SKEW_LOW_LANES:
        return REG_SKEW + lane
    return REG_LINE + lane


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def farrow(p0, p1, p2, p3, fraction):
    power2 = (fraction * fraction + 32768) >> 16
    power3 = (power2 * fraction + 32768) >> 16
    g1 = (fraction * 174763 + 32768) >> 16
    g2 = (power2 * 174763 + 32768) >> 16
    g3 = (power3 * 174763 + 32768) >> 16

    c1 = -2 * p0 - 3 * p1 + 6 * p2 - p3
    c2 = 3 * p0 - 6 * p1 + 3 * p2
    c3 = -p0 + 3 * p1 - 3 * p2 + p3
    total = (p1 << 20) + c1 * g1 + c2 * g2 + c3 * g3
    y = (total + 32768) >> 16
    if y > 32767:
        return 32767
    if y < -32768:
        return -32768
    return y


def zone_slope(geometry_word, zone_word):
    gx = signed(geometry_word >> 28, 14)
    gy = signed(geometry_word >> 14, 14)
    gr = signed(geometry_word, 14)
    a = (zone_word >> 48) & 0xFFFF
    bx = signed(zone_word >> 32, 16)
    by = signed(zone_word >> 16, 16)
    br = signed(zone_word, 16)
    total = gx * bx + gy * by + gr * br
    return min(max(a + ((total + 8192) >> 14), 0), 65535)


def start_delay(geometry_word):
    return (geometry_word >> 42) & 0x3FFFFF


def clamp_load(delay):
    if delay < DELAY_ONE:
        return DELAY_ONE
    if delay > DELAY_MAX:
        return DELAY_MAX
    return delay


class FrameCounter:
    """Frame flywheel, one per level. clock() is called once per cycle with that cycle's marker."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.phase = 0
        self.frame = 0
        self.locked = False
        self.aligned_frames = 0
        self.candidate = None
        self.candidate_count = 0
        self.first = True

    def clock(self, marker):
        """Returns (realigned, misplaced) for this cycle; phase and frame then hold this cycle's values."""
        first = self.first
        self.first = False
        if first:
            nominal = 0
        else:
            nominal = self.phase + 1
            if nominal == FRAME_CYCLES:
                nominal = 0

        take = False
        misplaced = False
        if marker:
            if not self.locked:
                take = True
            elif nominal == 0:
                self.candidate = None
            else:
                misplaced = True
                if self.candidate == nominal:
                    self.candidate_count += 1
                else:
                    self.candidate = nominal
                    self.candidate_count = 1
                take = self.candidate_count == 3
        elif self.candidate is not None and nominal == self.candidate:
            self.candidate = None

        # the first cycle after reset has phase 0 and frame 0 from the reset itself
        if take:
            if not first:
                self.frame += 1
            self.phase = 0
            self.locked = True
            self.aligned_frames = 0
            self.candidate = None
            return True, misplaced

        self.phase = nominal
        if nominal == 0 and not first:
            self.frame += 1
            if self.aligned_frames < READY_FRAMES:
                self.aligned_frames += 1
        return False, misplaced


class _Lane:
    __slots__ = ('ring', 'delay', 'slope', 'hold', 'enabled', 'window', 'next_slope', 'next_delay', 'load',
                 'request', 'running')

    def __init__(self):
        # ring contents survive a reset and are unknown at power-up in hardware
        self.ring = [0] * RING_DEPTH
        self.reset()

    def reset(self):
        self.delay = [1 << 16] * SLOTS_PER_LANE
        self.slope = [0] * SLOTS_PER_LANE
        self.hold = [0] * SLOTS_PER_LANE
        self.enabled = [False] * SLOTS_PER_LANE
        self.window = [(0, 0, 0, 0)] * SLOTS_PER_LANE
        self.next_slope = [0] * SLOTS_PER_LANE
        self.next_delay = [1 << 16] * SLOTS_PER_LANE
        self.load = [False] * SLOTS_PER_LANE
        self.request = False
        self.running = False


class LaneLogic:
    """Lanes from the partition port registers to the saturation stage. All partitions see the same marker and
    zone tick, so one instance can stand for any number of lanes. cycle() takes the port registers of one
    cycle; an update is (lane, slot, load, delay, slope)."""

    def __init__(self, lanes):
        self.lanes = [_Lane() for _ in range(lanes)]
        self.reset()

    def reset(self):
        self.counter = FrameCounter()
        self.realign_frame = False
        self.zone_frame = False
        for lane in self.lanes:
            lane.reset()

    def cycle(self, port):
        frame_bit, data, zone_tick, lanes_en, skew, update = port
        counter = self.counter
        realigned, _ = counter.clock(frame_bit)
        phase = counter.phase
        lanes = self.lanes

        if realigned:
            self.realign_frame = True
        elif phase == 0:
            self.realign_frame = False
        realign_frame = self.realign_frame
        ready = counter.aligned_frames >= READY_FRAMES
        frame = counter.frame

        # a realignment clears every slot_en, so none of them keeps a lane running
        if phase == 0:
            self.zone_frame = zone = bool(zone_tick)
            for index, lane in enumerate(lanes):
                if zone:
                    lane.request = bool((lanes_en >> index) & 1)
                lane.running = lane.request or (not realigned and any(lane.enabled))
        else:
            zone = self.zone_frame

        channel = phase % 3
        sample = phase // 3
        slot = SLOT_OF_PHASE[phase]
        shift = 3 * channel
        out_valid = [0] * len(lanes)
        out_data = [0] * len(lanes)

        for index, lane in enumerate(lanes):
            # ring write with the channel skew
            aligned = sample + ((skew[index] >> shift) & 7)
            address = RING_WORDS * (4 * channel + (aligned & 3)) + (frame + (aligned >> 2)) % RING_WORDS
            lane.ring[address] = data[index]

            if lane.running:
                valid, value = self.slot_step(lane, slot, zone, ready, realign_frame, frame)
                if valid:
                    out_valid[index] = 1
                    out_data[index] = value & 0xFFFF
            else:
                # a lane that does not run drops the slot's load at its phase in every frame
                lane.load[slot] = False

        # the slot at phase 0 has taken its swap and load before the realignment clears the flags
        if realigned:
            for lane in lanes:
                lane.enabled = [False] * SLOTS_PER_LANE
                lane.load = [False] * SLOTS_PER_LANE

        if update is not None:
            index, target, load, delay, slope = update
            lane = lanes[index]
            lane.next_slope[target] = slope
            lane.load[target] = load
            if load:
                lane.next_delay[target] = delay

        return out_valid, out_data

    def slot_step(self, lane, slot, zone, ready, realign_frame, frame):
        delay = lane.delay[slot]
        loaded = False

        if zone:
            lane.slope[slot] = lane.next_slope[slot]
            if lane.load[slot]:
                delay = clamp_load(lane.next_delay[slot])
                lane.hold[slot] = HOLD_STEPS
                lane.enabled[slot] = lane.request and ready
                lane.load[slot] = False
                loaded = True

        whole = delay >> 16
        if not loaded:
            if lane.hold[slot]:
                lane.hold[slot] -= 1
            else:
                delay += lane.slope[slot]
                if delay > DELAY_MAX:
                    delay = DELAY_MAX
        lane.delay[slot] = delay
        grown = (delay >> 16) != whole

        # the window holds only at a growing step of a slot whose slot_en was set before it, so the taps at a
        # load are the reads of the slot's last four steps
        window = lane.window[slot]
        if loaded or not grown or not lane.enabled[slot]:
            if realign_frame:
                newest = 0
            else:
                word = lane.ring[RING_WORDS * slot + (frame - (delay >> 16) + 1) % RING_WORDS]
                newest = word - 4096 if word & 2048 else word
            window = (newest, window[0], window[1], window[2])
            lane.window[slot] = window

        if lane.enabled[slot] and not realign_frame:
            return True, farrow(window[0], window[1], window[2], window[3], delay & 0xFFFF)
        return False, 0


class RbfModel:
    """Cycle model of rbf_top at its pins.

    step(n) covers pin cycle n. The top's logic acts on the word that entered the pins one cycle earlier and the
    partitions' logic on the word that entered two cycles earlier. The properties describe the top in the last
    stepped cycle. access() after step(n) is the access that the core performs in cycle n: it reads the values
    that the registers hold in cycle n, and its writes hold from cycle n + 1.
    """

    def __init__(self, lanes_per_group=2):
        if lanes_per_group not in (1, 2, 3):
            raise ValueError('lanes_per_group must be 1, 2 or 3')
        self.lanes_per_group = lanes_per_group
        self.lanes = GROUPS * lanes_per_group
        self.slots = SLOTS_PER_LANE * self.lanes
        self.sets = TABLE_WORDS // self.slots
        self.lane_mask = (1 << self.lanes) - 1
        self._skew_lane = {skew_address(lane): lane for lane in range(self.lanes)}

        self.geometry = [0] * TABLE_WORDS
        self.zones = [0] * TABLE_WORDS
        self._write_hold = 0
        self._read_hold = 0
        self.partitions = LaneLogic(self.lanes)

        self._zero_out = ((0,) * self.lanes, (0,) * self.lanes)
        self._zero_top_in = (0, (0,) * self.lanes)
        self._zero_port = (0, (0,) * self.lanes, 0, 0, (0,) * self.lanes, None)

        self._cycle = -1
        self._reset_chain = [0, 0, 0, 0, 0]
        self._rst_last = 0
        self._reset_core()

    # reset

    def _reset_core(self):
        self._top_counter = FrameCounter()
        self.partitions.reset()

        self._enable = False
        self._status = 0
        self._status_read = 0
        self._status_set_now = 0
        self._line_count = 0
        self._line_count_read = 0
        self._next_set = 0
        self._next_first = 0
        self._next_count = 2
        self._next_lanes = 0
        self._skew = [0] * self.lanes
        self._committed = (0, 0, 2, 0)

        self._state = IDLE
        self._activity = IDLE
        self._line = (0, 0, 2, 0)
        self._taken = self._line
        self._stopping = False
        self._zone_index = 0
        self._zone_frames = 0
        self._zone_cycle = None
        self._lanes_out = 0
        self._updates = {}

        self._top_in = self._zero_top_in
        self._port = self._zero_port
        self._pipe = collections.deque([self._zero_out] * OUTPUT_STAGES)

    # pins

    def step(self, rst_core_n, in_frame, in_valid, in_data):
        """Advance one core cycle at the pins and return (out_valid, out_data) of that cycle."""
        if len(in_valid) != self.lanes or len(in_data) != self.lanes:
            raise ValueError('in_valid and in_data need one entry per lane')
        self._cycle += 1
        chain = self._reset_chain

        # top synchronizer, register stage to the partitions, partition synchronizer
        if not rst_core_n:
            self._reset_chain = [0, 0, 0, 0, 0]
            self._rst_last = 0
            self._reset_core()
            return [0] * self.lanes, [0] * self.lanes
        new_chain = [self._rst_last, chain[0], chain[1], chain[2], chain[3]]
        self._rst_last = 1
        top_active = new_chain[1]
        lanes_active = new_chain[4]
        self._reset_chain = new_chain

        if lanes_active:
            result = self.partitions.cycle(self._port)
        else:
            result = self._zero_out

        if top_active:
            drive = self._top_cycle()
        else:
            drive = self._zero_port
        self._port = drive if lanes_active else self._zero_port

        if top_active:
            valid = tuple(1 if bit else 0 for bit in in_valid)
            data = tuple((word & 0xFFF) if bit else 0 for word, bit in zip(in_data, valid))
            self._top_in = (1 if in_frame else 0, data)
        else:
            self._top_in = self._zero_top_in

        pipe = self._pipe
        pipe.append(result)
        out_valid, out_data = pipe.popleft()
        return list(out_valid), list(out_data)

    # top

    def _top_cycle(self):
        cycle = self._cycle
        counter = self._top_counter
        frame_bit, data = self._top_in

        self._status_set_now = 0
        self._status_read = self._status_value()
        self._line_count_read = self._line_count

        # the first lock after reset is a take too, but not a realignment of a running frame
        was_locked = counter.locked
        taken, misplaced = counter.clock(frame_bit)
        if misplaced:
            self._set_status(STATUS_FRAME_ERROR)
        if taken and was_locked:
            self._set_status(STATUS_REALIGNED)

        tick = self._generator_cycle(cycle, counter.phase)
        if tick:
            self._zone_cycle = 0
        elif self._zone_cycle is not None:
            self._zone_cycle += 1

        update = self._updates.pop(cycle, None)
        skew = tuple(self._skew)
        return (frame_bit, data, 1 if tick else 0, self._lanes_out, skew, update)

    def _status_value(self):
        value = self._status
        if self._top_counter.locked:
            value |= STATUS_LOCKED
        if self._state in (PROLOGUE, RUN):
            value |= STATUS_RUNNING
        return value

    def _set_status(self, bits):
        self._status |= bits
        self._status_set_now |= bits

    # generator

    def _generator_cycle(self, cycle, phase):
        state = self._state
        self._activity = state

        if state == IDLE:
            if self._enable:
                self._state = WAIT
            return False

        if state == WAIT:
            if not self._enable:
                self._state = IDLE
                return False
            counter = self._top_counter
            if phase == 0 and counter.locked and counter.aligned_frames >= FILL_FRAMES:
                self._taken, self._stopping = self._take()
                self._lanes_out = 0 if self._stopping else self._taken[3]
                self._send_zone(cycle, self._taken[0], self._taken[1], True)
                self._zone_frames = 0
                self._state = PROLOGUE
                self._activity = PROLOGUE
                return True
            return False

        if phase != 0:
            return False
        self._zone_frames += 1
        if self._zone_frames < ZONE_FRAMES:
            return False
        self._zone_frames = 0

        if state == PROLOGUE or self._zone_index == self._line[2] - 1:
            self._line = self._taken
            self._zone_index = 0
            self._state = RUN
            self._activity = RUN
            self._line_count = (self._line_count + 1) & LINE_MASK
            if self._stopping:
                self._stopping = False
                self._state = IDLE
                self._line_count = 0
                return True
        else:
            self._zone_index += 1

        if self._zone_index == self._line[2] - 1:
            self._taken, self._stopping = self._take()
            self._lanes_out = 0 if self._stopping else self._taken[3]
            self._send_zone(cycle, self._taken[0], self._taken[1], True)
        else:
            self._send_zone(cycle, self._line[0], self._line[1] + self._zone_index + 1, False)
        return True

    def _take(self):
        line = self._line
        if not self._enable:
            # the lanes stop, but the settings keep their lane enables for a later start
            return line, True
        if self._status & STATUS_PENDING:
            self._status &= ~STATUS_PENDING
            return self._committed, False
        self._set_status(STATUS_REPEATED)
        return line, False

    def _send_zone(self, cycle, geometry_set, zone, load):
        zone_word = self.zones[zone]
        base = self.slots * geometry_set
        schedule = self._updates
        for lane in range(self.lanes):
            for phase in range(FRAME_CYCLES):
                slot = SLOT_OF_PHASE[phase]
                word = self.geometry[base + SLOTS_PER_LANE * lane + slot]
                delay = start_delay(word) if load else 0
                arrival = cycle + SLOTS_PER_LANE * lane + phase + UPDATE_LEAD
                schedule[arrival] = (lane, slot, load, delay, zone_slope(word, zone_word))

    # register port

    def access(self, we, addr, wdata=0):
        """Register access performed by the core in the last stepped cycle; returns the read data."""
        if not self._reset_chain[1]:
            raise RuntimeError('register access while the core is in reset')
        addr &= 0xFFFF
        wdata &= 0xFFFFFFFF

        if GEOMETRY_BASE <= addr < GEOMETRY_BASE + 2 * TABLE_WORDS:
            return self._table_access(self.geometry, we, addr - GEOMETRY_BASE, wdata)
        if ZONE_BASE <= addr < ZONE_BASE + 2 * TABLE_WORDS:
            return self._table_access(self.zones, we, addr - ZONE_BASE, wdata)

        if not we:
            return self._read(addr)
        self._write(addr, wdata)
        return 0

    def _read(self, addr):
        if addr == REG_ID:
            return ID_BASE + self.lanes_per_group
        if addr == REG_CTRL:
            return 1 if self._enable else 0
        if addr == REG_STATUS:
            return self._status_read
        if addr == REG_NEXT_SET:
            return self._next_set
        if addr == REG_NEXT_FIRST:
            return self._next_first
        if addr == REG_NEXT_COUNT:
            return self._next_count
        if addr == REG_NEXT_LANES:
            return self._next_lanes
        if addr == REG_LINE:
            return self._line_count_read
        if addr == REG_REVISION:
            return REVISION
        if addr in self._skew_lane:
            return self._skew[self._skew_lane[addr]]
        return 0

    def _write(self, addr, wdata):
        if addr == REG_CTRL:
            self._enable = bool(wdata & 1)
        elif addr == REG_STATUS:
            # a flag that the hardware sets in the same cycle wins over the clear
            self._status &= ~(wdata & STATUS_STICKY & ~self._status_set_now)
        elif addr == REG_COMMIT:
            if wdata & 1:
                self._commit()
        elif addr == REG_NEXT_SET:
            self._next_set = wdata & 0xF
        elif addr == REG_NEXT_FIRST:
            self._next_first = wdata & 0x1FF
        elif addr == REG_NEXT_COUNT:
            self._next_count = wdata & 0x3FF
        elif addr == REG_NEXT_LANES:
            self._next_lanes = wdata & self.lane_mask
        elif addr in self._skew_lane:
            self._skew[self._skew_lane[addr]] = wdata & 0x1FF

    def _commit(self):
        valid = (self._next_set < self.sets and 2 <= self._next_count <= TABLE_WORDS
                 and self._next_first + self._next_count <= TABLE_WORDS)
        if not valid:
            self._set_status(STATUS_COMMIT_ERROR)
            return
        self._committed = (self._next_set, self._next_first, self._next_count, self._next_lanes)
        self._status |= STATUS_PENDING

    def _table_access(self, table, we, offset, wdata):
        word, high = offset >> 1, offset & 1
        needs_macro = high if we else not high
        if self.lanes_per_group == 3 and self._activity != IDLE and needs_macro:
            # the generator uses every geometry cycle at this size
            self._set_status(STATUS_TABLE_ERROR)
            if not we:
                self._read_hold = 0
            return 0
        if we:
            if high:
                table[word] = (wdata << 32) | self._write_hold
            else:
                self._write_hold = wdata
            return 0
        if high:
            return self._read_hold
        self._read_hold = table[word] >> 32
        return table[word] & 0xFFFFFFFF

    # state for test generation

    @property
    def phase(self):
        return self._top_counter.phase

    @property
    def frame_count(self):
        return self._top_counter.frame

    @property
    def locked(self):
        return self._top_counter.locked

    @property
    def gen_state(self):
        return self._activity

    @property
    def zone_cycle(self):
        return self._zone_cycle

    @property
    def line_zone(self):
        if self._activity != RUN:
            return None
        return self._zone_index

    @property
    def line_last_zone(self):
        return self._activity == RUN and self._zone_index == self._line[2] - 1

    @property
    def pending(self):
        return bool(self._status & STATUS_PENDING)

    @property
    def line_count(self):
        return self._line_count


class LanesModel:
    """Cycle model of one rbf_lanes at its own pins.

    step(n) covers pin cycle n. The lanes act on the port registers, which hold the pins of cycle n - 1, and a
    step's output leaves the partition's output register PARTITION_OUTPUT_STAGES cycles later. The reset pin is
    released again by the partition's two-flop synchronizer.
    """

    def __init__(self, lanes_per_group=2):
        if lanes_per_group not in (1, 2, 3):
            raise ValueError('lanes_per_group must be 1, 2 or 3')
        self.lanes_per_group = lanes_per_group
        self.logic = LaneLogic(lanes_per_group)
        self._zero_out = ((0,) * lanes_per_group, (0,) * lanes_per_group)
        self._zero_port = (0, (0,) * lanes_per_group, 0, 0, (0,) * lanes_per_group, None)
        self._reset_chain = [0, 0]
        self._rst_last = 0
        self._reset()

    def _reset(self):
        self.logic.reset()
        self._port = self._zero_port
        self._pipe = collections.deque([self._zero_out] * PARTITION_OUTPUT_STAGES)

    def step(self, rst_core_n, frame_in, lane_in_valid, lane_in_data, zone_tick=0, cfg_lane_en=0, cfg_skew=None,
             update=None):
        """Advance one core cycle and return (lane_out_valid, lane_out_data). cfg_skew has one 9-bit value a
        lane, and update is (upd_slot, upd_load, upd_delay, upd_slope) or None for upd_valid low."""
        lanes = self.lanes_per_group
        if len(lane_in_valid) != lanes or len(lane_in_data) != lanes:
            raise ValueError('lane_in_valid and lane_in_data need one entry per lane')
        if not rst_core_n:
            self._reset_chain = [0, 0]
            self._rst_last = 0
            self._reset()
            return [0] * lanes, [0] * lanes
        self._reset_chain = [self._rst_last, self._reset_chain[0]]
        self._rst_last = 1
        active = self._reset_chain[1]

        result = self.logic.cycle(self._port) if active else self._zero_out

        if active:
            skew = tuple((cfg_skew or (0,) * lanes)[lane] & 0x1FF for lane in range(lanes))
            data = tuple((word & 0xFFF) if bit else 0 for word, bit in zip(lane_in_data, lane_in_valid))
            self._port = (1 if frame_in else 0, data, 1 if zone_tick else 0, cfg_lane_en & ((1 << lanes) - 1),
                          skew, self._lane_update(update))
        else:
            self._port = self._zero_port

        pipe = self._pipe
        pipe.append(result)
        out_valid, out_data = pipe.popleft()
        return list(out_valid), list(out_data)

    def _lane_update(self, update):
        if update is None:
            return None
        slot, load, delay, slope = update
        lane, target = divmod(slot, SLOTS_PER_LANE)
        if lane >= self.lanes_per_group:
            return None
        return (lane, target, bool(load), delay & 0x3FFFFF, slope & 0xFFFF)

    @property
    def phase(self):
        return self.logic.counter.phase

    @property
    def zone_frame(self):
        return self.logic.zone_frame
