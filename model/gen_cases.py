"""Test cases of the testbench: sample recipe, scenarios and expected reports."""

import copy
import math
import os
import random
import sys

LONG_SLOTS = 240
SHORT_SLOTS = 128
SLOT_UNITS = 128
MASK32 = 0xFFFFFFFF

# record kinds
KIND_PARAM = 1
KIND_REPLY = 2
KIND_FRUIT = 3
KIND_DSC = 4
KIND_POS = 5
KIND_EXPECT = 6
KIND_AHB = 7
KIND_RPT = 8
KIND_CHECK = 9
KIND_SMP = 10
KIND_ROTATION = 11

# carrier offsets: phase in 1/64 turn, table entries in 1/127
ROTATION_STEPS = 64
ROTATION = [(round(127 * math.cos(2 * math.pi * k / 64)), round(127 * math.sin(2 * math.pi * k / 64)))
            for k in range(64)]

# run parameters
PARAM_SEED = 0
PARAM_NOISE_SEED = 1
PARAM_NOISE_BITS = 2
PARAM_MAX_CYCLES = 3
PARAM_DSC_GAP = 4
PARAM_POS_GAP = 5
PARAM_MEASURE = 7
PARAM_STALL_LIMIT = 8
PARAM_FABRIC_PHASE_PS = 9

# AHB operations and responses
AHB_IDLE = 0
AHB_WRITE = 1
AHB_READ = 2
AHB_WAIT_IRQ = 3
AHB_WAIT_SETTLED = 4
AHB_RESET = 5
AHB_OTHER = 6

RESP_OKAY = 0
RESP_ERROR = 1
RESP_EITHER = 2


# noise

def xorshift(x):
    x ^= (x << 13) & MASK32
    x ^= x >> 17
    x ^= (x << 5) & MASK32
    return x


def noise_value(first, second, k, noise_bits):
    if noise_bits == 0:
        return 0
    nibble = (first >> (4 * k)) if k < 8 else (second >> (4 * (k - 8)))
    value = nibble & ((1 << noise_bits) - 1)
    if value >= 1 << (noise_bits - 1):
        value -= 1 << noise_bits
    return value


# envelope

def overlap(a, b, c, d):
    return max(0, min(b, d) - max(a, c))


def slot_active(j, long, bits):
    count = 112 if long else 56
    if j in (0, 2, 7, 9):
        return True
    if j < 16:
        return False
    i = (j - 16) // 2
    if i >= count:
        return False
    bit = (bits >> (111 - i)) & 1
    return bool(bit) if (j - 16) % 2 == 0 else not bit


def reply_weight(start16, long, bits, s):
    slots = LONG_SLOTS if long else SHORT_SLOTS
    rel = 16 * s - start16
    first = rel // SLOT_UNITS
    weight = 0
    for j in (first, first + 1):
        if 0 <= j < slots and slot_active(j, long, bits):
            weight += overlap(SLOT_UNITS * j, SLOT_UNITS * j + SLOT_UNITS, rel, rel + 16)
    return weight


def saturate8(value):
    return max(-128, min(127, value))


def pack_amplitudes(amps):
    """Six (I, Q) pairs, element e in bits 16e+15:16e, I in the low byte."""
    word = 0
    for e, (i, q) in enumerate(amps):
        word |= ((i & 0xFF) | ((q & 0xFF) << 8)) << (16 * e)
    return word


def pack_samples(values):
    word = 0
    for k, value in enumerate(values):
        word |= (value & 0xFF) << (8 * k)
    return word


class Component:
    """A reply (pulses from its bits) or a fruit interval, in 1/16 sample."""

    def __init__(self, start16, amps, long=None, bits=0, end16=None, freq=0):
        self.start16 = start16
        self.amps = amps
        self.freq = freq
        self.reply = long is not None
        self.long = bool(long)
        self.bits = bits
        if self.reply:
            self.end16 = start16 + SLOT_UNITS * (LONG_SLOTS if long else SHORT_SLOTS)
        else:
            self.end16 = end16

    def weight(self, s):
        if self.reply:
            return reply_weight(self.start16, self.long, self.bits, s)
        return overlap(self.start16, self.end16, 16 * s, 16 * s + 16)

    def rotated(self, s):
        """Amplitudes turned by the carrier offset at sample s, in 1/127."""
        c, q = ROTATION[(self.freq * (s - (self.start16 >> 4))) % ROTATION_STEPS]
        return [(i * c - j * q, i * q + j * c) for i, j in self.amps]


class Stream:
    """The bench's sample stream: stream index s counts every strobe of the run."""

    def __init__(self, noise_seed, noise_bits):
        self.noise_seed = noise_seed or 1
        self.noise_bits = noise_bits
        self.components = []
        self.samples = []

    def add(self, component):
        self.components.append(component)

    def ordered(self):
        return sorted(self.components, key=lambda c: c.start16)

    def generate(self, count):
        """Samples 0 to count-1, each a list of 12 values (element e: 2e is I, 2e+1 is Q)."""
        components = self.ordered()
        state = self.noise_seed
        first_live = 0
        out = []
        for s in range(count):
            acc = [0] * 12
            while first_live < len(components) and components[first_live].end16 <= 16 * s:
                first_live += 1
            for c in components[first_live:]:
                if c.start16 >= 16 * s + 16:
                    break
                w = c.weight(s)
                if w:
                    turned = c.rotated(s)
                    for k in range(12):
                        acc[k] += w * turned[k // 2][k % 2]
            state = xorshift(state)
            first = state
            state = xorshift(state)
            second = state
            out.append([saturate8((acc[k] >> 11) + noise_value(first, second, k, self.noise_bits))
                        for k in range(12)])
        self.samples = out
        return out

    def element_samples(self, s):
        """Sample s as six (I, Q) pairs."""
        values = self.samples[s]
        return [(values[2 * e], values[2 * e + 1]) for e in range(6)]

    def checksum(self, count):
        total = 0
        for values in self.samples[:count]:
            word = pack_samples(values)
            for part in range(3):
                total = (total * 33 + ((word >> (32 * part)) & MASK32)) & MASK32
        return total


# records

class Record:
    """One 384-bit case record: header gates and a 272-bit payload."""

    def __init__(self, kind, payload=0, wait_flag=0, set_flag=0, wait_sample=0,
                 wait_reports=0, wait_dsc=0, delay=0, options=0):
        self.kind = kind
        self.payload = payload
        self.wait_flag = wait_flag
        self.set_flag = set_flag
        self.wait_sample = wait_sample
        self.wait_reports = wait_reports
        self.wait_dsc = wait_dsc
        self.delay = delay
        self.options = options

    def word(self):
        value = self.payload & ((1 << 272) - 1)
        value |= (self.options & 0xFF) << 272
        value |= (self.delay & 0xFFFF) << 280
        value |= (self.wait_dsc & 0xFFFF) << 296
        value |= (self.wait_reports & 0xFFFF) << 312
        value |= (self.wait_sample & MASK32) << 328
        value |= (self.set_flag & 0xFF) << 360
        value |= (self.wait_flag & 0xFF) << 368
        value |= (self.kind & 0xFF) << 376
        return "%096x" % value


def param_record(index, value):
    return Record(KIND_PARAM, ((index & 0xFFFF) << 32) | (value & MASK32))


def component_record(c):
    if c.reply:
        payload = ((c.start16 & MASK32) << 224) | (int(c.long) << 223) | (c.bits << 96)
        payload |= (c.freq & 0xFF) << 208
        kind = KIND_REPLY
    else:
        payload = ((c.start16 & MASK32) << 224) | ((c.end16 & MASK32) << 192)
        payload |= (c.freq & 0xFF) << 184
        kind = KIND_FRUIT
    return Record(kind, payload | pack_amplitudes(c.amps))


def rotation_records():
    records = []
    for group in range(ROTATION_STEPS // 16):
        payload = 0
        for j in range(16):
            c, q = ROTATION[16 * group + j]
            payload |= ((c & 0xFF) | ((q & 0xFF) << 8)) << (16 * j)
        records.append(Record(KIND_ROTATION, payload, options=group))
    return records


def check_record(index, checksum):
    return Record(KIND_CHECK, ((index & MASK32) << 224) | ((checksum & MASK32) << 192))


def spacing_record(from_sample, low, high):
    return Record(KIND_SMP, ((low & 0xFF) << 248) | ((high & 0xFF) << 240), wait_sample=from_sample)


def dsc_record(tag, long, pos_expected, bits, start, age=None, reserved=0, **gates):
    payload = ((tag & 0xFF) << 256) | (int(long) << 255) | (int(pos_expected) << 254)
    payload |= ((start & MASK32) << 192) | ((reserved & 0xFFFF) << 176) | bits
    options = 0
    if age is not None:
        payload |= (age & 0xFFFF) << 224
        options |= 1
    return Record(KIND_DSC, payload, options=options, **gates)


def pos_record(tag, position, late=False, **gates):
    x, y, z = position
    payload = ((tag & 0xFF) << 256) | ((x & 0xFFFFFF) << 48) | ((y & 0xFFFFFF) << 24) | (z & 0xFFFFFF)
    return Record(KIND_POS, payload, options=int(late), **gates)


EXP_OPTIONAL = 1
EXP_CAPACITY = 2

FIELD_MASKS = {
    "tag": 0xFF << 56, "verdict": 0x7 << 53, "degraded": 1 << 52, "calibration": 1 << 51,
    "u": 0xFFF << 39, "v": 0xFFF << 27, "error": 0x7F << 20, "arrival": 0xFFFFF,
}
ALL_FIELDS = (1 << 64) - 1


def expect_record(report, mask=ALL_FIELDS, options=0):
    return Record(KIND_EXPECT, ((mask & ((1 << 64) - 1)) << 64) | (report & ((1 << 64) - 1)),
                  options=options)


def ahb_record(op, addr=0, wdata=0, expect=0, mask=MASK32, alt=None, size=2, pipelined=False,
               response=RESP_OKAY, reset_domains=0, reset_offset=0, reset_length=16,
               other_waits=0, count=0, **gates):
    payload = (op & 0xF) << 268
    payload |= (size & 0x7) << 265
    payload |= int(pipelined) << 264
    payload |= (response & 0x3) << 262
    payload |= (reset_domains & 0x3) << 260
    payload |= (addr & 0xFFF) << 248
    payload |= (wdata & MASK32) << 216
    payload |= (expect & MASK32) << 184
    payload |= (mask & MASK32) << 152
    payload |= ((alt or 0) & MASK32) << 120
    payload |= (reset_offset & 0xFFFF) << 104
    payload |= (reset_length & 0xFFFF) << 88
    payload |= (other_waits & 0xFFFF) << 72
    payload |= count & MASK32
    return Record(KIND_AHB, payload, options=int(alt is not None), **gates)


def ready_record(percent_high, hold_low=0, **gates):
    return Record(KIND_RPT, ((percent_high & 0xFF) << 248) | ((hold_low & MASK32) << 216), **gates)


def write_case(path, records, generator_note):
    with open(path, "w") as out:
        out.write("// %s\n" % generator_note)
        for record in records:
            out.write(record.word() + "\n")


# ---------------------------------------------------------------------------
# scenes and cases

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from aoa import front, regmap, screening, solver, top, validator  # noqa: E402

CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
HEADER = "generated by model/gen_cases.py, do not edit"

# array of six elements, 1/1024 wavelength
ELEMENTS = [(0, 0), (461, 0), (0, 461), (1638, 922), (-1126, 1741), (717, -2253)]
REF_MASK = 0b11

# the core's first sample, counted from time zero: minimum reset, release, restart of the stream
STREAM_START_CYCLE = 86


def rotation_matrix(sc_pos, yaw):
    """Array axes in ECEF: z to nadir, x and y turned by yaw about it."""
    norm = math.sqrt(sum(c * c for c in sc_pos))
    z = [-c / norm for c in sc_pos]
    helper = [0.0, 0.0, 1.0]
    x = [helper[1] * z[2] - helper[2] * z[1], helper[2] * z[0] - helper[0] * z[2],
         helper[0] * z[1] - helper[1] * z[0]]
    nx = math.sqrt(sum(c * c for c in x))
    x = [c / nx for c in x]
    y = [z[1] * x[2] - z[2] * x[1], z[2] * x[0] - z[0] * x[2], z[0] * x[1] - z[1] * x[0]]
    cy, sy = math.cos(yaw), math.sin(yaw)
    xr = [cy * x[i] + sy * y[i] for i in range(3)]
    yr = [-sy * x[i] + cy * y[i] for i in range(3)]
    return [[round(16384 * c) for c in row] for row in (xr, yr, z)]


def solve3(m, r):
    """m^-1 r for a 3x3 matrix of floats."""
    a, b, c = m
    det = (a[0] * (b[1] * c[2] - b[2] * c[1]) - a[1] * (b[0] * c[2] - b[2] * c[0])
           + a[2] * (b[0] * c[1] - b[1] * c[0]))
    inv = [[(b[1] * c[2] - b[2] * c[1]) / det, (a[2] * c[1] - a[1] * c[2]) / det,
            (a[1] * b[2] - a[2] * b[1]) / det],
           [(b[2] * c[0] - b[0] * c[2]) / det, (a[0] * c[2] - a[2] * c[0]) / det,
            (a[2] * b[0] - a[0] * b[2]) / det],
           [(b[0] * c[1] - b[1] * c[0]) / det, (a[1] * c[0] - a[0] * c[1]) / det,
            (a[0] * b[1] - a[1] * b[0]) / det]]
    return [sum(inv[i][j] * r[j] for j in range(3)) for i in range(3)]


class Scene:
    """Array, spacecraft and attitude shared by the replies of a case."""

    def __init__(self, rng, cal_error=None):
        self.rng = rng
        self.sc_pos = (6_600_000 + rng.randint(-50_000, 50_000), rng.randint(-900_000, 900_000),
                       rng.randint(-900_000, 900_000))
        self.attitude = rotation_matrix(self.sc_pos, rng.uniform(-math.pi, math.pi))
        self.cal_error = cal_error or [0.0] * 6

    def amplitudes(self, u, v, amplitude, phase=None):
        if phase is None:
            phase = self.rng.uniform(0, 2 * math.pi)
        amps = []
        for e, (x, y) in enumerate(ELEMENTS):
            angle = 2 * math.pi * (x * u + y * v) / 1024 + self.cal_error[e] + phase
            amps.append((max(-127, min(127, round(amplitude * math.cos(angle)))),
                         max(-127, min(127, round(amplitude * math.sin(angle))))))
        return amps

    def claimed(self, u, v, slant=800_000.0, behind=False):
        """ECEF position whose predicted direction is (u, v)."""
        w = math.sqrt(max(0.0, 1.0 - u * u - v * v))
        if behind:
            w = -max(w, 0.2)
        r = [slant * u, slant * v, slant * w]
        m = [[c / 16384.0 for c in row] for row in self.attitude]
        d = solve3(m, r)
        return tuple(round(self.sc_pos[i] + d[i]) for i in range(3))

    def registers(self):
        writes = []
        for e, (x, y) in enumerate(ELEMENTS):
            writes.append((f"ELEM_POS{e}", (x & 0xFFFF) | ((y & 0xFFFF) << 16)))
        for axis, value in zip("XYZ", self.sc_pos):
            writes.append((f"SC_POS_{axis}", value & 0xFFFFFF))
        for k in range(9):
            writes.append((f"ATTITUDE{k}", self.attitude[k // 3][k % 3] & 0xFFFF))
        writes.append(("REF_MASK", REF_MASK))
        return writes


def random_direction(rng, limit=0.75):
    while True:
        u, v = rng.uniform(-limit, limit), rng.uniform(-limit, limit)
        if u * u + v * v <= limit * limit:
            return u, v


class Case:
    """One run: the stream, the port events with their gates, and the model's time line."""

    def __init__(self, name, seed, spacing=(4, 4), noise_bits=2, dsc_gap=(0, 3), pos_gap=(0, 3)):
        self.name = name
        self.rng = random.Random(seed)
        self.seed = seed
        self.stream = Stream(self.rng.getrandbits(32) | 1, noise_bits)
        self.params = {PARAM_SEED: seed, PARAM_NOISE_SEED: self.stream.noise_seed,
                       PARAM_NOISE_BITS: noise_bits, PARAM_DSC_GAP: dsc_gap[0] | (dsc_gap[1] << 16),
                       PARAM_POS_GAP: pos_gap[0] | (pos_gap[1] << 16),
                       PARAM_FABRIC_PHASE_PS: self.rng.randint(300, 12200)}
        self.records = [spacing_record(0, spacing[0], spacing[1])]
        self.spacings = [(0, (spacing[0] + spacing[1]) / 2)]
        self.block = top.Block(self.sample)
        self.dscs = []
        self.positions = []
        self.expect_options = {}
        self.expect_masks = {}
        self.seq_free = 0
        self.queue_takes = []
        self.last_pos_cycle = 0
        self.sample_limit = 0
        self.notes = []
        self.extra_expects = []
        self.accepted_before_reset = []

    # time line

    def set_spacing(self, from_sample, low, high):
        """Strobe spacing from a stream index on."""
        self.records.append(spacing_record(from_sample, low, high))
        self.spacings.append((from_sample, (low + high) / 2))

    def cycle_of(self, s):
        cycle = STREAM_START_CYCLE
        for k, (first, gap) in enumerate(self.spacings):
            end = self.spacings[k + 1][0] if k + 1 < len(self.spacings) else None
            if end is None or s <= end:
                return round(cycle + (s - first) * gap)
            cycle += (end - first) * gap
        return round(cycle)

    def sample_at(self, cycle):
        low, high = 0, 1 << 24
        while low < high:
            mid = (low + high + 1) // 2
            if self.cycle_of(mid) <= cycle:
                low = mid
            else:
                high = mid - 1
        return low

    def sample(self, s):
        if s >= len(self.stream.samples):
            raise RuntimeError(f"{self.name}: sample {s} is beyond the generated stream")
        return self.stream.element_samples(s)

    def run_model(self, cycle):
        if cycle > self.block.cycle:
            self.block.run(cycle)

    def report_cycle(self, count):
        """Cycle at which the model has pushed count reports."""
        while len(self.block.reports) < count:
            self.block.run(self.block.cycle + 1)
            if self.block.cycle > 5_000_000:
                raise RuntimeError(f"{self.name}: the model never reaches {count} reports")
        return self.block.reports[count - 1]["cycle"] + 4 if count else 0

    # signal

    def reply(self, start16, amps, long=True, bits=None, freq=None):
        if bits is None:
            bits = self.rng.getrandbits(112)
        if not long:
            bits &= ((1 << 56) - 1) << 56
        if freq is None:
            freq = self.rng.randint(-4, 4)
        c = Component(start16, amps, long=long, bits=bits, freq=freq)
        self.stream.add(c)
        return c

    def fruit(self, start16, end16, amps, freq=None):
        if freq is None:
            freq = self.rng.randint(-4, 4)
        self.stream.add(Component(start16, amps, end16=end16, freq=freq))

    def generate(self, count):
        """Build the stream once every reply and fruit pulse is in."""
        self.stream.generate(count)

    # ports

    def descriptor(self, tag, reply, pos_expected=True, at=None, wait_reports=0, wait_flag=0,
                   delay=0, age=None, start=None, expect_overrun=False, optional=False,
                   mask=ALL_FIELDS, capacity=False, set_flag=0,
                   after_dsc=None, taken_at=None, captured_before_reset=False, window=None):
        """A descriptor; at is the stream index at which it may be presented."""
        if start is None:
            start = reply.start16 // 16
        long = reply.long if reply is not None else True
        bits = reply.bits if reply is not None else 0
        present = self.cycle_of(at) if at is not None else 0
        if wait_reports:
            present = max(present, self.report_cycle(wait_reports))
        if after_dsc is not None:
            present = max(present, self.dscs[after_dsc]["accept"])
        present += delay + 3
        present = max(present, self.dscs[-1]["accept"] + 2 if self.dscs else 0)

        # queue of four: the entry four back must have been taken
        accept = present
        if len(self.queue_takes) >= 4:
            accept = max(accept, self.queue_takes[-4] + 1)
        take = max(accept + 3, self.seq_free)
        if taken_at is not None:
            take = max(take, taken_at)
        age_taken = self.sample_at(take) - 1 - start
        if age is not None:
            age_taken = min(4095, age + self.sample_at(take) - self.sample_at(present))
        length = 1920 if long else 1024
        overrun = captured_before_reset or not (length + 16 <= age_taken <= 2944)
        margin = min(abs(age_taken - (length + 16)), abs(2944 - age_taken))
        if overrun != expect_overrun:
            raise RuntimeError(f"{self.name}: tag {tag} is {'' if overrun else 'not '}overrun, "
                               f"age {age_taken} at take")
        if not expect_overrun and margin < 40:
            raise RuntimeError(f"{self.name}: tag {tag} has an age of {age_taken} at take, too close "
                               "to a limit")
        self.queue_takes.append(take)
        self.seq_free = take + (8 if overrun else top.SERVICE_CYCLES[bool(long)]) + 2
        if take < self.block.cycle:
            raise RuntimeError(f"{self.name}: tag {tag} is taken at {take}, before the model's "
                               f"time {self.block.cycle}")
        if overrun and age_taken >= 4095:
            mask &= ~FIELD_MASKS["arrival"]
        allow = None
        reserved = 0
        if window is not None:
            first, last = window
            allow = screening.window_allow(first, last, 116 if long else 60)
            reserved = (1 << 15) | ((last & 0x7F) << 7) | (first & 0x7F)
        self.block.take(take, tag, start, bits, long, int(pos_expected), overrun=overrun,
                        allow=allow)
        rec = dsc_record(tag, long, int(pos_expected), bits, start, age=age, reserved=reserved,
                         wait_sample=at or 0,
                         wait_reports=wait_reports, wait_flag=wait_flag, delay=delay,
                         set_flag=set_flag,
                         wait_dsc=after_dsc + 1 if after_dsc is not None else 0)
        self.records.append(rec)
        index = len(self.dscs)
        self.dscs.append(dict(tag=tag, accept=accept, take=take, overrun=overrun, index=index))
        options = (EXP_OPTIONAL if optional else 0) | (EXP_CAPACITY if capacity else 0)
        self.expect_options.setdefault(tag, []).append(options)
        self.expect_masks.setdefault(tag, []).append(mask)
        end_sample = start + length + 64
        self.sample_limit = max(self.sample_limit, end_sample, self.sample_at(take) + 64)
        return index

    def position(self, tag, xyz, after_dsc=None, delay=0, at=None, wait_reports=0, late=False,
                 wait_flag=0):
        """A claimed position, gated by a descriptor's acceptance, a stream index or reports."""
        cycle = 0
        if after_dsc is not None:
            cycle = self.dscs[after_dsc]["accept"] + delay
        if at is not None:
            cycle = max(cycle, self.cycle_of(at) + delay)
        if wait_reports:
            cycle = max(cycle, self.report_cycle(wait_reports) + delay)
        cycle = max(cycle + 2, self.last_pos_cycle + validator.GEOMETRY_CYCLES + 2)
        self.last_pos_cycle = cycle
        if cycle < self.block.cycle:
            raise RuntimeError(f"{self.name}: position {tag} at {cycle}, before the model's time")
        self.block.position(cycle, tag, xyz)
        gates = dict(wait_dsc=after_dsc + 1 if after_dsc is not None else 0, delay=delay,
                     wait_sample=at or 0, wait_reports=wait_reports, wait_flag=wait_flag)
        if after_dsc is None:
            gates["delay"] = delay
        self.records.append(pos_record(tag, xyz, late=late, **gates))
        self.sample_limit = max(self.sample_limit, self.sample_at(cycle) + 64)
        return cycle

    def ready(self, percent, hold_low=0, **gates):
        self.records.append(ready_record(percent, hold_low, **gates))

    # registers

    def write(self, name, value, model=True, **kwargs):
        offset = regmap.BY_NAME[name].offset if isinstance(name, str) else name
        self.records.append(ahb_record(AHB_WRITE, offset, value, **kwargs))
        if model:
            self.block.write(offset, value)

    def read(self, name, expect, mask=MASK32, **kwargs):
        offset = regmap.BY_NAME[name].offset if isinstance(name, str) else name
        self.records.append(ahb_record(AHB_READ, offset, expect=expect, mask=mask, **kwargs))

    def configure(self, scene, extra=(), flag=1):
        for name, value in list(scene.registers()) + list(extra):
            self.write(name, value)
        self.write("COMMIT", 1, set_flag=flag)

    def ahb(self, op, **kwargs):
        self.records.append(ahb_record(op, **kwargs))

    # output

    def finish(self, expect_count=None, measure=0):
        self.ahb(AHB_WAIT_SETTLED, count=2_000_000, set_flag=250)
        last = max([d["take"] for d in self.dscs] + [self.last_pos_cycle, 0])
        self.run_model(last + 4000)
        reports = self.block.reports
        if expect_count is not None and len(reports) != expect_count:
            raise RuntimeError(f"{self.name}: {len(reports)} reports, {expect_count} expected")
        self.params[PARAM_MEASURE] = measure
        self.params[PARAM_MAX_CYCLES] = last + 100000
        needed = self.sample_limit
        if needed > len(self.stream.samples):
            raise RuntimeError(f"{self.name}: the stream needs {needed} samples, "
                               f"{len(self.stream.samples)} generated")
        return reports

    def optional_report(self, tag):
        """A reply that a core reset may cut off: its report may come, with any content."""
        self.extra_expects.append(expect_record(tag << 56, FIELD_MASKS["tag"], EXP_OPTIONAL))

    def core_reset(self, cycle):
        """The model's core reset at an estimated cycle."""
        self.run_model(cycle)
        cut = [r for r in self.block.reports if r["cycle"] > cycle - 150]
        for r in cut:
            self.block.reports.remove(r)
            self.optional_report(r["tag"])
        pending = [t["tag"] for t in self.block.pending] + [
            e.item.tag for e in self.block.validator.directions] + [
            d.tag for c, d in self.block.validator.dir_offers]
        for tag in pending:
            self.optional_report(tag)
        self.accepted_before_reset += self.block.validator.accepted
        self.block.reset()
        self.seq_free = cycle
        self.queue_takes = []

    def event_conflicts(self, margin=120, any_tag=False):
        """Positions and directions that reach the validator too close together to fix the order."""
        events = [(kind, cycle, tag) for kind, cycle, tag in self.block.validator.accepted]
        events += self.accepted_before_reset
        problems = []
        positions = [e for e in events if e[0] == "pos"]
        directions = [e for e in events if e[0] == "dir"]
        for p in positions:
            for d in directions:
                if (any_tag or p[2] == d[2]) and abs(p[1] - d[1]) < margin:
                    problems.append((p[2], d[2], p[1] - d[1]))
        return problems

    def update_conflicts(self, margin=100):
        """Tags whose calibration update lands too close to a solve to fix the order."""
        tags = set()
        for r in self.block.reports:
            if (r["word"] >> 51) & 1:
                if any(abs(c - r["cycle"]) < margin for c in self.block.solve_cycles):
                    tags.add(r["tag"])
        return tags

    def write_file(self, reports):
        seen = {}
        expects = []
        for r in reports:
            k = seen.get(r["tag"], 0)
            seen[r["tag"]] = k + 1
            options = self.expect_options.get(r["tag"], [0])
            masks = self.expect_masks.get(r["tag"], [ALL_FIELDS])
            expects.append(expect_record(r["word"], masks[min(k, len(masks) - 1)],
                                         options[min(k, len(options) - 1)]))
        components = [component_record(c) for c in self.stream.ordered()]
        checks = []
        count = len(self.stream.samples)
        for n in sorted({1, count // 4, count // 2, count - 1}):
            if n > 0:
                checks.append(check_record(n, self.stream.checksum(n)))
        params = [param_record(k, v) for k, v in sorted(self.params.items())]
        records = (params + rotation_records() + components + self.records + expects +
                   self.extra_expects + checks)
        path = os.path.join(CASES, self.name + ".hex")
        write_case(path, records, HEADER)
        return path


# ---------------------------------------------------------------------------
# runs

BASE_REGISTERS = [("TAN_LIMIT", 93), ("N_MIN", 8), ("CAL_GAIN", 3), ("TIMEOUT", 200_000),
                  ("WINDOW", 4096), ("TIGHT_WINDOW", 256)]


def claim(case, scene, u, v, kind="consistent", shift=0.0):
    """Claimed position for a reply from (u, v)."""
    if kind == "behind":
        return scene.claimed(u, v, behind=True)
    if kind == "inconsistent":
        return scene.claimed(u + case.rng.choice((-0.12, 0.12)), v + case.rng.uniform(-0.05, 0.05))
    return scene.claimed(u + shift, v)


def run_workload(avoid):
    case = Case("workload", seed=101, spacing=(10, 10), noise_bits=2, dsc_gap=(0, 2), pos_gap=(0, 2))
    scene = Scene(case.rng)
    case.configure(scene, BASE_REGISTERS)
    rng = case.rng

    # random long replies at 150,000 per second: a mean of 106.7 samples apart at 16 MSps
    count = 40
    starts = []
    s = 60.0
    for k in range(count):
        starts.append(int(s))
        s += rng.expovariate(1.0 / 106.67)
    replies = []
    for k in range(count):
        u, v = random_direction(rng)
        # a quarter are near and strong, the rest far and close to the noise
        level = rng.uniform(60, 100) if rng.random() < 0.25 else rng.uniform(3, 10)
        replies.append((case.reply(16 * starts[k] + rng.randint(0, 15), scene.amplitudes(u, v, level)),
                        u, v))

    # fruit pulses of other phases over some of the replies
    for k in range(0, count, 5):
        c = replies[k][0]
        u, v = random_direction(rng)
        first = c.start16 + 128 * rng.randint(16, 200)
        for j in range(rng.randint(1, 4)):
            a = first + 128 * 2 * j
            case.fruit(a, a + 128, scene.amplitudes(u, v, rng.uniform(40, 70)))

    # back to back: sixteen descriptors on one reply, taken at ages from 2050 to about 2830
    b2b_start = starts[-1] + 400
    b2b_at = b2b_start + 2050
    u, v = random_direction(rng, 0.5)
    b2b = (case.reply(16 * b2b_start + rng.randint(0, 15), scene.amplitudes(u, v, 100)), u, v)

    # latency: a clean reply whose positions come after its directions
    late_start = b2b_start + 1920 + 40
    late_at = late_start + 1990
    u, v = random_direction(rng, 0.5)
    late = (case.reply(16 * late_start + rng.randint(0, 15), scene.amplitudes(u, v, 80)), u, v)
    case.set_spacing(b2b_at + 900, 4, 4)
    case.generate(late_at + 1200)

    tag = 0
    service_end = 0
    for k, (c, u, v) in enumerate(replies):
        tag += 1
        at = c.start16 // 16 + 1920 + 16 + rng.randint(50, 120)
        index = case.descriptor(tag, c, at=at, wait_flag=1)
        accept = case.dscs[index]["accept"]
        service_end = max(service_end, accept + 10) + 500
        bound = service_end + 300
        kind = rng.choices(["consistent", "inconsistent", "behind"], [0.85, 0.12, 0.03])[0]
        shift = 0.02 if tag in avoid else 0.0
        if rng.random() < 0.3:
            case.position(tag, claim(case, scene, u, v, kind, shift), after_dsc=index,
                          delay=bound - accept + rng.randint(40, 300), late=True)
        else:
            case.position(tag, claim(case, scene, u, v, kind, shift), after_dsc=index,
                          delay=rng.randint(0, 300))

    c, u, v = b2b
    for k in range(16):
        tag += 1
        index = case.descriptor(tag, c, at=b2b_at, wait_flag=1, capacity=True)
        shift = 0.02 if tag in avoid else 0.0
        case.position(tag, claim(case, scene, u, v, "consistent", shift), after_dsc=index, delay=20)

    c, u, v = late
    service_end = 0
    for k in range(5):
        tag += 1
        index = case.descriptor(tag, c, at=late_at, wait_flag=1)
        accept = case.dscs[index]["accept"]
        service_end = max(service_end, accept + 10) + 500
        shift = 0.02 if tag in avoid else 0.0
        case.position(tag, claim(case, scene, u, v, "consistent", shift), after_dsc=index,
                      delay=service_end + 300 - accept + 60 + 37 * k, late=True)

    reports = case.finish(expect_count=count + 21, measure=0b111)
    return case, reports


def position_for(case, scene, tag, index, u, v, mode="early", kind="consistent", avoid=()):
    """The claimed position of a reply: early, late (after its direction) or none."""
    if mode == "none":
        return None
    shift = 0.02 if tag in avoid else 0.0
    xyz = claim(case, scene, u, v, kind, shift)
    if mode == "early":
        return case.position(tag, xyz, after_dsc=index, delay=case.rng.randint(0, 200))
    bound = case.dscs[index]["take"] + top.SERVICE_CYCLES[True] + top.SOLVE_CYCLES + 100
    return case.position(tag, xyz, after_dsc=index, delay=bound - case.dscs[index]["accept"],
                         late=True)


def ring_wrap_pulse(start, bits, long):
    """A pulse of the reply straddles the end of the ring."""
    return any((start + o) % 3072 > 3064 for o in front.pulse_offsets(bits, long))


def run_phases(avoid):
    case = Case("phases", seed=202, spacing=(4, 4), noise_bits=2)
    scene = Scene(case.rng)
    case.configure(scene, BASE_REGISTERS + [("TAN_LIMIT", 148), ("N_MIN", 4)])
    rng = case.rng

    # every start phase (start mod 12) for long and short replies, some with a pulse on the ring wrap
    plan = []
    s = 40
    for k in range(24):
        long = k % 2 == 0
        phase = (k // 2) % 12 if long else (5 * k) % 12
        start = s + (phase - s) % 12
        bits = rng.getrandbits(112)
        if k in (4, 9, 14, 19):
            # move the start until a pulse straddles positions 3071 and 0 of the ring
            while not ring_wrap_pulse(start, bits, long):
                start += 12
        plan.append((start, long, bits))
        s = start + rng.randint(460, 540)
    replies = []
    for start, long, bits in plan:
        u, v = random_direction(rng)
        c = case.reply(16 * start + rng.randint(0, 15), scene.amplitudes(u, v, rng.uniform(50, 90)),
                       long=long, bits=bits)
        replies.append((c, u, v))

    # the edges of two normalizations: a weak reply whose baseline sums lie below 2^14, and two
    # replies near the horizon whose claimed positions have x, or y, as the one component that
    # sets the geometry engine's common shift
    edge_rng = random.Random(2202)
    edges = []
    s = max(c.end16 // 16 for c, u, v in replies) + 100
    for kind, u, v, level in (("weak", 0.32, -0.29, 5), ("x", 0.8, 0.3, 70), ("y", 0.3, -0.8, 70)):
        c = case.reply(16 * s + edge_rng.randint(0, 15),
                       scene.amplitudes(u, v, level, edge_rng.uniform(0, 2 * math.pi)), long=False,
                       bits=edge_rng.getrandbits(112), freq=edge_rng.randint(-4, 4))
        edges.append((kind, c, u, v))
        s += 1024 + edge_rng.randint(60, 140)

    case.generate(s + 2200)

    starts = sorted({(c.start16 // 16) % 12 for c, u, v in replies})
    wraps = sum(ring_wrap_pulse(c.start16 // 16, c.bits, c.long) for c, u, v in replies)
    case.notes.append(f"start phases covered: {starts}, replies with a pulse across the ring end: {wraps}")
    if starts != list(range(12)) or wraps < 4:
        raise RuntimeError("phases: coverage of start phases or ring wrap is short")

    for tag, (c, u, v) in enumerate(replies, start=1):
        length = 1920 if c.long else 1024
        index = case.descriptor(tag, c, pos_expected=tag % 4 != 0,
                                at=c.start16 // 16 + length + 16 + rng.randint(50, 100), wait_flag=1)
        position_for(case, scene, tag, index, u, v, "none" if tag % 4 == 0 else "early",
                     avoid=avoid)

    tag = len(replies)
    for kind, c, u, v in edges:
        tag += 1
        index = case.descriptor(tag, c, at=c.start16 // 16 + 1024 + 16 + edge_rng.randint(50, 100),
                                wait_flag=1)
        xyz = claim(case, scene, u, v, "consistent", 0.02 if tag in avoid else 0.0)
        if kind == "weak":
            weak_tag, weak_reply = tag, c
        else:
            trace = {}
            validator.geometry(xyz, scene.sc_pos, scene.attitude, trace)
            sign_bits = [validator.redundant_sign_bits(a & ((1 << 42) - 1), 42) for a in trace["a"]]
            axis = "xy".index(kind)
            if sign_bits[axis] >= min(b for k, b in enumerate(sign_bits) if k != axis):
                raise RuntimeError(f"phases: {kind} does not set the common shift alone: {sign_bits}")
        case.position(tag, xyz, after_dsc=index, delay=edge_rng.randint(0, 200))
    reports = case.finish(expect_count=len(replies) + len(edges))

    c = weak_reply
    sums = top.make_reply(case.sample, weak_tag, c.start16 // 16, c.bits, c.long, 1,
                          case.block.regs.cfg("TAN_LIMIT")).s
    largest = max(max(abs(re), abs(im)) for re, im in sums)
    word = [r["word"] for r in reports if r["tag"] == weak_tag][0]
    if largest >= 1 << 14 or validator.unpack_report(word)["verdict"] == validator.UNSOLVED:
        raise RuntimeError(f"phases: the weak reply has a sum of {largest} or is unsolved")
    case.notes.append(f"weak reply: largest baseline sum {largest}")
    return case, reports


def baseline_turns(u, v):
    return [((ELEMENTS[a][0] - ELEMENTS[c][0]) * u + (ELEMENTS[a][1] - ELEMENTS[c][1]) * v) / 1024
            for a, c in solver.PAIRS]


def fruit_direction(rng, u, v, apart=40.0):
    """A direction whose phase differs from (u, v) by at least apart degrees on every baseline."""
    own = baseline_turns(u, v)
    for _ in range(100000):
        uf, vf = random_direction(rng)
        other = baseline_turns(uf, vf)
        gaps = [abs(((a - b + 0.5) % 1.0) - 0.5) * 360 for a, b in zip(own, other)]
        if min(gaps) >= apart:
            return uf, vf
    raise RuntimeError("no fruit direction far enough from the reply on every baseline")


def pulse_interval(c, k):
    """Pulse k of a reply in 1/16 sample."""
    offset = front.pulse_offsets(c.bits, c.long)[k]
    return c.start16 + 16 * offset, c.start16 + 16 * offset + 128


ALL_BITS = (1 << 112) - 1
SHORT_BITS = ((1 << 56) - 1) << 56


def fruit_components(rng, scene, c, u, v, garbled, late_half):
    uf, vf = fruit_direction(rng, u, v)
    amps = scene.amplitudes(uf, vf, 110)
    freq = rng.choice([f for f in range(-4, 5) if f != c.freq])
    if garbled == list(range(20)):
        return [Component(pulse_interval(c, 0)[0], amps, end16=pulse_interval(c, 19)[1], freq=freq)]
    fruit = []
    for k in garbled:
        a, b = pulse_interval(c, k)
        fruit.append(Component(a + 64 if late_half else a, amps, end16=b, freq=freq))
    return fruit


def garbled_as_planned(case, c, fruit, n_expected, late_half):
    """The reply alone with its fruit: n on every baseline, and the arrival time if asked."""
    start = c.start16 // 16
    length = 1920 if c.long else 1024

    def local(components):
        stream = Stream(case.stream.noise_seed, case.stream.noise_bits)
        for component in components:
            stream.add(component)
        stream.generate(start + length + 16)
        return top.make_reply(stream.element_samples, 0, start, c.bits, c.long, 1, 93)

    reply = local([c] + fruit)
    if reply.n != [n_expected] * 15:
        return False
    if late_half:
        clean = local([c])
        if solver.arrival(start, reply.e, reply.l) != solver.arrival(start, clean.e, clean.l):
            return False
    return True


def run_garbled(avoid):
    case = Case("garbled", seed=303, spacing=(4, 4), noise_bits=1)
    scene = Scene(case.rng)
    case.configure(scene, BASE_REGISTERS + [("N_MIN", 56)])
    rng = case.rng

    # (long, garbled pulses, late half only, expected n on every baseline)
    plan = [
        (True, [0], False, 115),
        (True, list(range(20)), False, 90),
        (True, [2], True, 115),
        (False, [9, 17, 25, 33, 41], False, 55),
        (True, [115], False, 115),
        (False, [30, 31, 32], False, 57),
        (True, [], False, 116),
        (True, [1], False, 114),
        (True, [3], True, 115),
    ]
    s = 40
    replies = []
    for long, garbled, late_half, n_expected in plan:
        u, v = random_direction(rng, 0.6)
        start16 = 16 * s + rng.randint(0, 15)
        c = Component(start16, scene.amplitudes(u, v, 45), long=long,
                      bits=rng.getrandbits(112) & (ALL_BITS if long else SHORT_BITS),
                      freq=rng.randint(-4, 4))
        for attempt in range(30):
            fruit = fruit_components(rng, scene, c, u, v, garbled, late_half)
            if garbled_as_planned(case, c, fruit, n_expected, late_half):
                break
        else:
            raise RuntimeError(f"garbled: no fruit gives n = {n_expected} for pulses {garbled[:3]}")
        case.stream.add(c)
        for f in fruit:
            case.stream.add(f)
        replies.append((c, u, v, garbled, late_half, n_expected))
        s += (1920 if long else 1024) + 60
    case.generate(s + 2200)

    case.notes.append("model: a garbled pulse costs one pulse (two when it is pulse 1, which "
                      "reseeds at score 1), fruit over pulses 0 to 19 leaves n = 90, and fruit "
                      "over late half-pulses 2 and 3 leaves the arrival time")

    for tag, (c, u, v, garbled, late_half, n_expected) in enumerate(replies, start=1):
        length = 1920 if c.long else 1024
        index = case.descriptor(tag, c, at=c.start16 // 16 + length + 16 + rng.randint(50, 100),
                                wait_flag=1)
        position_for(case, scene, tag, index, u, v, "early", avoid=avoid)
    reports = case.finish(expect_count=len(replies))
    return case, reports


def run_backtoback(avoid):
    case = Case("backtoback", seed=404, spacing=(4, 4), noise_bits=2, dsc_gap=(0, 0), pos_gap=(0, 2))
    scene = Scene(case.rng)
    case.configure(scene, BASE_REGISTERS + [("TAN_LIMIT", 148), ("N_MIN", 4), ("TIGHT_WINDOW", 16)])
    rng = case.rng

    # short and long replies in a fixed pattern, descriptors queued so that each reply starts
    # as soon as the previous one allows
    pattern = "SSSSLSLLSSSSSSLSSLSLLSSS"
    at = 2300
    physical = {}
    for long in (True, False):
        physical[long] = []
    # physical replies: each serves the descriptors taken while its age is inside the window
    service = {True: 120, False: 64}
    take_sample = at
    uses = []
    for kind in pattern:
        long = kind == "L"
        length = 1920 if long else 1024
        chosen = None
        for entry in physical[long]:
            age = take_sample - entry[0]
            if length + 16 + 80 <= age <= 2944 - 80:
                chosen = entry
        if chosen is None:
            start = take_sample - (length + 16 + 100)
            u, v = random_direction(rng, 0.6)
            chosen = (start, u, v)
            physical[long].append(chosen)
        uses.append((long, chosen))
        take_sample += service[long]
    components = {}
    for long in (True, False):
        for start, u, v in physical[long]:
            components[(long, start)] = case.reply(16 * start + rng.randint(0, 15),
                                                   scene.amplitudes(u, v, rng.uniform(40, 100)),
                                                   long=long)
    case.generate(take_sample + 400)
    case.notes.append(f"{len(pattern)} replies on {len(components)} received replies")

    for tag, (long, (start, u, v)) in enumerate(uses, start=1):
        c = components[(long, start)]
        mode = rng.choice(["early", "early", "none"])
        index = case.descriptor(tag, c, pos_expected=mode != "none", at=at, wait_flag=1)
        position_for(case, scene, tag, index, u, v, mode, avoid=avoid)
    reports = case.finish(expect_count=len(pattern))
    return case, reports


def short_replies(case, scene, first_start, count, spacing=1500, level=70):
    """Clean short replies, far enough apart not to overlap."""
    out = []
    for k in range(count):
        u, v = random_direction(case.rng, 0.6)
        start = first_start + spacing * k
        out.append((case.reply(16 * start + case.rng.randint(0, 15), scene.amplitudes(u, v, level),
                               long=False), u, v))
    return out


def serving(replies, sample, length=1024, margin=80):
    """The received reply whose age at this stream index is well inside the window."""
    for c, u, v in replies:
        age = sample - c.start16 // 16
        if length + 16 + margin <= age <= 2944 - margin:
            return c, u, v
    raise RuntimeError(f"no received reply serves stream index {sample}")


def run_tables(avoid):
    case = Case("tables", seed=505, spacing=(4, 4), noise_bits=1, dsc_gap=(0, 0), pos_gap=(0, 0))
    scene = Scene(case.rng)
    case.configure(scene, BASE_REGISTERS + [("TIMEOUT", 16000)])
    rng = case.rng
    pace = 250

    replies = short_replies(case, scene, 100, 24)
    first_at = 100 + 1024 + 16 + 300
    case.generate(100 + 1500 * 24 + 400)

    # part one: a descriptor every 1000 cycles; positions early, just after the direction,
    # or 12,000 cycles late, beyond both tables
    tag = 0
    for k in range(20):
        tag += 1
        at = first_at + pace * k
        c, u, v = serving(replies, at)
        index = case.descriptor(tag, c, at=at, wait_flag=1)
        mode = k % 5
        xyz = claim(case, scene, u, v, "consistent", 0.02 if tag in avoid else 0.0)
        if mode == 0:
            case.position(tag, xyz, after_dsc=index, delay=100, late=True)
        elif mode == 1:
            case.position(tag, xyz, after_dsc=index, delay=1100, late=True)
        else:
            case.position(tag, xyz, after_dsc=index, delay=12250, late=True)

    # part two, once the first part's tables have emptied by timeout
    at = first_at + pace * 20 + 3000 + 4000 + 500

    # a direction whose position never comes, and a position whose direction never comes
    tag += 1
    c, u, v = serving(replies, at)
    missing = case.descriptor(tag, c, at=at, wait_flag=1)
    case.position(200, scene.claimed(u, v), after_dsc=missing, delay=3000)

    # a duplicate position: the first pairs, the second waits and times out
    tag += 1
    at += pace
    c, u, v = serving(replies, at)
    index = case.descriptor(tag, c, at=at, wait_flag=1)
    xyz = claim(case, scene, u, v, "consistent", 0.02 if tag in avoid else 0.0)
    case.position(tag, xyz, after_dsc=index, delay=100)
    case.position(tag, xyz, after_dsc=index, delay=2000)

    # a position that comes after its direction has timed out
    tag += 1
    at += pace
    c, u, v = serving(replies, at)
    index = case.descriptor(tag, c, at=at, wait_flag=1)
    case.position(tag, claim(case, scene, u, v), after_dsc=index, delay=18000)

    # four directions waiting, then their positions one after another
    at += pace
    c, u, v = serving(replies, at)
    first = None
    for j in range(4):
        tag += 1
        index = case.descriptor(tag, c, at=at, wait_flag=1)
        first = index if first is None else first
    last_index = index
    bound = case.dscs[last_index]["take"] + top.SERVICE_CYCLES[False] + top.SOLVE_CYCLES + 200
    for j in range(4):
        xyz = claim(case, scene, u, v, "consistent", 0.02 if tag - 3 + j in avoid else 0.0)
        case.position(tag - 3 + j, xyz, after_dsc=last_index,
                      delay=bound - case.dscs[last_index]["accept"], late=True)

    # part three, on empty tables: six positions wait, the first pairs and a new position takes
    # its place, then the sixth pairs, and the new one must still be there for its direction
    case.report_cycle(tag)
    while case.block.validator.positions or case.block.validator.directions:
        case.run_model(case.block.cycle + 100)
    before = len(case.block.validator.accepted)
    at = case.sample_at(case.block.cycle + 400)
    c, u, v = serving(replies, at)
    tag += 1
    first = case.descriptor(tag, c, at=at)
    case.position(tag, claim(case, scene, u, v, "consistent", 0.02 if tag in avoid else 0.0),
                  after_dsc=first)
    for orphan in range(210, 214):
        case.position(orphan, scene.claimed(u, v), after_dsc=first)
    tag += 1
    sixth = case.descriptor(tag, c, after_dsc=first, delay=600)
    case.position(tag, claim(case, scene, u, v, "consistent", 0.02 if tag in avoid else 0.0),
                  after_dsc=first)
    direction = case.dscs[first]["take"] + top.SERVICE_CYCLES[False] + top.SOLVE_CYCLES
    tag += 1
    case.position(tag, claim(case, scene, u, v, "consistent", 0.02 if tag in avoid else 0.0),
                  after_dsc=first, delay=direction + 250 - case.dscs[first]["accept"])
    case.descriptor(tag, c, after_dsc=sixth, delay=600)

    reports = case.finish(expect_count=tag, measure=0b001)
    conflicts = case.event_conflicts(any_tag=True)
    if conflicts:
        raise RuntimeError(f"tables: positions and directions too close: {conflicts[:6]}")
    order = [(kind, t) for kind, cycle, t in case.block.validator.accepted[before:]]
    planned = ([("pos", tag - 2)] + [("pos", t) for t in range(210, 214)] +
               [("pos", tag - 1), ("dir", tag - 2), ("pos", tag), ("dir", tag - 1), ("dir", tag)])
    if order != planned:
        raise RuntimeError(f"tables: part three arrives in the order {order}")
    drops = case.block.regs.read(regmap.BY_NAME["POS_DROPPED_COUNT"].offset)
    timeouts = case.block.regs.read(regmap.BY_NAME["POS_TIMEOUT_COUNT"].offset)
    case.notes.append(f"model: {timeouts} position timeouts, {drops} positions dropped")
    add_counter_reads(case, flag=250, idle=9000)
    return case, reports


def add_counter_reads(case, flag, idle=0):
    """Counters and interrupt status once every report is in and the tables have settled."""
    last = max(r["cycle"] for r in case.block.reports)
    read_at = last + 2 * idle + 200
    case.run_model(read_at)
    if idle:
        case.ahb(AHB_IDLE, count=idle, wait_flag=flag)
    for name in ("REPORT_COUNT", "OVERRUN_COUNT", "POS_DROPPED_COUNT", "POS_TIMEOUT_COUNT",
                 "CAL_UPDATE_COUNT", "IRQ_STATUS"):
        case.read(name, case.block.read(regmap.BY_NAME[name].offset), wait_flag=flag)
    case.run_model(read_at + 2000)
    near = [c for c in case.block.drop_cycles if abs(c - read_at) < 1500]
    near += [r["cycle"] for r in case.block.reports if r["cycle"] > last]
    if near:
        raise RuntimeError(f"{case.name}: a table timeout falls too near the counter reads: {near}")


def run_backpressure(avoid):
    case = Case("backpressure", seed=606, spacing=(4, 4), noise_bits=1, dsc_gap=(0, 12),
                pos_gap=(0, 12))
    scene = Scene(case.rng)
    timeout = 8000
    case.configure(scene, BASE_REGISTERS + [("TIMEOUT", timeout), ("TIGHT_WINDOW", 16)])
    rng = case.rng

    replies = short_replies(case, scene, 100, 12)
    long_start = 100 + 1500 * 12 + 200
    lu, lv = random_direction(rng, 0.6)
    long_reply = case.reply(16 * long_start + 7, scene.amplitudes(lu, lv, 70), long=True)
    su, sv = random_direction(rng, 0.6)
    short_reply = case.reply(16 * (long_start + 2100) + 3, scene.amplitudes(su, sv, 70), long=False)
    case.generate(long_start + 4300)
    stream_end = long_start + 3100

    # random rpt_ready while replies flow
    case.ready(40)
    tag = 0
    at = 100 + 1024 + 16 + 200
    for k in range(8):
        tag += 1
        c, u, v = serving(replies, at)
        index = case.descriptor(tag, c, at=at, wait_flag=1)
        position_for(case, scene, tag, index, u, v, "early", avoid=avoid)
        at += 400

    # rpt_ready held low: four directions wait, eight positions wait, four reports fill the queue
    stall_start = case.report_cycle(8) + 20
    case.ready(0, wait_reports=8, set_flag=2)
    at = max(at, case.sample_at(stall_start) + 20)
    waiting = []
    for k in range(4):
        tag += 1
        c, u, v = serving(replies, at)
        index = case.descriptor(tag, c, at=at, wait_flag=2)
        waiting.append((tag, index, u, v))
    c5, u5, v5 = serving(replies, at + 60)
    stalled_tags = [tag + 5 + k for k in range(7)]
    for k, t in enumerate(stalled_tags[:3] + [97, 98, 99] + stalled_tags[3:5]):
        case.position(t, claim(case, scene, u5, v5, "consistent", 0.02 if t in avoid else 0.0),
                      after_dsc=waiting[-1][1], delay=1500)
    for k in range(4):
        tag += 1
        c, u, v = serving(replies, at)
        case.descriptor(tag, c, pos_expected=False, after_dsc=waiting[-1][1], delay=2000)

    # the next descriptors stop behind the full queue; the last one waits at the port until its
    # age has passed 4095 by more than the ring, so a wrapping age would land inside the ring
    stall_take = case.dscs[-1]["take"] + 300
    for k in range(3):
        tag += 1
        case.descriptor(tag, c5, after_dsc=len(case.dscs) - 1, delay=0)
    held_at = case.sample_at(stall_take)
    release = held_at + 4096 + 2100
    if release + 1200 > stream_end - 2000:
        raise RuntimeError("backpressure: the stream is too short for the hold")
    for k in range(4):
        tag += 1
        case.descriptor(tag, c5, after_dsc=len(case.dscs) - 1, delay=0,
                        taken_at=case.cycle_of(release) + 10 * k, expect_overrun=True)
    tag += 1
    case.descriptor(tag, c5, after_dsc=len(case.dscs) - 1, delay=0,
                    taken_at=case.cycle_of(release) + 50, expect_overrun=True)
    held_tag = tag
    stall_end = case.cycle_of(release)
    case.block.validator.rpt_ready = (
        lambda cycle, a=stall_start, b=stall_end: not (a <= cycle < b))
    case.ready(100, wait_sample=release, set_flag=3)

    # positions of the four waiting directions, after the queue has drained
    for t, index, u, v in waiting:
        case.position(t, claim(case, scene, u, v, "consistent", 0.02 if t in avoid else 0.0),
                      at=release + 300)
    case.notes.append(f"tag {held_tag} held at the port for about {release - held_at} samples")

    # ages at the port: not yet complete, too old, beyond the ring and saturated, and one inside
    drained = tag
    checks = [(long_reply, 1926, True), (long_reply, 1990, False), (long_reply, 2950, True)]
    for c, age, overrun in checks:
        tag += 1
        case.descriptor(tag, c, pos_expected=False, at=c.start16 // 16 + age + 1,
                        wait_reports=tag - 1, expect_overrun=overrun)
    sc = short_reply
    tag += 1
    case.descriptor(tag, sc, pos_expected=False, at=sc.start16 // 16 + 1020 + 1,
                    wait_reports=tag - 1, expect_overrun=True)
    for age in (3000, 4095, 4096, 0xFFFF):
        tag += 1
        case.descriptor(tag, long_reply, pos_expected=False, age=age, at=long_start + 2100,
                        wait_reports=tag - 1, expect_overrun=True,
                        mask=ALL_FIELDS & ~FIELD_MASKS["arrival"])
    reports = case.finish(expect_count=tag)
    conflicts = case.event_conflicts(any_tag=True)
    if conflicts:
        raise RuntimeError(f"backpressure: positions and directions too close: {conflicts[:6]}")

    # the held directions pair within TIMEOUT of the validator's running cycles, but would
    # expire had the timer run through the stall
    accepted = {(kind, t): cycle for kind, cycle, t in case.block.validator.accepted}
    waits = []
    for t, index, u, v in waiting:
        written = accepted[("dir", t)]
        paired = accepted[("pos", t)] + validator.GEOMETRY_CYCLES
        waits.append((case.block.timer[paired] - case.block.timer[written], paired - written))
    if not max(w[0] for w in waits) + 1000 < timeout < min(w[1] for w in waits) - 1000:
        raise RuntimeError(f"backpressure: held directions wait {waits} cycles (running, in all) "
                           f"against a timeout of {timeout}")
    case.notes.append(f"held directions wait at most {max(w[0] for w in waits)} running cycles "
                      f"and at least {min(w[1] for w in waits)} in all")
    return case, reports


def read_offsets(case, wait_reports, names=range(15)):
    """CAL_OFFSET reads once the model has applied every queued update."""
    case.report_cycle(wait_reports)
    offsets = case.block.flush_updates()

    # an update writes its offsets some 20 cycles after the report leaves
    case.ahb(AHB_IDLE, count=40, wait_reports=wait_reports)
    for b in names:
        case.read(f"CAL_OFFSET{b}", offsets[b], wait_reports=wait_reports)


def check_order_matters(case, c, tag, offsets):
    """The reply's report would differ had the offsets been updated before its solve."""
    reply = top.make_reply(case.sample, tag, c.start16 // 16, c.bits, c.long, 0,
                           case.block.regs.cfg("TAN_LIMIT"))
    other = solver.Solver(case.block.solver_config())
    other.cal = list(offsets)
    other.take(reply)
    direction = other.solve()
    word = [r["word"] for r in case.block.reports if r["tag"] == tag][0]
    got = validator.unpack_report(word)
    if (got["u"], got["v"]) == (direction.u, direction.v):
        raise RuntimeError(f"{case.name}: tag {tag} does not show whether the updates came first")
    case.notes.append(f"tag {tag}: ({got['u']}, {got['v']}) with the old offsets, "
                      f"({direction.u}, {direction.v}) had the updates come first")


def check_own_weights(case, held, newest):
    """Each held reply's update would move the offsets differently with the newest reply's weights."""
    queued = [slot for slot, u, v in case.block.solver.queue]
    if queued != held:
        raise RuntimeError(f"{case.name}: the held updates come from slots {queued}, not {held}")
    own = copy.deepcopy(case.block.solver)
    own.apply_updates()
    weights = case.block.solver.weights(newest)
    for slot in held:
        if case.block.solver.slot_weights[slot] == weights:
            raise RuntimeError(f"{case.name}: slot {slot} holds the newest reply's weights")
        other = copy.deepcopy(case.block.solver)
        other.slot_weights[slot] = list(weights)
        other.apply_updates()
        if other.cal == own.cal:
            raise RuntimeError(f"{case.name}: the update of slot {slot} gives the same offsets "
                               "with the newest reply's weights")
    case.notes.append(f"slots {held} updated with their own weights after a reply with weights "
                      f"{''.join(map(str, weights))} was solved")


def run_calibration(avoid):
    case = Case("calibration", seed=707, spacing=(4, 4), noise_bits=1, dsc_gap=(0, 2), pos_gap=(0, 2))
    scene = Scene(case.rng, cal_error=[0.0, 0.12, -0.10, 0.15, -0.08, 0.05])
    case.configure(scene, BASE_REGISTERS + [("CAL_GAIN", 1), ("WINDOW", 16384),
                                            ("TIGHT_WINDOW", 1024)])
    rng = case.rng
    replies = short_replies(case, scene, 100, 16, spacing=1100, level=80)
    case.generate(100 + 1100 * 16 + 400)
    at = 100 + 1024 + 16 + 200
    tag = 0

    def next_reply(wait):
        nonlocal at
        at = max(at, case.sample_at(case.report_cycle(wait)) + 2 if wait else at)
        return serving(replies, at, margin=60)

    # two tight validations inside one solve: both directions wait, another reply is taken,
    # and both positions arrive while it is being solved, so it must use the old offsets
    at = 100 + 1100 + 1024 + 16 + 200
    c, u, v = replies[0]
    first = case.descriptor(1, c, at=at, wait_flag=1)
    second = case.descriptor(2, c, at=at, wait_flag=1)
    middle_at = case.sample_at(case.dscs[second]["accept"] + 1200)
    c3, u3, v3 = [r for r in replies if r[0] is not c and
                  1040 + 60 <= middle_at - r[0].start16 // 16 <= 2944 - 60][0]
    middle = case.descriptor(3, c3, pos_expected=False, after_dsc=second, delay=1200)
    case.position(1, scene.claimed(u, v), after_dsc=middle, delay=340)
    case.position(2, scene.claimed(u, v), after_dsc=middle, delay=345)
    tag = 3
    case.report_cycle(3)
    before = list(case.block.solver.cal)
    read_offsets(case, tag)
    after = list(case.block.solver.cal)
    check_order_matters(case, c3, 3, after)

    # tight validations one after another, each updating the offsets before the next solve
    for k in range(5):
        tag += 1
        c, u, v = next_reply(tag - 1)
        index = case.descriptor(tag, c, at=at, wait_reports=tag - 1, wait_flag=1)
        case.position(tag, scene.claimed(u, v), after_dsc=index, delay=60)
    read_offsets(case, tag)

    # a position that comes after the next reply has been solved still updates
    c, u, v = next_reply(tag)
    late = case.descriptor(tag + 1, c, at=at, wait_reports=tag, wait_flag=1)
    case.descriptor(tag + 2, c, pos_expected=False, at=at, wait_reports=tag, wait_flag=1)
    tag += 2
    case.report_cycle(tag - 1)
    case.position(tag - 1, scene.claimed(u, v), wait_reports=tag - 1, delay=50)
    read_offsets(case, tag)

    # Four directions wait in slots 0 to 3, then N_MIN is raised above the counts of a clean
    # short reply and one is solved with all weights 0. Only then do the four positions come,
    # and each update must use the weights that its own reply was solved with.
    held_tags = []
    used = []
    reported = tag
    for _ in range(4):
        tag += 1
        for c, u, v in replies:
            start = c.start16 // 16
            if c not in used and at <= start + 2944 - 60:
                at = max(at, start + 1024 + 16 + 60)
                break
        else:
            raise RuntimeError(f"{case.name}: no unused reply left for tag {tag}")
        used.append(c)
        index = case.descriptor(tag, c, at=at, wait_reports=reported, wait_flag=1)
        held_tags.append((tag, u, v))
    case.run_model(case.dscs[index]["take"] + top.SERVICE_CYCLES[False] + top.SOLVE_CYCLES + 20)
    waiting = [(entry.tag, entry.item.slot) for entry in case.block.validator.directions]
    if waiting != [(t, slot) for slot, (t, u, v) in enumerate(held_tags)]:
        raise RuntimeError(f"{case.name}: the held directions wait as {waiting}")

    raise_at = case.sample_at(case.block.cycle + 100)
    case.run_model(case.cycle_of(raise_at))
    case.write("N_MIN", 61, wait_sample=raise_at)
    case.write("COMMIT", 1, wait_sample=raise_at, set_flag=4)
    tag += 1
    at = raise_at + 100
    c, u, v = serving(replies, at, margin=60)
    case.descriptor(tag, c, pos_expected=False, at=at, wait_flag=4)
    newest = tag
    for held, u, v in held_tags:
        case.position(held, scene.claimed(u, v), wait_reports=reported + 1, delay=50)
    case.report_cycle(tag)
    newest_reply = case.block.solver.reply
    if any(case.block.solver.weights(newest_reply)):
        raise RuntimeError(f"{case.name}: tag {newest} keeps a weighted baseline")
    check_own_weights(case, [0, 1, 2, 3], newest_reply)
    read_offsets(case, tag)
    case.write("N_MIN", 8, wait_reports=tag)
    case.write("COMMIT", 1, wait_reports=tag)
    case.block.run(case.block.cycle + 300)

    # offsets written over AHB are used by the next solve
    case.report_cycle(tag)
    case.block.run(case.block.cycle + 300)
    for b, value in ((0, 0x0400), (5, 0xFC00), (14, 0x1234)):
        case.write(f"CAL_OFFSET{b}", value, wait_reports=tag)
        case.read(f"CAL_OFFSET{b}", value, wait_reports=tag)
    case.block.run(case.block.cycle + 400)
    for k in range(2):
        tag += 1
        c, u, v = next_reply(tag - 1)
        at = max(at, case.sample_at(case.block.cycle) + 4)
        index = case.descriptor(tag, c, at=at, wait_reports=tag - 1, wait_flag=1)
        case.position(tag, scene.claimed(u, v), after_dsc=index, delay=60)
    read_offsets(case, tag)

    # a new gain takes effect at COMMIT, not at its write
    case.write("CAL_GAIN", 3, wait_reports=tag)
    tag += 1
    c, u, v = next_reply(tag - 1)
    index = case.descriptor(tag, c, at=at, wait_reports=tag - 1, wait_flag=1)
    case.position(tag, scene.claimed(u, v), after_dsc=index, delay=60)
    read_offsets(case, tag)
    case.write("COMMIT", 1, wait_reports=tag)
    case.block.run(case.block.cycle + 300)
    tag += 1
    c, u, v = next_reply(tag - 1)
    at = max(at, case.sample_at(case.block.cycle) + 4)
    index = case.descriptor(tag, c, at=at, wait_reports=tag - 1, wait_flag=1)
    case.position(tag, scene.claimed(u, v), after_dsc=index, delay=60)
    read_offsets(case, tag)

    reports = case.finish(expect_count=tag)
    add_counter_reads(case, flag=250)
    return case, reports


# descriptor options of the bench: dsc_valid rises in the cycle right after a strobe, or it rises
# in a strobe's cycle and stays high after the acceptance, for the next descriptor at once
DSC_AFTER_STROBE = 2
DSC_HOLD = 4


def next_to_strobe(case, option, tag, reply, **kwargs):
    """A descriptor whose dsc_valid rises next to a strobe, as the option says."""
    index = case.descriptor(tag, reply, **kwargs)
    case.records[-1].options |= option
    return index


def run_strobe_ages(avoid):
    case = Case("strobe_ages", seed=1111, spacing=(10, 10), noise_bits=2)
    scene = Scene(case.rng)
    case.configure(scene, BASE_REGISTERS)
    rng = case.rng

    # one clean long reply from sample 33, which every descriptor names
    u, v = random_direction(rng, 0.6)
    c = case.reply(16 * 33 + rng.randint(1, 15), scene.amplitudes(u, v, 80))
    case.generate(33 + 3200)

    # rises right after a strobe and is accepted at once by the empty queue
    index = next_to_strobe(case, DSC_AFTER_STROBE, 1, c, pos_expected=False, at=33 + 1990,
                           wait_flag=1)

    # three in clean cycles fill the queue, and the fifth rises after a strobe and waits at the port
    for tag in (2, 3, 4):
        index = case.descriptor(tag, c, pos_expected=False, after_dsc=index)
    next_to_strobe(case, DSC_AFTER_STROBE, 5, c, pos_expected=False, after_dsc=index)

    # on an empty queue again, one accepted in a strobe's cycle and the next behind it, whose
    # first valid cycle is the one after that acceptance
    next_to_strobe(case, DSC_HOLD, 6, c, pos_expected=False, wait_reports=5)
    case.descriptor(7, c, pos_expected=False)

    # too old when taken, so the report is an overrun that carries the start alone
    next_to_strobe(case, DSC_AFTER_STROBE, 8, c, pos_expected=False, at=33 + 3000, wait_reports=7,
                   expect_overrun=True)
    reports = case.finish(expect_count=8)
    return case, reports


class HeldUpdatesCase(Case):
    """A case whose calibration updates meet one solve on purpose.

    The margin between updates and solves keeps a case from hinging on whether an update comes
    before or after a take. The run checks instead that the solve it names gives the same
    report either way, so updates near that solve are not counted.
    """

    excused_solve = None

    def update_conflicts(self, margin=100):
        solves = [c for c in self.block.solve_cycles if c != self.excused_solve]
        tags = set()
        for r in self.block.reports:
            if (r["word"] >> 51) & 1 and any(abs(c - r["cycle"]) < margin for c in solves):
                tags.add(r["tag"])
        return tags


def run_tight_latency(avoid):
    case = HeldUpdatesCase("tight_latency", seed=1313, spacing=(4, 4), noise_bits=1, dsc_gap=(0, 2),
                           pos_gap=(0, 0))
    scene = Scene(case.rng)
    case.configure(scene, BASE_REGISTERS + [("WINDOW", 65535), ("TIGHT_WINDOW", 65535),
                                            ("TIMEOUT", 0), ("CAL_GAIN", 15)])
    c, u, v = short_replies(case, scene, 100, 1, level=80)[0]
    start = c.start16 // 16
    case.generate(start + 3700)

    # four directions of one reply wait in the direction table, and a position for a fifth
    # waits in the position table; its acceptance sets flag 2
    at = start + 1024 + 16 + 60
    for tag in range(1, 5):
        index = case.descriptor(tag, c, at=at, wait_flag=1)
    fifth_position = case.position(5, scene.claimed(u, v), after_dsc=index, delay=1600)
    case.records[-1].set_flag = 2

    # rpt_ready low, and four overruns of age 1 fill the report queue
    case.ready(0, wait_flag=2)
    stall_start = fifth_position + 40
    overrun_at = case.sample_at(stall_start) + 20
    for k in range(4):
        first = overrun_at + 12 * k
        index = case.descriptor(7 + k, None, pos_expected=False, start=first, at=first + 2,
                                wait_flag=2, expect_overrun=True)

    # Direction 5 then waits at the solver's output while the solver takes reply 6, and
    # rpt_ready rises soon after that take, so that its own pairing and the four positions
    # that follow all update during the solve of reply 6.
    fifth = case.descriptor(5, c, after_dsc=index, delay=60)
    sixth = case.descriptor(6, c, pos_expected=False, after_dsc=fifth)
    rise_delay = 550
    rise = case.dscs[sixth]["accept"] + rise_delay
    case.ready(100, wait_dsc=sixth + 1, delay=rise_delay)
    case.block.validator.rpt_ready = lambda cycle, a=stall_start, b=rise: not (a <= cycle < b)
    for tag in range(1, 5):
        case.position(tag, scene.claimed(u, v), wait_reports=5)

    reports = case.finish(expect_count=10, measure=0b1000)

    # offsets once the five queued updates have been applied
    case.ahb(AHB_IDLE, count=200, wait_reports=10)
    read_offsets(case, 10)

    # reply 6 gives the same report with the five updates applied before its solve
    reply = top.make_reply(case.sample, 6, start, c.bits, c.long, 0, case.block.regs.cfg("TAN_LIMIT"))
    other = solver.Solver(case.block.solver_config())
    other.cal = list(case.block.solver.cal)
    other.take(reply)
    direction = other.solve()
    word = [r["word"] for r in reports if r["tag"] == 6][0]
    got = validator.unpack_report(word)
    if (got["u"], got["v"]) != (direction.u, direction.v):
        raise RuntimeError(f"tight_latency: reply 6 gives ({got['u']}, {got['v']}) before the updates "
                           f"and ({direction.u}, {direction.v}) after them")
    case.excused_solve = case.block.solve_cycles[-1]
    case.notes.append(f"reply 6 gives ({got['u']}, {got['v']}) with the updates before or after "
                      "its solve")
    return case, reports


UNMAPPED = (0x004, 0x034, 0x038, 0x03C, 0x05C, 0x06C, 0x094, 0x09C, 0x0DC, 0x0F4, 0x100, 0x800, 0xFFC)


def reset_value(register):
    return register.reset if register.access != "WO" else 0


def run_ahb(avoid):
    case = Case("ahb", seed=808, spacing=(4, 4), noise_bits=1)
    scene = Scene(case.rng)
    rng = case.rng

    # reset values, and zero at every unused word
    for register in regmap.REGISTERS:
        case.read(register.name, reset_value(register))
    for offset in UNMAPPED:
        case.read(offset, 0)

    # every writable field: all ones, then a random pattern, read back through its width
    for register in regmap.REGISTERS:
        if register.access in ("RW", "CAL"):
            for value in (MASK32, rng.getrandbits(32)):
                case.write(register.name, value)
                case.read(register.name, value & register.mask)
    case.write("COMMIT", 1)
    case.read("COMMIT", 0)

    # writes that must change nothing
    for name in ("ID", "ELEMENT_DISABLE", "REPORT_COUNT", "CAL_UPDATE_COUNT"):
        case.write(name, 0x3F)
        case.read(name, reset_value(regmap.BY_NAME[name]))
    for offset in UNMAPPED[:4]:
        case.write(offset, rng.getrandbits(32))
        case.read(offset, 0)

    # ERROR for a size other than a word or an unaligned address; the register keeps its value
    target = regmap.BY_NAME["WINDOW"]
    case.write("WINDOW", 0x1357)
    for size in (0, 1, 3):
        case.ahb(AHB_WRITE, addr=target.offset, wdata=0xFFFF, size=size, response=RESP_ERROR)
        case.ahb(AHB_READ, addr=target.offset, size=size, response=RESP_ERROR)
    for low in (1, 2, 3):
        case.ahb(AHB_WRITE, addr=target.offset + low, wdata=0xFFFF, response=RESP_ERROR)
        case.ahb(AHB_READ, addr=target.offset + low, response=RESP_ERROR)
    case.read("WINDOW", 0x1357)

    # back-to-back transfers, one behind an ERROR, and transfers to another slave in between
    case.ahb(AHB_WRITE, addr=0x018, wdata=0x11, pipelined=True)
    case.ahb(AHB_WRITE, addr=0x01C, wdata=0x22, pipelined=True)
    case.ahb(AHB_READ, addr=0x018, expect=0x11, pipelined=True)
    case.ahb(AHB_READ, addr=0x01A, response=RESP_ERROR, pipelined=True)
    case.ahb(AHB_READ, addr=0x01C, expect=0x22, pipelined=True)
    case.ahb(AHB_OTHER, addr=0x200, other_waits=3, pipelined=True)
    case.ahb(AHB_WRITE, addr=0x018, wdata=0x33, pipelined=True)
    case.ahb(AHB_OTHER, addr=0x204, other_waits=0, pipelined=True)
    case.ahb(AHB_READ, addr=0x018, expect=0x33)
    case.block.write(0x018, 0x33)
    case.block.write(0x01C, 0x22)
    case.block.write(target.offset, 0x1357)

    # the geometry, then replies: a window change waits for COMMIT
    replies = short_replies(case, scene, 100, 8, spacing=1100, level=80)
    case.generate(100 + 1100 * 8 + 400)
    for k in range(15):
        case.write(f"CAL_OFFSET{k}", 0)
    case.configure(scene, BASE_REGISTERS + [("TIMEOUT", 3000), ("IRQ_ENABLE", 0xF)])
    at = 100 + 1024 + 16 + 200
    c, u, v = serving(replies, at)
    case.descriptor(1, c, at=at, wait_flag=1)
    xyz = scene.claimed(u + 0.004, v)
    case.position(1, xyz, after_dsc=0, delay=60)
    case.report_cycle(1)
    case.write("WINDOW", 1, wait_reports=1)
    case.descriptor(2, c, at=at, wait_reports=1)
    case.position(2, xyz, after_dsc=1, delay=60)
    case.report_cycle(2)
    case.write("COMMIT", 1, wait_reports=2)
    case.block.run(case.block.cycle + 300)
    case.descriptor(3, c, at=case.sample_at(case.block.cycle), wait_reports=2, delay=200)
    case.position(3, xyz, after_dsc=2, delay=60)

    # interrupt sources: overrun, a direction that times out, a position that is dropped
    case.report_cycle(3)
    case.write("WINDOW", 4096, wait_reports=3)
    case.write("COMMIT", 1, wait_reports=3)
    case.block.run(case.block.cycle + 300)
    case.descriptor(4, c, pos_expected=False, age=0xFFFF, at=case.sample_at(case.block.cycle),
                    wait_reports=3, delay=100, expect_overrun=True,
                    mask=ALL_FIELDS & ~FIELD_MASKS["arrival"])
    c2, u2, v2 = serving(replies, case.sample_at(case.block.cycle + 200))
    index = case.descriptor(5, c2, at=case.sample_at(case.block.cycle), wait_reports=4, delay=100)
    case.position(77, scene.claimed(u2, v2), after_dsc=index, delay=1000)
    case.report_cycle(5)
    quiet = case.block.cycle + 6000
    case.block.run(quiet)
    status = case.block.read(regmap.BY_NAME["IRQ_STATUS"].offset)
    if status != 0xF:
        raise RuntimeError(f"ahb: interrupt status {status:#x} after the four events")
    case.ahb(AHB_IDLE, count=3000, wait_reports=5)
    case.ahb(AHB_WAIT_IRQ, expect=1, count=10)
    case.read("IRQ_STATUS", 0xF)

    # RW1C, the enable mask and the interrupt level
    case.write("IRQ_STATUS", 0x1)
    case.read("IRQ_STATUS", 0xE)
    case.ahb(AHB_WAIT_IRQ, expect=1, count=10)
    case.write("IRQ_ENABLE", 0x1)
    case.ahb(AHB_WAIT_IRQ, expect=0, count=8)
    case.write("IRQ_ENABLE", 0xF)
    case.ahb(AHB_WAIT_IRQ, expect=1, count=8)
    case.write("IRQ_STATUS", 0xE)
    case.ahb(AHB_WAIT_IRQ, expect=0, count=2)
    case.read("IRQ_STATUS", 0x0)
    case.block.regs.irq_status = 0
    for name in ("REPORT_COUNT", "OVERRUN_COUNT", "POS_DROPPED_COUNT", "POS_TIMEOUT_COUNT",
                 "CAL_UPDATE_COUNT"):
        case.read(name, case.block.read(regmap.BY_NAME[name].offset))

    # ERROR while the core is in reset, OKAY with reset values after it
    case.ahb(AHB_RESET, reset_domains=1, reset_length=16, count=1)
    case.ahb(AHB_IDLE, count=4)
    case.ahb(AHB_READ, addr=0x000, response=RESP_ERROR)
    case.ahb(AHB_WRITE, addr=0x018, wdata=0x55, response=RESP_ERROR)
    case.ahb(AHB_READ, addr=0x018, response=RESP_ERROR)
    case.ahb(AHB_IDLE, count=30)
    for name in ("ID", "TAN_LIMIT", "WINDOW", "IRQ_ENABLE", "REPORT_COUNT", "CAL_OFFSET0"):
        case.read(name, reset_value(regmap.BY_NAME[name]))
    case.read("ATTITUDE0", 16384)
    reports = case.finish(expect_count=5)
    return case, reports


RESET_CORE = 1
RESET_FABRIC = 2


def first_cycle_access(case, offset, value, old, response):
    """A write and a read back to back, the write in the first cycle after a reset."""
    case.ahb(AHB_WRITE, addr=offset, wdata=value, pipelined=True, response=response)
    case.ahb(AHB_READ, addr=offset, expect=value, alt=old, response=response)


def run_resets(avoid):
    case = Case("resets", seed=909, spacing=(4, 4), noise_bits=1, dsc_gap=(0, 3), pos_gap=(0, 3))
    case.params[PARAM_FABRIC_PHASE_PS] = 3721
    scene = Scene(case.rng)
    registers = BASE_REGISTERS + [("TIGHT_WINDOW", 16)]
    case.configure(scene, registers)
    rng = case.rng
    tan = regmap.BY_NAME["TAN_LIMIT"]
    window = regmap.BY_NAME["WINDOW"]

    replies = short_replies(case, scene, 100, 14, spacing=1100, level=80)
    case.generate(100 + 1100 * 14 + 400)
    at = 100 + 1024 + 16 + 200
    tag = 0

    def traffic(count, flag, pace=300):
        nonlocal tag, at
        indices = []
        for k in range(count):
            tag += 1
            c, u, v = serving(replies, at, margin=60)
            index = case.descriptor(tag, c, at=at, wait_flag=flag)
            position_for(case, scene, tag, index, u, v, "early", avoid=avoid)
            indices.append(index)
            at += pace
        return indices

    # replies, then a core reset while two more are in flight
    traffic(4, 1)
    inflight = traffic(2, 1, pace=40)
    reset_at = case.dscs[inflight[-1]]["accept"] + 150
    case.ahb(AHB_RESET, reset_domains=RESET_CORE, wait_dsc=inflight[-1] + 1, delay=150)
    case.core_reset(reset_at + 10)
    base = case.sample_at(reset_at + 40)
    first_cycle_access(case, tan.offset, 0x21, tan.reset, RESP_EITHER)
    case.ahb(AHB_IDLE, count=12)
    case.write("TAN_LIMIT", 0x22)
    case.read("TAN_LIMIT", 0x22)
    case.configure(scene, registers, flag=2)

    # a reply captured before the reset is overrun, whatever its age
    tag += 1
    old = serving(replies, base + 200, margin=60)[0]
    if old.start16 // 16 >= base - 100:
        raise RuntimeError("resets: no reply from before the core reset")
    case.descriptor(tag, old, pos_expected=False, at=base + 200, wait_flag=2, expect_overrun=True,
                    captured_before_reset=True)
    at = max(at, base + 200)
    replies_after = [r for r in replies if r[0].start16 // 16 > base + 50]

    # a fabric reset in mid-traffic leaves the core alone
    replies[:] = replies_after
    at = max(at, replies_after[0][0].start16 // 16 + 1024 + 16 + 100)
    flow = traffic(4, 2)
    case.ahb(AHB_RESET, reset_domains=RESET_FABRIC, wait_dsc=flow[1] + 1, delay=100)
    first_cycle_access(case, window.offset, 0x0777, None, RESP_OKAY)
    case.block.write(window.offset, 0x0777)

    # both resets together in mid-traffic
    inflight = traffic(2, 2, pace=40)
    reset_at = case.dscs[inflight[-1]]["accept"] + 150
    case.ahb(AHB_RESET, reset_domains=RESET_CORE | RESET_FABRIC, wait_dsc=inflight[-1] + 1,
             delay=150)
    case.core_reset(reset_at + 10)
    base = case.sample_at(reset_at + 40)
    first_cycle_access(case, tan.offset, 0x31, tan.reset, RESP_EITHER)
    case.ahb(AHB_IDLE, count=12)
    case.configure(scene, registers, flag=3)
    replies[:] = [r for r in replies if r[0].start16 // 16 > base + 50]
    at = max(at, replies[0][0].start16 // 16 + 1024 + 16 + 100)
    traffic(3, 3)

    reports = case.finish()

    # a reset in every cycle of a bridge transfer: fabric resets, then core resets
    for k in range(24):
        old = 0x0100 + k
        case.write("WINDOW", old, model=False)
        case.ahb(AHB_WRITE, addr=window.offset, wdata=0x0200 + k, response=RESP_EITHER,
                 reset_domains=RESET_FABRIC, reset_offset=k, reset_length=16)
        case.ahb(AHB_RESET, reset_domains=0)
        first_cycle_access(case, tan.offset, k, None, RESP_OKAY)
        case.read("WINDOW", 0x0200 + k, alt=old)
    for k in range(24):
        case.write("WINDOW", 0x0300 + k, model=False)
        case.ahb(AHB_WRITE, addr=window.offset, wdata=0x0400 + k, response=RESP_EITHER,
                 reset_domains=RESET_CORE, reset_offset=k, reset_length=16)
        case.ahb(AHB_RESET, reset_domains=0)
        case.ahb(AHB_READ, addr=window.offset, expect=window.reset, response=RESP_EITHER)
        case.ahb(AHB_IDLE, count=8)
        case.read("WINDOW", window.reset)
        case.read("TAN_LIMIT", tan.reset)
    case.read("REPORT_COUNT", 0)
    return case, reports


def run_eco1_window(avoid):
    """Pulse windows of the first late change, in dsc_reserved: first pulse in bits 6:0,
    last in 13:7, valid in bit 15. The base design reads none of it."""
    case = Case("eco1_window", seed=1001, spacing=(4, 4), noise_bits=1)
    scene = Scene(case.rng)
    case.configure(scene, BASE_REGISTERS + [("N_MIN", 40)])
    replies = short_replies(case, scene, 100, 6, spacing=1100, level=80)
    long_start = 100 + 1100 * 6 + 100
    u, v = random_direction(case.rng, 0.6)
    long_reply = case.reply(16 * long_start + 5, scene.amplitudes(u, v, 80), long=True)
    case.generate(long_start + 3000)
    at = 100 + 1024 + 16 + 200
    windows = [(0, 5), (2, 10), (20, 27), (59, 59), (0, 59)]
    tag = 0
    for window in windows:
        tag += 1
        c, u, v = serving(replies, at)
        index = case.descriptor(tag, c, at=at, wait_reports=tag - 1, window=window)
        case.position(tag, scene.claimed(u, v), after_dsc=index, delay=60)
        at = max(at, case.sample_at(case.report_cycle(tag)) + 4)
    for window in [(0, 3), (40, 47), (115, 115)]:
        tag += 1
        at = max(at, long_start + 1920 + 16 + 100)
        index = case.descriptor(tag, long_reply, at=at, wait_reports=tag - 1, window=window)
        case.position(tag, scene.claimed(u, v), after_dsc=index, delay=60)
        at = max(at, case.sample_at(case.report_cycle(tag)) + 4)
    reports = case.finish(expect_count=tag)
    return case, reports


RUNS = {
    "workload": run_workload,
    "phases": run_phases,
    "garbled": run_garbled,
    "backtoback": run_backtoback,
    "tables": run_tables,
    "backpressure": run_backpressure,
    "calibration": run_calibration,
    "strobe_ages": run_strobe_ages,
    "tight_latency": run_tight_latency,
    "ahb": run_ahb,
    "resets": run_resets,
}

# expectations for the late changes, generated but not run by the base testbench
LATE_CHANGE_RUNS = {
    "eco1_window": run_eco1_window,
}


def build(name):
    avoid = set()
    runs = dict(RUNS, **LATE_CHANGE_RUNS)
    for attempt in range(6):
        case, reports = runs[name](avoid)
        conflicts = case.update_conflicts()
        if not conflicts - avoid and not conflicts:
            break
        avoid |= conflicts
    else:
        raise RuntimeError(f"{name}: calibration updates still meet solves: {sorted(conflicts)}")
    path = case.write_file(reports)
    verdicts = [validator.unpack_report(r["word"])["verdict"] for r in reports]
    summary = ", ".join(f"{n} {verdicts.count(v)}" for v, n in
                        enumerate(("consistent", "inconsistent", "no position", "timeout",
                                   "unsolved", "behind", "overrun")) if verdicts.count(v))
    print(f"{name}: {len(reports)} reports ({summary}), {len(case.stream.samples)} samples, "
          f"{case.block.updates} calibration updates -> {os.path.relpath(path)}")
    for note in case.notes:
        print("  " + note)


def main(argv):
    names = argv or list(RUNS) + list(LATE_CHANGE_RUNS)
    for name in names:
        if name not in RUNS and name not in LATE_CHANGE_RUNS:
            print(f"unknown run {name}; runs are {', '.join(list(RUNS) + list(LATE_CHANGE_RUNS))}")
            return 1
        build(name)
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
