"""Pupil tracker reference model"""

# Operation codes of the bench stimulus
EVENT = 0
RING_WRITE = 1
RING_CHECK = 2
WAIT = 3
BIST = 4
CORE_RESET = 5
RING_RESET = 6
RES_READY = 7
PACKET_RESET = 8
END = 9
ACCESS_RESET = 10
ACCESS_RING_RESET = 11
ACCESS_BOTH_RESET = 12
TAP_STATUS = 13
ACK_RESET = 14
TAP_RESET = 15

# Register indices
ID = 0x00
STATUS = 0x01
TIMEBASE = 0x02
SURFACE = 0x03
GATE = 0x04
GLINT = 0x05
ACQUIRE = 0x06
EVENTS = 0x08
REJECTED = 0x09
FITTED = 0x0A
DROPPED = 0x0B
GLINTED = 0x0C
BATCHES = 0x0D
RESULTS_LOST = 0x0E

COUNTERS = (EVENTS, REJECTED, FITTED, DROPPED, GLINTED, BATCHES, RESULTS_LOST)

RESET_VALUES = {
    TIMEBASE: 1000,
    SURFACE: 64 | 32 << 8 | 2 << 16,
    GATE: 3 | 24 << 8 | 32 << 16 | 1 << 24,
    GLINT: 3 | 224 << 8 | 6 << 16,
    ACQUIRE: 24,
}

FIELD_MASKS = {
    TIMEBASE: 0x0000FFFF,
    SURFACE: 0x000FFFFF,
    GATE: 0x07FF1F1F,
    GLINT: 0x000FFF0F,
    ACQUIRE: 0x000000FF,
}

ID_VALUE = 0x50540001

BATCH_EVENTS = 256
STALE = 0x1FFF
HALF_WRAP_US = 32768
PIVOT_LIMIT = 1 << 14
DISC_LIMIT = 1 << 28

# Two accepted fits in a row settle the gate when their depths -q differ by
# at most this shift of the earlier one
SETTLE_SHIFT = 4

# Fraction bits of the totals of degree 0 and 1, and the normalization shifts
# of the solver for those degrees and for degrees 2 to 4
FRACTION_BITS = 16
LOW_DEGREE_SHIFT = 38
HIGH_DEGREE_SHIFT = 54

# Moment order of the accumulator and the snapshot
MOMENTS = ((0, 0), (1, 0), (0, 1), (2, 0), (1, 1), (0, 2), (3, 0), (2, 1),
           (1, 2), (0, 3), (4, 0), (3, 1), (2, 2), (1, 3), (0, 4))

# Cycle estimates of the bench operations, for the time base and run length
RING_ACCESS_CYCLES = 150
BIST_CYCLES = 36000
INIT_CYCLES = 2100
END_CYCLES = 1200
PACKET_WAIT_CYCLES = 500
TAP_STATUS_CYCLES = 3800


# Fixed-point helpers

SAT_MAX = (1 << 47) - 1
SAT_MIN = -(1 << 47)


def sat(value):
    return max(SAT_MIN, min(SAT_MAX, value))


def mul(a, b):
    return sat((a * b) >> 30)


def clamp(value, low, high):
    return max(low, min(high, value))


def shift(value, amount):
    return value << amount if amount >= 0 else value >> -amount


def twos(value, bits):
    return value & ((1 << bits) - 1)


def circle_conic(cx, cy, radius):
    dx = cx - 128
    dy = cy - 96
    return (1 << 25, 0, 1 << 25, -dx << 19, -dy << 19,
            (dx * dx + dy * dy - radius * radius) << 11)


RESET_CONIC = circle_conic(128, 96, 24)
RESET_CENTRE = (128 << 8, 96 << 8)


def window_origin(px, py):
    return clamp(px - 64, 0, 128), clamp(py - 32, 0, 128)


# Conic solver

def solve(moments, fitted, min_fitted):
    """Return (code, conic, centre, depth) for one snapshot, conic in s3.26."""
    if fitted < min_fitted:
        return 1, None, None, None

    # Normalize the moments
    e = max(1, moments[(0, 0)].bit_length())
    m = {}
    for (a, b), value in moments.items():
        base = LOW_DEGREE_SHIFT if a + b <= 1 else HIGH_DEGREE_SHIFT
        m[(a, b)] = sat(shift(value, base - 7 * (a + b) - e))

    # Form the normal equations
    s00 = sat(sat(m[4, 0] - sat(m[2, 2] << 1)) + m[0, 4])
    s01 = sat(m[3, 1] - m[1, 3])
    s02 = sat(m[3, 0] - m[1, 2])
    s03 = sat(m[2, 1] - m[0, 3])
    s04 = sat(m[2, 0] - m[0, 2])
    s11, s12, s13, s14 = m[2, 2], m[2, 1], m[1, 2], m[1, 1]
    s22, s23, s24 = m[2, 0], m[1, 1], m[1, 0]
    s33, s34, s44 = m[0, 2], m[0, 1], m[0, 0]
    r = [sat(m[0, 4] - m[2, 2]), sat(-m[1, 3]), sat(-m[1, 2]),
         sat(-m[0, 3]), sat(-m[0, 2])]
    a = [
        [s00, s01, s02, s03, s04, r[0]],
        [s01, s11, s12, s13, s14, r[1]],
        [s02, s12, s22, s23, s24, r[2]],
        [s03, s13, s23, s33, s34, r[3]],
        [s04, s14, s24, s34, s44, r[4]],
    ]

    # Eliminate
    inverse = [0] * 5
    for k in range(5):
        if a[k][k] < PIVOT_LIMIT:
            return 2, None, None, None
        inverse[k] = (1 << 60) // a[k][k]
        for i in range(k + 1, 5):
            factor = mul(a[i][k], inverse[k])
            for j in range(k + 1, 6):
                a[i][j] = sat(a[i][j] - mul(factor, a[k][j]))

    # Substitute back
    phi = [0] * 5
    for i in range(4, -1, -1):
        total = a[i][5]
        for j in range(i + 1, 5):
            total = sat(total - mul(a[i][j], phi[j]))
        phi[i] = mul(total, inverse[i])
    ca, cb, cd, ce, cf = phi
    cc = sat((1 << 30) - ca)

    # Check the ellipse and find its centre
    disc = sat(sat(mul(ca, cc) << 2) - mul(cb, cb))
    if disc < DISC_LIMIT:
        return 3, None, None, None
    inverse_disc = (1 << 60) // disc
    x0 = mul(sat(mul(cb, ce) - sat(mul(cc, cd) << 1)), inverse_disc)
    y0 = mul(sat(mul(cb, cd) - sat(mul(ca, ce) << 1)), inverse_disc)
    cx = 32768 + (x0 >> 15)
    cy = 24576 + (y0 >> 15)
    if not 0 <= cx <= 65535 or not 0 <= cy <= 49151:
        return 4, None, None, None
    q = sat(cf + (sat(mul(cd, x0) + mul(ce, y0)) >> 1))
    if q >= 0:
        return 5, None, None, None

    # Reject the fit when the events' mean lies more than sqrt(3/8) of the
    # way out, measured in the conic's own metric
    m00 = m[0, 0]
    dx = sat(m[1, 0] - mul(m00, x0))
    dy = sat(m[0, 1] - mul(m00, y0))
    across = sat(mul(ca, dx) + mul(cb, dy))
    spread = sat(mul(dx, across) + mul(dy, mul(cc, dy)))
    depth = sat(-q)
    scale = mul(mul(m00, m00), depth)
    if spread > (scale >> 2) + (scale >> 3):
        return 6, None, None, None

    limit = (1 << 29) - 1
    conic = tuple(clamp(value >> 4, -limit, limit)
                  for value in (ca, cb, cc, cd, ce, cf))
    return 0, conic, (cx, cy), depth


# Contour gate arithmetic

def gate_weight(conic, band, x, y):
    ca, cb, cc, cd, ce, cf = conic
    xc = x - 128
    yc = y - 96
    q = (ca * xc * xc + cb * xc * yc + cc * yc * yc
         + (cd << 7) * xc + (ce << 7) * yc + (cf << 14))
    gx = 2 * ca * xc + cb * yc + (cd << 7)
    gy = cb * xc + 2 * cc * yc + (ce << 7)
    qs = clamp(q >> 20, -(1 << 23) + 1, (1 << 23) - 1)
    gxs = clamp(gx >> 20, -(1 << 17) + 1, (1 << 17) - 1)
    gys = clamp(gy >> 20, -(1 << 17) + 1, (1 << 17) - 1)
    left = qs * qs
    right = band * band * (gxs * gxs + gys * gys)
    if 4 * left <= right:
        return 4
    if left <= right:
        return 2
    if left <= 4 * right:
        return 1
    return 0


class GateState:
    def __init__(self, tracking, conic, wx0, wy0, settled=None):
        self.tracking = tracking
        self.settled = tracking if settled is None else settled
        self.conic = conic
        self.wx0 = wx0
        self.wy0 = wy0


class Cluster:
    def __init__(self):
        self.valid = False
        self.gx = 0
        self.gy = 0
        self.hits = 0
        self.age = 0

    def field(self):
        if not self.valid:
            return 0
        return self.gx << 16 | self.gy << 4 | self.hits


class Model:
    """Event-level model of the block, driven by bench operations."""

    def __init__(self, sweep=True, slot_expiry=True, equal_codes_older=True):
        # Options that break one rule each, for the bench cases' self-checks
        self.sweep = sweep
        self.slot_expiry = slot_expiry
        self.equal_codes_older = equal_codes_older

        self.cycle = 0
        self.epoch_cycle = 0
        self.epoch_us = 0
        self.res_ready = True
        self.packets = []
        self.outcomes = []
        self.conics = []
        self.margins = []
        self.registers = dict(RESET_VALUES)
        self.lifetime = {index: 0 for index in COUNTERS}
        self.window_events = 0
        self.held_events = 0
        self.core_reset()

    # Time base

    def counter_at(self, cycle):
        timebase = max(1, self.registers[TIMEBASE])
        return self.epoch_us + (cycle - self.epoch_cycle) // timebase

    def rebase(self):
        self.epoch_us = self.counter_at(self.cycle)
        self.epoch_cycle = self.cycle

    def next_event_time(self, gap):
        return self.counter_at(self.cycle + gap + 2)

    def unwrap(self, timestamp):
        estimate = self.counter_at(self.cycle)
        delta = (timestamp - estimate) & 0xFFFF
        if delta >= 0x8000:
            delta -= 0x10000
        return estimate + delta

    # Resets and BIST

    def core_reset(self):
        self.rebase()
        self.registers = dict(RESET_VALUES)
        self.counters = {index: 0 for index in COUNTERS}
        self.clear_memories()
        self.column_slots = [None] * 128
        self.row_slots = [None] * 64
        self.gate = GateState(False, RESET_CONIC, 64, 64)
        self.next_gate = {}
        self.clusters = [Cluster() for _ in range(8)]
        self.candidates = [None, None]
        self.last_depth = None
        self.totals = {key: 0 for key in MOMENTS}
        self.sums = {key: 0 for key in MOMENTS}
        self.batch = 0
        self.batch_count = 0
        self.batch_fitted = 0
        self.batch_sum_x = 0
        self.batch_sum_y = 0
        self.batch_code = 0
        self.accepted_conic = RESET_CONIC
        self.accepted_centre = RESET_CENTRE
        self.current = None
        self.pending = None
        self.bist_done = False
        self.bist_pass = False

    def count(self, index):
        self.counters[index] += 1
        self.lifetime[index] += 1

    def clear_memories(self):
        self.timestamps = {}
        self.surface = [0] * (128 * 64)

    # Register port

    def write_register(self, index, value):
        if index in FIELD_MASKS:
            if index == TIMEBASE:
                self.rebase()
            self.registers[index] = value & FIELD_MASKS[index]
        elif index in self.counters:
            self.counters[index] = 0

    def read_register(self, index):
        if index == ID:
            return ID_VALUE
        if index == STATUS:
            return int(self.gate.tracking)
        if index in self.registers:
            return self.registers[index]
        if index in self.counters:
            return self.counters[index] & 0xFFFFFFFF
        return 0

    def bist_status(self, in_reset=False):
        """Done and pass bits that MBIST_STATUS captures now or in a core reset."""
        if in_reset:
            return 0
        if self.bist_done and not self.bist_pass:
            raise ValueError("the status of a failing BIST is not modelled")
        return int(self.bist_pass) << 1 | int(self.bist_done)

    def field(self, index, low, bits):
        return self.registers[index] >> low & ((1 << bits) - 1)

    # Event path

    def in_window(self, gate, x, y):
        return (gate.wx0 <= x <= gate.wx0 + 127
                and gate.wy0 <= y <= gate.wy0 + 63)

    def gate_for_next_event(self):
        if self.batch_count == 0 and self.batch in self.next_gate:
            return self.next_gate[self.batch]
        return self.gate

    def read_margin(self, x, y, time):
        """Distance in us of the next event's reads from the age limit."""
        margin = 1 << 20
        entry = self.timestamps.get((x, y))
        if entry is not None:
            margin = min(margin, abs(time - entry[1] - HALF_WRAP_US))
        gate = self.gate_for_next_event()
        if self.in_window(gate, x, y):
            for slot in self.slot_view(gate, x, y, time):
                if slot is not None:
                    margin = min(margin, abs(time - slot[1] - HALF_WRAP_US))
        return margin

    def slot_view(self, gate, x, y, time):
        if gate is self.gate:
            return self.column_slots[x & 127], self.row_slots[y & 63]
        columns, rows = self.moved_slots(gate, time)
        return columns[x & 127], rows[y & 63]

    def moved_slots(self, gate, time, code=None):
        columns = list(self.column_slots)
        rows = list(self.row_slots)
        for slot in range(128):
            old = self.gate.wx0 + (slot - self.gate.wx0) % 128
            new = gate.wx0 + (slot - gate.wx0) % 128
            if old != new:
                columns[slot] = (code, time)
        for slot in range(64):
            old = self.gate.wy0 + (slot - self.gate.wy0) % 64
            new = gate.wy0 + (slot - gate.wy0) % 64
            if old != new:
                rows[slot] = (code, time)
        return columns, rows

    def event(self, data):
        x = data & 0xFF
        y = data >> 8 & 0xFF
        polarity = data >> 16 & 1
        timestamp = data >> 17 & 0xFFFF
        if y > 191:
            self.count(REJECTED)
            return
        self.count(EVENTS)

        # Reload the time base
        time = self.unwrap(timestamp)
        if time != self.counter_at(self.cycle):
            self.epoch_us = time
            self.epoch_cycle = self.cycle
        code = min(timestamp >> 3, STALE - 1)

        # Apply the gate state of this batch at its first event
        first = self.batch_count == 0
        if first and self.batch in self.next_gate:
            state = self.next_gate.pop(self.batch)
            self.column_slots, self.row_slots = self.moved_slots(
                state, time, code)
            self.gate = state

        # Merge the timestamp entry
        entry = self.timestamps.get((x, y))
        self.timestamps[(x, y)] = (code, time)
        stale = entry is None
        if entry is not None:
            self.margins.append(abs(time - entry[1] - HALF_WRAP_US))
            if time - entry[1] >= HALF_WRAP_US and self.sweep:
                stale = True
        previous = STALE if stale else entry[0]
        dt = (code - previous) % 8192
        saturated = stale or dt >= 4096

        # Surface
        gate = self.gate
        window = self.in_window(gate, x, y)
        surface = 0
        if window:
            lane = (y & 63) * 128 + (x & 127)
            old = self.surface[lane]
            for slot in (self.column_slots[x & 127], self.row_slots[y & 63]):
                if slot is None:
                    continue
                slot_code, slot_time = slot
                self.margins.append(abs(time - slot_time - HALF_WRAP_US))
                if self.slot_expiry and time - slot_time >= HALF_WRAP_US:
                    continue
                difference = (slot_code - previous) % 8192
                if difference == 0 and not self.equal_codes_older:
                    continue
                if difference < 4096:
                    old = 0
            tau = self.field(SURFACE, 16, 4)
            steps = dt >> tau
            decayed = 0 if saturated or steps >= 8 else old >> steps
            increment = self.field(SURFACE, 0 if polarity else 8, 8)
            surface = min(255, decayed + increment)
            self.surface[lane] = surface

        # Distance weight
        distance = 0
        if window:
            band = self.field(GATE, 0 if gate.tracking else 8, 5)
            distance = gate_weight(gate.conic, band, x, y)

        # Glints
        taken = False
        held = False
        if window:
            taken, held = self.glint_event(x, y, polarity, surface, distance,
                                           gate.tracking, gate.settled)
            if taken:
                self.count(GLINTED)
            if held:
                self.held_events += 1

        # Combined weight
        weight = 0
        if window and not taken and not held:
            self.window_events += 1
            weight = distance * (1 + (surface >> 4))

        # Accumulate
        if weight:
            self.count(FITTED)
            self.batch_fitted += 1
            xc = x - 128
            yc = y - 96
            for key in MOMENTS:
                self.sums[key] += weight * xc ** key[0] * yc ** key[1]
        self.batch_count += 1
        self.batch_sum_x += x
        self.batch_sum_y += y
        self.batch_code = code
        if self.batch_count == BATCH_EVENTS:
            self.close_batch()

    def glint_event(self, x, y, polarity, surface, distance, tracking,
                    settled):
        """Match, hold or allocate, and return (taken, held)."""
        radius = self.field(GLINT, 0, 4)
        for cluster in self.clusters:
            if (cluster.valid and abs(x - (cluster.gx >> 4)) <= radius
                    and abs(y - (cluster.gy >> 4)) <= radius):
                cluster.gx += ((x << 4) - cluster.gx) >> 3
                cluster.gy += ((y << 4) - cluster.gy) >> 3
                cluster.hits = min(15, cluster.hits + 1)
                if tracking and distance <= 1:
                    cluster.age = 0
                return True, False
        if not polarity or surface < self.field(GLINT, 8, 8):
            return False, False
        if not tracking:
            return False, True
        if distance or not settled:
            return False, False

        # Allocate on a second strong event near a candidate
        free = [cluster for cluster in self.clusters if not cluster.valid]
        for index, candidate in enumerate(self.candidates):
            if (candidate is not None and free
                    and abs(x - candidate[0]) <= radius
                    and abs(y - candidate[1]) <= radius):
                cluster = free[0]
                cluster.valid = True
                cluster.gx = x << 4
                cluster.gy = y << 4
                cluster.hits = 1
                cluster.age = 0
                self.candidates[index] = None
                return True, False
        if self.candidates[0] is not None:
            self.candidates[1] = self.candidates[0]
        self.candidates[0] = (x, y)
        return False, False

    # Batch close, solve and result

    def close_batch(self):
        limit = self.field(GLINT, 16, 4)
        for cluster in self.clusters:
            if cluster.valid:
                if cluster.age >= limit:
                    cluster.valid = False
                cluster.age = min(15, cluster.age + 1)
        glints = [(cluster.valid, cluster.field()) for cluster in self.clusters]
        self.candidates = [None, None]

        forget = self.field(GATE, 24, 3) or 1
        for key in MOMENTS:
            total = self.totals[key]
            fraction = FRACTION_BITS if sum(key) <= 1 else 0
            self.totals[key] = (total - (total >> forget)
                                + (self.sums[key] << fraction))
            self.sums[key] = 0
        self.count(BATCHES)

        code, conic, centre, depth = solve(self.totals, self.batch_fitted,
                                           self.field(GATE, 16, 8))
        if code == 0:
            settled = (self.last_depth is not None
                       and abs(depth - self.last_depth)
                       <= self.last_depth >> SETTLE_SHIFT)
            self.last_depth = depth
            self.accepted_conic = conic
            self.accepted_centre = centre
            wx0, wy0 = window_origin(centre[0] >> 8, centre[1] >> 8)
            state = GateState(True, conic, wx0, wy0, settled)
        else:
            self.last_depth = None
            wx0, wy0 = window_origin(self.batch_sum_x >> 8,
                                     self.batch_sum_y >> 8)
            state = GateState(False, circle_conic(wx0 + 64, wy0 + 32,
                                                  self.registers[ACQUIRE]),
                              wx0, wy0)
        self.next_gate[self.batch + 2] = state

        packet = self.packet(code, state.tracking, glints)
        self.outcomes.append((self.batch, code, self.batch_fitted,
                              self.accepted_centre if code == 0 else None,
                              (wx0, wy0)))
        self.conics.append(self.accepted_conic)
        self.result(packet)

        self.batch = (self.batch + 1) & 0xFFFF
        self.batch_count = 0
        self.batch_fitted = 0
        self.batch_sum_x = 0
        self.batch_sum_y = 0

    def packet(self, code, tracking, glints):
        mask = 0
        for index, (valid, _) in enumerate(glints):
            mask |= int(valid) << index
        fields = [field for _, field in glints]
        ca, cb, cc, cd, ce, cf = (twos(value, 30)
                                  for value in self.accepted_conic)
        cx, cy = self.accepted_centre
        beats = [
            1 << 63 | self.batch << 44 | self.batch_fitted << 35
            | int(code == 0) << 25 | int(tracking) << 24 | code << 21
            | mask << 13 | self.batch_code,
            ca << 30 | cb,
            cc << 30 | cd,
            ce << 30 | cf,
            cx << 44 | cy << 28 | fields[0],
            fields[1] << 32 | fields[2] << 4,
            fields[3] << 32 | fields[4] << 4,
            fields[5] << 32 | fields[6] << 4,
            fields[7] << 32,
        ]
        return [beat | (index & 7) << 60 if index else beat
                for index, beat in enumerate(beats)]

    def result(self, packet):
        # The packet offered while res_ready is low keeps its beat 0, so
        # only the one waiting behind it is replaced.
        if self.res_ready:
            self.packets.append(packet)
        elif self.current is None:
            self.current = packet
        else:
            if self.pending is not None:
                self.count(RESULTS_LOST)
            self.pending = packet

    def release_results(self):
        for packet in (self.current, self.pending):
            if packet is not None:
                self.packets.append(packet)
        self.current = None
        self.pending = None

    # Bench operations

    def apply(self, op, gap, arg):
        """Run one bench operation; return the expected read value."""
        self.cycle += gap
        if op == EVENT:
            self.cycle += 2
            self.event(arg & ((1 << 33) - 1))
        elif op == RING_WRITE:
            self.cycle += RING_ACCESS_CYCLES
            self.write_register(arg >> 32 & 0xFF, arg & 0xFFFFFFFF)
        elif op == RING_CHECK:
            self.cycle += RING_ACCESS_CYCLES
            return self.read_register(arg >> 32 & 0xFF)
        elif op in (WAIT, TAP_RESET):
            # The bench plays a TAP reset beside the next operations, and the core never sees it
            pass
        elif op == BIST:
            self.cycle += BIST_CYCLES
            self.clear_memories()
            self.bist_done = True
            self.bist_pass = bool(arg >> 1 & 1)
        elif op == CORE_RESET:
            self.cycle += (arg & 0xFFFF) + INIT_CYCLES
            self.core_reset()
        elif op == RING_RESET:
            self.cycle += 10 * (arg & 0xFFFF)
        elif op == RES_READY:
            level = arg & 3
            if level == 2:
                raise ValueError("random res_ready is not modelled")
            self.res_ready = level == 0
            if self.res_ready:
                self.release_results()
        elif op == PACKET_RESET:
            if self.current is not None:
                raise ValueError("packet reset with a result held back")
            self.res_ready = True
            self.cycle += PACKET_WAIT_CYCLES + (arg >> 4 & 0xFFFF) + INIT_CYCLES
            # The packet that the reset meets is never listed, even when
            # its last beats pass before the synchronized reset acts.
            if self.packets:
                self.packets.pop()
            self.core_reset()
        elif op == END:
            self.cycle += END_CYCLES
        elif op in (ACCESS_RESET, ACCESS_BOTH_RESET):
            self.cycle += 10 * (arg >> 40 & 0xF) + 64 + INIT_CYCLES
            self.cycle += 2 * RING_ACCESS_CYCLES
            self.core_reset()
        elif op == ACCESS_RING_RESET:
            self.cycle += 10 * (arg >> 40 & 0xF) + 80 + 2 * RING_ACCESS_CYCLES
        elif op == TAP_STATUS:
            self.cycle += TAP_STATUS_CYCLES
            if arg >> 2 & 1:
                self.cycle += 64 + INIT_CYCLES
                self.core_reset()
            return self.bist_status()
        elif op == ACK_RESET:
            self.cycle += (arg >> 40 & 0xF) + 64 + INIT_CYCLES
            self.cycle += 2 * RING_ACCESS_CYCLES
            self.core_reset()
        else:
            raise ValueError(f"unknown operation {op}")
        return None


def encode(op, gap, arg):
    assert 0 <= gap < 1 << 16 and 0 <= arg < 1 << 44
    return op << 60 | gap << 44 | arg


def decode(word):
    return word >> 60, word >> 44 & 0xFFFF, word & ((1 << 44) - 1)


def event_data(timestamp, polarity, y, x):
    return (timestamp & 0xFFFF) << 17 | polarity << 16 | y << 8 | x
