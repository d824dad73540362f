"""Bit-true model of the validator and the report queue.

Implements the specification, section Validator and report queue: the
geometry engine, the comparison, the report word and the table rules, cycle
by cycle as the RTL orders them. Running the module runs its self-test.
"""

import math
import random
import sys

# verdicts
CONSISTENT = 0
INCONSISTENT = 1
NO_POSITION = 2
POS_TIMEOUT = 3
UNSOLVED = 4
BEHIND = 5
OVERRUN = 6

# direction status
DIR_SOLVED = 0
DIR_UNSOLVED = 1
DIR_OVERRUN = 2

# table sizes and fixed latencies, in core cycles
DIR_ENTRIES = 4
POS_ENTRIES = 8
GEOMETRY_CYCLES = 29
COMPARE_CYCLES = 5
QUEUE_ENTRIES = 4
LATENCY_LIMIT = 40

TIMER_BITS = 24


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, low, high):
    return max(low, min(high, value))


def redundant_sign_bits(value, bits):
    """Leading bits equal to the sign bit, less one."""
    count = 0
    sign = (value >> (bits - 1)) & 1
    for position in range(bits - 2, -1, -1):
        if ((value >> position) & 1) != sign:
            break
        count += 1
    return count


def isqrt_round(value):
    root = math.isqrt(value)
    # round to nearest: compare value with (root + 0.5)^2
    if 4 * value >= (2 * root + 1) ** 2:
        root += 1
    return root


# seed table
SEED_INDEX_BITS = 5
SEED_FIRST = 8


def seed_entry(index):
    """Seed y0 (Q1.16) and y0^2 (Q2.15) for sigma in [index/32, (index+1)/32)."""
    index = max(index, SEED_FIRST)
    # y0 = 2^16 / sqrt((index + 0.5) / 32) = sqrt(2^38 / (2 index + 1))
    y0 = min(isqrt_round((1 << 38) // (2 * index + 1)), (1 << 17) - 1)
    y0_square = min((y0 * y0 + (1 << 16)) >> 17, (1 << 17) - 1)
    return y0, y0_square


def unpack_sc_pos(word):
    return tuple(signed(word >> (24 * axis), 24) for axis in range(3))


def pack_sc_pos(position):
    return sum((value & 0xFFFFFF) << (24 * axis) for axis, value in enumerate(position))


def unpack_attitude(word):
    return [[signed(word >> (16 * (3 * row + col)), 16) for col in range(3)] for row in range(3)]


def pack_attitude(matrix):
    word = 0
    for row in range(3):
        for col in range(3):
            word |= (matrix[row][col] & 0xFFFF) << (16 * (3 * row + col))
    return word


def geometry(pos, sc_pos, attitude, trace=None):
    """Predicted direction of a claimed position: (u_p, v_p, behind).

    pos and sc_pos are (x, y, z) in signed 24-bit metres, attitude is M[row][col]
    in signed Q1.14. u_p and v_p are signed 16-bit in 1/32768.
    """
    # difference, 25 bits
    d = [signed(pos[axis], 24) - signed(sc_pos[axis], 24) for axis in range(3)]

    # rotation, exact in 42 bits, units of 2^-14 m
    a = [sum(attitude[row][col] * d[col] for col in range(3)) for row in range(3)]
    behind = a[2] <= 0

    # common normalization to 18-bit components
    shift = min(redundant_sign_bits(value & ((1 << 42) - 1), 42) for value in a)
    n = [(value << shift) >> 24 for value in a]

    # sum of squares and its range
    s = sum(value * value for value in n)
    k = 1 if s >= (1 << 34) else 0
    sigma = s >> (10 + 2 * k)
    y0, y0_square = seed_entry(sigma >> 19)

    # first Newton step
    c1 = 3 * (1 << 39) - y0_square * sigma
    y1 = saturate((y0 * (c1 >> 17) + (1 << 22)) >> 23, 0, (1 << 17) - 1)

    # second Newton step, folded into the final products
    y1_square = saturate((y1 * y1 + (1 << 16)) >> 17, 0, (1 << 17) - 1)
    c2 = saturate((3 * (1 << 39) + (1 << 23) - y1_square * sigma) >> 24, 0, (1 << 17) - 1)
    t = [(n[axis] * y1 + (1 << 9)) >> 10 for axis in range(2)]
    u_p, v_p = (saturate((c2 * t[axis] + (1 << (23 + k))) >> (24 + k), -32768, 32767) for axis in range(2))

    if trace is not None:
        trace.update(d=d, a=a, shift=shift, n=n, s=s, k=k, sigma=sigma, y0=y0, y0_square=y0_square,
                     c1=c1, y1=y1, y1_square=y1_square, c2=c2, t=t)
    return u_p, v_p, behind


def geometry_float(pos, sc_pos, attitude):
    """Floating-point reference on the same quantized inputs, in 1/32768."""
    d = [float(pos[axis] - sc_pos[axis]) for axis in range(3)]
    r = [sum(attitude[row][col] / 16384.0 * d[col] for col in range(3)) for row in range(3)]
    norm = math.sqrt(sum(value * value for value in r))
    if norm == 0.0:
        return 0.0, 0.0, True
    return r[0] / norm * 32768.0, r[1] / norm * 32768.0, r[2] <= 0.0


def round_prediction(value):
    """Prediction in 1/32768 rounded to 1/2048, half up."""
    return (value + 8) >> 4


def angular_error(err2):
    return 127 if err2 >= 128 * 128 else math.isqrt(err2)


def compare(direction, prediction, window, tight_window):
    """(verdict, angular error field, tight) of a direction against a prediction.

    direction is (u, v) in signed 1/2048, prediction is (u_p, v_p, behind).
    """
    u, v = direction
    u_p, v_p, behind = prediction
    if behind:
        return BEHIND, 0, False
    err_u = round_prediction(u_p) - u
    err_v = round_prediction(v_p) - v
    err2 = err_u * err_u + err_v * err_v
    if err2 <= window:
        return CONSISTENT, angular_error(err2), err2 <= tight_window
    return INCONSISTENT, angular_error(err2), False


def pack_report(tag, verdict, degraded, calibrated, u, v, error, arrival):
    return ((tag & 0xFF) << 56 | (verdict & 7) << 53 | (int(degraded) & 1) << 52
            | (int(calibrated) & 1) << 51 | (u & 0xFFF) << 39 | (v & 0xFFF) << 27
            | (error & 0x7F) << 20 | (arrival & 0xFFFFF))


def unpack_report(word):
    return dict(tag=(word >> 56) & 0xFF, verdict=(word >> 53) & 7, degraded=(word >> 52) & 1,
                calibrated=(word >> 51) & 1, u=signed(word >> 39, 12), v=signed(word >> 27, 12),
                error=(word >> 20) & 0x7F, arrival=word & 0xFFFFF)


class Direction:
    """A direction offered by the solver."""

    def __init__(self, tag, pos_expected=1, status=DIR_SOLVED, degraded=0, u=0, v=0, arrival=0, slot=0):
        self.tag = tag
        self.pos_expected = pos_expected
        self.status = status
        self.degraded = degraded
        self.u = u
        self.v = v
        self.arrival = arrival
        self.slot = slot


class Position:
    """A claimed position offered at the port."""

    def __init__(self, tag, x, y, z):
        self.tag = tag
        self.x = x
        self.y = y
        self.z = z


class Entry:
    """A table entry: a waiting direction, or a stored prediction with its tag."""

    def __init__(self, tag, item, deadline, start):
        self.tag = tag
        self.item = item
        self.deadline = deadline
        self.expired = False
        self.start = start


class Validator:
    """Validator and report queue, cycle by cycle.

    Offers are queued per port with the first cycle in which valid is high and
    are held until taken, as a source must. rpt_ready and upd_ready are
    functions of the cycle. run() returns the reports in push order; each
    carries its push cycle, the cycle in which it left the port, and the start
    of its latency for a pairing.
    """

    def __init__(self, sc_pos=(0, 0, 0), attitude=None, timeout=0, window=0, tight_window=0,
                 rpt_ready=None, upd_ready=None):
        self.sc_pos = sc_pos
        self.attitude = attitude or [[16384, 0, 0], [0, 16384, 0], [0, 0, 16384]]
        self.timeout = timeout
        self.window = window
        self.tight_window = tight_window
        self.rpt_ready = rpt_ready or (lambda cycle: True)
        self.upd_ready = upd_ready or (lambda cycle: True)
        self.dir_offers = []
        self.pos_offers = []
        self.cycle = 0
        self.now = 0
        self.directions = []
        self.positions = []
        self.engine = None
        self.pipeline = [None] * COMPARE_CYCLES
        self.queue = []
        self.reports = []
        self.drops = []
        self.accepted = []

    def offer_direction(self, cycle, direction):
        self.dir_offers.append((cycle, direction))

    def offer_position(self, cycle, position):
        self.pos_offers.append((cycle, position))

    def _deadline(self):
        return (self.now + self.timeout) & ((1 << TIMER_BITS) - 1)

    @staticmethod
    def _oldest_waiting(table, tag):
        for entry in table:
            if not entry.expired and entry.tag == tag:
                return entry
        return None

    def _finish(self, direction, verdict, prediction, start):
        """The comparison stages: report word and slot return."""
        error = 0
        tight = False
        if verdict is None:
            verdict, error, tight = compare((direction.u, direction.v), prediction,
                                            self.window, self.tight_window)
        word = pack_report(direction.tag, verdict, direction.degraded, tight, direction.u, direction.v,
                           error, direction.arrival)
        return dict(word=word, verdict=verdict, tag=direction.tag, slot=direction.slot,
                    apply=int(tight), upd_u=prediction[0] if tight else 0,
                    upd_v=prediction[1] if tight else 0, start=start)

    def _direction_action(self, direction, cycle):
        if direction.status != DIR_SOLVED:
            verdict = UNSOLVED if direction.status == DIR_UNSOLVED else OVERRUN
            return self._finish(direction, verdict, None, None)
        if not direction.pos_expected:
            return self._finish(direction, NO_POSITION, None, None)
        entry = self._oldest_waiting(self.positions, direction.tag)
        if entry is not None:
            self.positions.remove(entry)
            return self._finish(direction, None, entry.item, max(cycle, entry.start))
        report = None
        if len(self.directions) == DIR_ENTRIES:
            evicted = self.directions.pop(0)
            report = self._finish(evicted.item, POS_TIMEOUT, None, None)
        self.directions.append(Entry(direction.tag, direction, self._deadline(), cycle))
        return report

    def _position_action(self, tag, prediction, start, cycle):
        entry = self._oldest_waiting(self.directions, tag)
        if entry is not None:
            self.directions.remove(entry)
            return self._finish(entry.item, None, prediction, max(start, entry.start))
        if len(self.positions) == POS_ENTRIES:
            self.positions.pop(0)
            self.drops.append(cycle)
        self.positions.append(Entry(tag, prediction, self._deadline(), start))
        return None

    def step(self):
        """One core cycle."""
        cycle = self.cycle
        full = len(self.queue) == QUEUE_ENTRIES
        run = not full and self.upd_ready(cycle)

        # an entry expires when the timer reaches its deadline, and stays expired
        for entry in self.directions + self.positions:
            if entry.deadline == self.now:
                entry.expired = True

        dir_offer = self.dir_offers[0] if self.dir_offers and self.dir_offers[0][0] <= cycle else None
        pos_offer = self.pos_offers[0] if self.pos_offers and self.pos_offers[0][0] <= cycle else None
        engine_done = self.engine is not None and cycle >= self.engine["done"]
        pos_ready = not full and self.engine is None
        rpt_pop = bool(self.queue) and self.rpt_ready(cycle)
        push = run and self.pipeline[-1] is not None

        # one action a cycle, in priority order
        report = None
        if run:
            if engine_done:
                report = self._position_action(self.engine["tag"], self.engine["prediction"],
                                               self.engine["start"], cycle)
                self.engine = None
            elif dir_offer is not None:
                self.dir_offers.pop(0)
                self.accepted.append(("dir", cycle, dir_offer[1].tag))
                report = self._direction_action(dir_offer[1], cycle)
            elif any(entry.expired for entry in self.directions):
                entry = next(entry for entry in self.directions if entry.expired)
                self.directions.remove(entry)
                report = self._finish(entry.item, POS_TIMEOUT, None, None)
            elif any(entry.expired for entry in self.positions):
                entry = next(entry for entry in self.positions if entry.expired)
                self.positions.remove(entry)
                self.drops.append(cycle)

        # the engine takes a position whatever the tables do
        if pos_ready and pos_offer is not None:
            self.pos_offers.pop(0)
            position = pos_offer[1]
            self.accepted.append(("pos", cycle, position.tag))
            prediction = geometry((position.x, position.y, position.z), self.sc_pos, self.attitude)
            self.engine = dict(tag=position.tag, prediction=prediction, start=cycle,
                               done=cycle + GEOMETRY_CYCLES)

        # report queue
        if rpt_pop:
            self.queue.pop(0)["port_cycle"] = cycle
        if push:
            finished = self.pipeline[-1]
            finished["push_cycle"] = cycle
            self.queue.append(finished)
            self.reports.append(finished)

        # comparison stages and the timer move only while the validator runs
        if run:
            self.pipeline = [report] + self.pipeline[:-1]
            self.now = (self.now + 1) & ((1 << TIMER_BITS) - 1)
        self.cycle += 1

    def run(self, cycles):
        for _ in range(cycles):
            self.step()
        return self.reports


# self-test

def random_rotation(rng):
    """A random attitude matrix in Q1.14."""
    w, x, y, z = (rng.gauss(0.0, 1.0) for _ in range(4))
    norm = math.sqrt(w * w + x * x + y * y + z * z)
    w, x, y, z = w / norm, x / norm, y / norm, z / norm
    matrix = [[1 - 2 * (y * y + z * z), 2 * (x * y - w * z), 2 * (x * z + w * y)],
              [2 * (x * y + w * z), 1 - 2 * (x * x + z * z), 2 * (y * z - w * x)],
              [2 * (x * z - w * y), 2 * (y * z + w * x), 1 - 2 * (x * x + y * y)]]
    return [[saturate(round(value * 16384), -32768, 32767) for value in row] for row in matrix]


def random_leo_geometry(rng):
    """A spacecraft at 400 to 800 km and a target below 15 km that it can see."""
    earth = 6371000.0

    def direction():
        vector = [rng.gauss(0.0, 1.0) for _ in range(3)]
        norm = math.sqrt(sum(value * value for value in vector))
        return [value / norm for value in vector]

    sc_pos = [value * (earth + rng.uniform(400e3, 800e3)) for value in direction()]
    while True:
        target = [value * (earth + rng.uniform(0.0, 15e3)) for value in direction()]
        if sum((target[axis] - sc_pos[axis]) * target[axis] for axis in range(3)) < 0.0:
            return [round(value) for value in target], [round(value) for value in sc_pos]


def geometry_error(count, seed=1):
    """Worst |u_p - u| and |v_p - v| in 1/32768 against floating point."""
    rng = random.Random(seed)
    worst = 0.0
    for _ in range(count):
        attitude = random_rotation(rng)
        pos, sc_pos = random_leo_geometry(rng)
        if rng.random() < 0.5:
            pos = [rng.randrange(-(1 << 23), 1 << 23) for _ in range(3)]
            sc_pos = [rng.randrange(-(1 << 23), 1 << 23) for _ in range(3)]
        u_p, v_p, behind = geometry(pos, sc_pos, attitude)
        u_ref, v_ref, behind_ref = geometry_float(pos, sc_pos, attitude)
        if behind != behind_ref:
            raise AssertionError(f"behind differs for {pos} {sc_pos}")
        worst = max(worst, abs(u_p - u_ref), abs(v_p - v_ref))
    return worst


def _expect(condition, message, failures):
    if not condition:
        failures.append(message)


def _table_tests(failures):
    identity = [[16384, 0, 0], [0, 16384, 0], [0, 0, 16384]]
    # ahead of the array along +z, so u = v = 0 and the prediction is consistent
    ahead = Position(0, 0, 0, 500000)

    # pairing in both orders
    model = Validator(attitude=identity, timeout=5000, window=100, tight_window=10)
    model.offer_direction(0, Direction(1, u=0, v=0, slot=3))
    model.offer_position(10, Position(1, 0, 0, 500000))
    model.offer_position(50, Position(2, 0, 0, 500000))
    model.offer_direction(100, Direction(2, u=5, v=0, slot=4))
    reports = model.run(200)
    _expect([r["verdict"] for r in reports] == [CONSISTENT, CONSISTENT], "pairing verdicts", failures)
    _expect([r["apply"] for r in reports] == [1, 0] and reports[0]["slot"] == 3, "tight slot return", failures)
    _expect(unpack_report(reports[1]["word"])["error"] == 5, "angular error field", failures)
    _expect(reports[0]["push_cycle"] - reports[0]["start"] == GEOMETRY_CYCLES + COMPARE_CYCLES,
            "position-last latency", failures)
    _expect(all(r["port_cycle"] - r["start"] <= LATENCY_LIMIT for r in reports), "latency limit", failures)
    _expect(reports[1]["port_cycle"] - reports[1]["start"] == COMPARE_CYCLES + 1, "direction-last latency",
            failures)

    # eviction: a fifth waiting direction reports the oldest as position timeout
    model = Validator(attitude=identity, timeout=100000, window=100)
    for tag in range(5):
        model.offer_direction(tag, Direction(tag, u=0, v=0, slot=tag))
    reports = model.run(100)
    _expect([(r["tag"], r["verdict"]) for r in reports] == [(0, POS_TIMEOUT)], "eviction", failures)

    # replacement: a ninth position drops the oldest, which then cannot pair
    model = Validator(attitude=identity, timeout=100000, window=100)
    for tag in range(9):
        model.offer_position(0, Position(tag, 0, 0, 500000))
    model.offer_direction(400, Direction(0, u=0, v=0))
    model.offer_direction(401, Direction(8, u=0, v=0))
    reports = model.run(700)
    _expect(len(model.drops) == 1, "replacement drop", failures)
    _expect([r["tag"] for r in reports] == [8], "replaced position does not pair", failures)

    # timeout of a direction and of a position, and the timers held by a full queue
    model = Validator(attitude=identity, timeout=300, window=100)
    model.offer_direction(0, Direction(7, u=0, v=0))
    model.offer_position(0, ahead)
    reports = model.run(400)
    _expect([(r["tag"], r["verdict"], r["push_cycle"]) for r in reports]
            == [(7, POS_TIMEOUT, 300 + COMPARE_CYCLES)], "direction timeout", failures)
    _expect(model.drops == [GEOMETRY_CYCLES + 300], "position timeout", failures)

    # behind the array
    model = Validator(attitude=identity, timeout=1000, window=1 << 16)
    model.offer_position(0, Position(3, 0, 0, -500000))
    model.offer_direction(0, Direction(3))
    reports = model.run(100)
    _expect([r["verdict"] for r in reports] == [BEHIND], "behind array", failures)

    # immediate verdicts in priority order
    model = Validator(attitude=identity)
    model.offer_direction(0, Direction(1, pos_expected=0, status=DIR_OVERRUN))
    model.offer_direction(0, Direction(2, pos_expected=0, status=DIR_UNSOLVED))
    model.offer_direction(0, Direction(3, pos_expected=0))
    reports = model.run(30)
    _expect([r["verdict"] for r in reports] == [OVERRUN, UNSOLVED, NO_POSITION], "immediate verdicts", failures)

    # a stalled queue holds every report and the timers
    stalled = Validator(attitude=identity, timeout=50, rpt_ready=lambda cycle: cycle >= 1000)
    for tag in range(8):
        stalled.offer_direction(0, Direction(tag, pos_expected=0))
    stalled.offer_direction(0, Direction(9))
    reports = stalled.run(1200)
    _expect(len(reports) == 9 and all("port_cycle" in r for r in reports), "stall keeps every report", failures)
    _expect(reports[-1]["verdict"] == POS_TIMEOUT and reports[-1]["port_cycle"] >= 1000, "stall timer", failures)


def self_test():
    failures = []
    worst = geometry_error(20000)
    _expect(worst < 1.25, f"geometry error {worst:.3f} of 1/32768", failures)
    _table_tests(failures)

    # a wrong verdict must be caught: u off by 20/2048 is outside a window of 100
    verdict, error, _ = compare((20, 0), (0, 0, False), 100, 10)
    caught = []
    _expect(verdict == CONSISTENT, "deliberately wrong verdict", caught)
    _expect(len(caught) == 1 and error == 20, "the wrong verdict was not caught", failures)

    for failure in failures:
        print("FAIL", failure)
    print(f"geometry worst error {worst:.3f} of 1/32768")
    print("PASS" if not failures else "FAIL")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(self_test())
