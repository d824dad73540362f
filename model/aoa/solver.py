"""Bit-true model of the solver (the specification, section Solver)."""

import math
import random
import sys
from dataclasses import dataclass, field

NUM_ELEM = 6
NUM_BASE = 15
NUM_SLOTS = 8
# one update queue entry for each slot, so that the queue is never full
QUEUE_DEPTH = NUM_SLOTS

SUM_W = 27
HALF_ACC_W = 21
COUNT_W = 7

DIR_SOLVED = 0
DIR_UNSOLVED = 1
DIR_OVERRUN = 2

# baseline b joins elements (a, c), a < c
PAIRS = [(a, c) for a in range(NUM_ELEM) for c in range(a + 1, NUM_ELEM)]

# CORDIC
CORDIC_ITER = 16
XY_W = 20
Z_W = 18
ATAN_TABLE = [32768, 19344, 10221, 5188, 2604, 1303, 652, 326,
              163, 81, 41, 20, 10, 5, 3, 1]

# solve
GRAM_MANT = 16          # normalized Gram entries lie below 2^16
RHS_EXTRA_SHIFT = 8     # right-hand side takes the Gram shift plus this
MANT_W = 17             # signed width of every normalized operand
DET_MIN = 1 << 18       # det below this is singular
QUOT_BITS = 17


def signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def wrap16(value):
    return signed(value, 16)


def unpack(word, width, count, complex_values=False):
    """Split a packed vector into count fields (complex: {Im, Re} each)."""
    out = []
    step = 2 * width if complex_values else width
    for i in range(count):
        field_bits = (word >> (step * i)) & ((1 << step) - 1)
        if complex_values:
            out.append((signed(field_bits, width), signed(field_bits >> width, width)))
        else:
            out.append(field_bits)
    return out


def pack(values, width, complex_values=False):
    word = 0
    mask = (1 << width) - 1
    step = 2 * width if complex_values else width
    for i, value in enumerate(values):
        if complex_values:
            field_bits = (value[0] & mask) | ((value[1] & mask) << width)
        else:
            field_bits = value & mask
        word |= field_bits << (step * i)
    return word


# phase

def normalize(re, im):
    """Shift both parts left by their common redundant sign bits, keep the top 16."""
    mag = ((re ^ (re >> (SUM_W - 1))) | (im ^ (im >> (SUM_W - 1)))) & ((1 << (SUM_W - 1)) - 1)
    shift = (SUM_W - 1) - mag.bit_length()
    x0 = signed((re << shift) >> (SUM_W - 16), 16)
    y0 = signed((im << shift) >> (SUM_W - 16), 16)
    return x0, y0


def cordic(re, im):
    """Phase of a 27-bit complex sum, one turn = 65536."""
    x0, y0 = normalize(re, im)
    # z starts at half a phase step, so that its top 16 bits are rounded
    if x0 < 0:
        x, y, z = -(x0 << 2), -(y0 << 2), (1 << (Z_W - 1)) + 2
    else:
        x, y, z = x0 << 2, y0 << 2, 2
    for i in range(CORDIC_ITER):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + ATAN_TABLE[i]
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - ATAN_TABLE[i]
        x = signed(x, XY_W)
        y = signed(y, XY_W)
        z &= (1 << Z_W) - 1
    return z >> 2


# geometry

def element_positions(cfg_elem_pos):
    """cfg_elem_pos (192 bits) to six (x, y) pairs, 1/1024 wavelength."""
    return [(signed(cfg_elem_pos >> (32 * e), 16), signed(cfg_elem_pos >> (32 * e + 16), 16))
            for e in range(NUM_ELEM)]


def baselines(positions):
    return [(positions[a][0] - positions[c][0], positions[a][1] - positions[c][1])
            for a, c in PAIRS]


def pack_positions(positions):
    word = 0
    for e, (x, y) in enumerate(positions):
        word |= ((x & 0xFFFF) | ((y & 0xFFFF) << 16)) << (32 * e)
    return word


# least squares

def gram_shift(gxx, gyy):
    return max(0, (gxx | gyy).bit_length() - GRAM_MANT)


def fits(value, width):
    return -(1 << (width - 1)) <= value < (1 << (width - 1))


def divide(numerator, det):
    """floor(|numerator| * 2^18 / det) with QUOT_BITS bits, or None on overflow."""
    remainder = 2 * abs(numerator)
    if remainder >= det:
        return None
    quotient = 0
    for _ in range(QUOT_BITS):
        remainder <<= 1
        quotient <<= 1
        if remainder >= det:
            remainder -= det
            quotient |= 1
    return quotient


def scale(numerator, quotient, round_add, round_shift, width):
    """Round the quotient down to the result scale and saturate to width bits."""
    limit = 1 << (width - 1)
    if quotient is None:
        magnitude = limit
    else:
        magnitude = min((quotient + round_add) >> round_shift, limit)
    if numerator < 0:
        return -magnitude
    return min(magnitude, limit - 1)


def solve2(gxx, gxy, gyy, rx, ry):
    """Normalized 2x2 solve. Returns None when singular or out of range, else (Nu, Nv, det)."""
    shift = gram_shift(gxx, gyy)
    nxx, nxy, nyy = gxx >> shift, gxy >> shift, gyy >> shift
    nrx, nry = rx >> (shift + RHS_EXTRA_SHIFT), ry >> (shift + RHS_EXTRA_SHIFT)
    if not (fits(nrx, MANT_W) and fits(nry, MANT_W)):
        return None
    det = nxx * nyy - nxy * nxy
    if det < DET_MIN:
        return None
    return nyy * nrx - nxy * nry, nxx * nry - nxy * nrx, det


def coarse_result(nu, det):
    """u in 1/32768."""
    return scale(nu, divide(nu, det), 1, 1, 16)


def fine_result(nu, det):
    """u in 1/2048."""
    return scale(nu, divide(nu, det), 16, 5, 12)


# arrival

def arrival(start, e_sums, l_sums):
    e_total = sum(abs(re) + abs(im) for re, im in e_sums)
    l_total = sum(abs(re) + abs(im) for re, im in l_sums)
    if e_total + l_total == 0:
        offset = 0
    else:
        offset = min((33 * l_total + e_total) // (2 * (l_total + e_total)), 15) - 8
    return (16 * start + offset) & 0xFFFFF


# records

@dataclass
class Reply:
    tag: int = 0
    pos_expected: int = 0
    long: int = 0
    overrun: int = 0
    start: int = 0
    s: list = field(default_factory=lambda: [(0, 0)] * NUM_BASE)
    n: list = field(default_factory=lambda: [0] * NUM_BASE)
    e: list = field(default_factory=lambda: [(0, 0)] * NUM_BASE)
    l: list = field(default_factory=lambda: [(0, 0)] * NUM_BASE)


@dataclass
class Direction:
    tag: int
    pos_expected: int
    status: int
    degraded: int
    u: int
    v: int
    arrival: int
    slot: int
    phases: list
    weights: list


@dataclass
class Config:
    n_min: int = 1
    ref_mask: int = 0
    cal_gain: int = 0
    elem_pos: int = 0


class Solver:
    """Calibration offsets, phase slots and update queue, transaction by transaction."""

    def __init__(self, config):
        self.config = config
        self.cal = [0] * NUM_BASE
        self.busy = [False] * NUM_SLOTS
        self.slot_phases = [[0] * NUM_BASE for _ in range(NUM_SLOTS)]
        self.slot_weights = [[0] * NUM_BASE for _ in range(NUM_SLOTS)]
        self.queue = []
        self.reply = None
        self.slot = None

    def free_slot(self):
        for slot in range(NUM_SLOTS):
            if not self.busy[slot]:
                return slot
        return None

    def take(self, reply):
        slot = self.free_slot()
        if slot is None:
            raise RuntimeError("take with every slot busy")
        self.busy[slot] = True
        self.reply = reply
        self.slot = slot
        return slot

    def weights(self, reply):
        return [1 if reply.n[b] > 0 and reply.n[b] >= self.config.n_min else 0
                for b in range(NUM_BASE)]

    def solve(self):
        reply, slot = self.reply, self.slot
        if reply.overrun:
            self.slot_weights[slot] = [0] * NUM_BASE
            return Direction(reply.tag, reply.pos_expected, DIR_OVERRUN, 0, 0, 0,
                             (16 * reply.start) & 0xFFFFF, slot, None, [0] * NUM_BASE)

        phases = [cordic(re, im) for re, im in reply.s]
        weights = self.weights(reply)
        self.slot_phases[slot] = phases
        self.slot_weights[slot] = weights
        degraded = 0 if all(weights) else 1
        when = arrival(reply.start, reply.e, reply.l)
        u, v = self.solve_phases(phases, weights)
        if u is None:
            return Direction(reply.tag, reply.pos_expected, DIR_UNSOLVED, degraded, 0, 0,
                             when, slot, phases, weights)
        return Direction(reply.tag, reply.pos_expected, DIR_SOLVED, degraded, u, v,
                         when, slot, phases, weights)

    def solve_phases(self, phases, weights):
        base = baselines(element_positions(self.config.elem_pos))
        psi = [wrap16(phases[b] - self.cal[b]) for b in range(NUM_BASE)]
        coarse = [weights[b] and (self.config.ref_mask >> b) & 1 for b in range(NUM_BASE)]

        # coarse solve over the reference baselines
        gram_c = self.gram(base, coarse)
        rx = sum(base[b][0] * psi[b] for b in range(NUM_BASE) if coarse[b])
        ry = sum(base[b][1] * psi[b] for b in range(NUM_BASE) if coarse[b])
        system = solve2(*gram_c, rx, ry)
        if system is None:
            return None, None
        nu, nv, det = system
        u_coarse, v_coarse = coarse_result(nu, det), coarse_result(nv, det)

        # unwrap to the coarse prediction, then solve over all weighted baselines
        turns = [self.unwrap(base[b], psi[b], u_coarse, v_coarse) for b in range(NUM_BASE)]
        gram_f = self.gram(base, weights)
        rx = sum(base[b][0] * (psi[b] + 65536 * turns[b]) for b in range(NUM_BASE) if weights[b])
        ry = sum(base[b][1] * (psi[b] + 65536 * turns[b]) for b in range(NUM_BASE) if weights[b])
        system = solve2(*gram_f, rx, ry)
        if system is None:
            return None, None
        nu, nv, det = system
        return fine_result(nu, det), fine_result(nv, det)

    @staticmethod
    def gram(base, selected):
        gxx = sum(a * a for b, (a, c) in enumerate(base) if selected[b])
        gxy = sum(a * c for b, (a, c) in enumerate(base) if selected[b])
        gyy = sum(c * c for b, (a, c) in enumerate(base) if selected[b])
        return gxx, gxy, gyy

    @staticmethod
    def unwrap(baseline, psi, u, v):
        """Whole turns to add to psi to land nearest the prediction."""
        predicted = baseline[0] * u + baseline[1] * v
        return (predicted - (psi << 9) + (1 << 24)) >> 25

    # slots and calibration

    def release(self, slot):
        if not self.busy[slot] or any(entry[0] == slot for entry in self.queue):
            raise RuntimeError(f"release of slot {slot} that is not held")
        self.busy[slot] = False

    def queue_update(self, slot, u, v):
        if not self.busy[slot] or any(entry[0] == slot for entry in self.queue):
            raise RuntimeError(f"update of slot {slot} that is not held")
        if len(self.queue) >= QUEUE_DEPTH:
            raise RuntimeError("update queue full")
        self.queue.append((slot, u, v))

    def update_terms(self, slot, u, v):
        """Per baseline (weight, phi - q), q the phase predicted from (u, v)."""
        base = baselines(element_positions(self.config.elem_pos))
        terms = []
        for b in range(NUM_BASE):
            a, c = base[b]
            predicted = ((a * u + c * v + 256) >> 9) & 0xFFFF
            terms.append((self.slot_weights[slot][b], (self.slot_phases[slot][b] - predicted) & 0xFFFF))
        return terms

    def update_offset(self, b, difference):
        residual = wrap16(difference - self.cal[b])
        self.cal[b] = (self.cal[b] + (residual >> self.config.cal_gain)) & 0xFFFF

    def apply_next(self):
        """Apply the oldest queued update and free its slot; returns its slot."""
        slot, u, v = self.queue.pop(0)
        for b, (weight, difference) in enumerate(self.update_terms(slot, u, v)):
            if weight:
                self.update_offset(b, difference)
        self.busy[slot] = False
        return slot

    def apply_updates(self):
        applied = []
        while self.queue:
            applied.append(self.apply_next())
        return applied

    def write_cal(self, index, value):
        self.cal[index] = value & 0xFFFF


# test helpers

def plane_wave(positions, u, v, cal_true, counts, amplitude=4.0e6, noise=0.0, rng=None):
    """Running sums for a plane wave from (u, v) with per-baseline offsets in turns."""
    rng = rng or random.Random(1)
    sums = []
    for b, (a, c) in enumerate(PAIRS):
        bx = (positions[a][0] - positions[c][0]) / 1024
        by = (positions[a][1] - positions[c][1]) / 1024
        turns = bx * u + by * v + cal_true[b]
        magnitude = amplitude * counts[b] / 100
        re = magnitude * math.cos(2 * math.pi * turns) + rng.gauss(0, noise)
        im = magnitude * math.sin(2 * math.pi * turns) + rng.gauss(0, noise)
        limit = (1 << (SUM_W - 1)) - 1
        sums.append((max(-limit, min(limit, round(re))), max(-limit, min(limit, round(im)))))
    return sums


ARRAY_WAVELENGTHS = [(0.0, 0.0), (0.45, 0.0), (0.0, 0.45), (1.6, 0.9), (-1.1, 1.7), (0.7, -2.2)]


def _array():
    return [(round(x * 1024), round(y * 1024)) for x, y in ARRAY_WAVELENGTHS]


def _self_test():
    failures = []

    def check(name, condition):
        if not condition:
            failures.append(name)

    # CORDIC against atan2 over random sums and the axes
    rng = random.Random(7)
    worst = 0
    for _ in range(4000):
        re = rng.randint(-(1 << 26), (1 << 26) - 1) >> rng.randint(0, 20)
        im = rng.randint(-(1 << 26), (1 << 26) - 1) >> rng.randint(0, 20)
        if re == 0 and im == 0:
            continue
        exact = math.atan2(im, re) / (2 * math.pi) * 65536
        error = abs(wrap16(cordic(re, im) - round(exact) % 65536))
        worst = max(worst, error)
    check("cordic accuracy", worst <= 3)
    check("cordic axes", [cordic(1000, 0), cordic(0, 1000), cordic(-1000, 0), cordic(0, -1000)]
          == [0, 16384, 32768, 49152])
    check("atan table", ATAN_TABLE == [round(math.atan(2.0 ** -i) / (2 * math.pi) * 2 ** 18)
                                       for i in range(CORDIC_ITER)])

    positions = _array()
    config = Config(n_min=20, ref_mask=0b11, cal_gain=2, elem_pos=pack_positions(positions))

    # plane wave recovered within a few 1/2048 on long baselines (unwrapping needed)
    solver = Solver(config)
    counts = [100] * NUM_BASE
    for u_true, v_true in [(0.31, -0.52), (-0.77, 0.12), (0.05, 0.9), (0.6, 0.6)]:
        reply = Reply(tag=5, start=1234, s=plane_wave(positions, u_true, v_true, [0] * NUM_BASE,
                                                      counts, noise=2.0e4, rng=rng),
                      n=counts, e=[(100, -50)] * NUM_BASE, l=[(300, 20)] * NUM_BASE)
        solver.take(reply)
        result = solver.solve()
        check(f"solved {u_true} {v_true}", result.status == DIR_SOLVED)
        check(f"u {u_true}", abs(result.u - u_true * 2048) <= 3)
        check(f"v {v_true}", abs(result.v - v_true * 2048) <= 3)
        check("not degraded", result.degraded == 0)
        turns = [Solver.unwrap(b, 0, round(u_true * 32768), round(v_true * 32768))
                 for b in baselines(positions)]
        check("unwrapping needed", any(turns))
        solver.release(result.slot)

    # a weighted baseline below n_min is degraded but still solves
    counts = [100] * NUM_BASE
    counts[9] = 3
    reply = Reply(s=plane_wave(positions, 0.2, 0.3, [0] * NUM_BASE, counts), n=counts)
    solver.take(reply)
    result = solver.solve()
    check("degraded", result.degraded == 1 and result.status == DIR_SOLVED)
    solver.release(result.slot)

    # a baseline without an accepted pulse has no weight, even at n_min 0
    solver = Solver(Config(n_min=0, ref_mask=0b11, cal_gain=2, elem_pos=pack_positions(positions)))
    counts = [0] * NUM_BASE
    solver.take(Reply(s=[(0, 0)] * NUM_BASE, n=counts))
    result = solver.solve()
    check("no pulse, no weight", result.weights == [0] * NUM_BASE and result.degraded == 1
          and (result.status, result.u, result.v) == (DIR_UNSOLVED, 0, 0))
    solver.release(result.slot)

    # arrival: all late energy moves the time by +7, all early by -8
    check("arrival late", arrival(100, [(0, 0)] * NUM_BASE, [(5, 5)] * NUM_BASE) == 1607)
    check("arrival early", arrival(100, [(5, -5)] * NUM_BASE, [(0, 0)] * NUM_BASE) == 1592)
    check("arrival even", arrival(100, [(4, 0)] * NUM_BASE, [(0, 4)] * NUM_BASE) == 1600)
    check("arrival none", arrival(0xFFFF, [(0, 0)] * NUM_BASE, [(0, 0)] * NUM_BASE) == 0xFFFF0)

    # singular: the reference baselines are collinear
    collinear = Config(n_min=20, ref_mask=0b100011, cal_gain=2,
                       elem_pos=pack_positions([(0, 0), (400, 0), (800, 0)] + positions[3:]))
    solver = Solver(collinear)
    solver.take(Reply(s=plane_wave(element_positions(collinear.elem_pos), 0.3, 0.1,
                                   [0] * NUM_BASE, [100] * NUM_BASE), n=[100] * NUM_BASE))
    result = solver.solve()
    check("singular", result.status == DIR_UNSOLVED and result.u == 0 and result.v == 0)

    # overrun
    solver = Solver(config)
    solver.take(Reply(tag=9, overrun=1, start=0x1234))
    result = solver.solve()
    check("overrun", (result.status, result.u, result.arrival, result.degraded)
          == (DIR_OVERRUN, 0, 0x12340, 0))

    # calibration update moves each offset by its residual shifted by the gain
    solver = Solver(config)
    cal_true = [0.01 * (b - 7) for b in range(NUM_BASE)]
    reply = Reply(s=plane_wave(positions, 0.25, -0.4, cal_true, [100] * NUM_BASE),
                  n=[100] * NUM_BASE)
    slot = solver.take(reply)
    result = solver.solve()
    before = list(solver.cal)
    solver.queue_update(slot, round(0.25 * 32768), round(-0.4 * 32768))
    solver.apply_updates()
    moved = [wrap16(solver.cal[b] - before[b]) for b in range(NUM_BASE)]
    expected = [round(cal_true[b] * 65536) >> 2 for b in range(NUM_BASE)]
    check("update residual", all(abs(moved[b] - expected[b]) <= 2 for b in range(NUM_BASE)))
    check("slot freed", not solver.busy[slot])

    # a deliberately wrong expectation must be caught
    caught = abs(result.u - 0.35 * 2048) > 3
    check("wrong expectation caught", caught)

    return failures


if __name__ == "__main__":
    problems = _self_test()
    for problem in problems:
        print("FAIL", problem)
    print("solver model self-test", "FAIL" if problems else "PASS")
    sys.exit(1 if problems else 0)
