"""Front end: pulse schedule, ring addressing, descriptor age and overrun.

The rules are those of the specification, sections Capture and rings, Ring
addressing, Time base and descriptor age, Overrun and Pulse schedule.
"""

import random
import sys

NUM_ELEM = 6
LANES = 2
PULSE_CYCLES = (8 + LANES - 1) // LANES

RING_SAMPLES = 3072
RING_WORDS = 768
RING_ROWS = 256

AGE_MAX = 4095
AGE_OLDEST = 2944
AGE_MARGIN = 16
LONG_SAMPLES = 1920
SHORT_SAMPLES = 1024

RING_LAT = 4
PAIR_LAT = 7
TOKEN_LAT = RING_LAT + PAIR_LAT

PREAMBLE_OFFSETS = (0, 16, 56, 72)


# pulse schedule

def data_bits(bits, long):
    """Bits in the order sent: bit i is dsc_bits[111 - i]."""
    count = 112 if long else 56
    return [(bits >> (111 - i)) & 1 for i in range(count)]


def pulse_offsets(bits, long):
    offsets = list(PREAMBLE_OFFSETS)
    for i, bit in enumerate(data_bits(bits, long)):
        offsets.append(128 + 16 * i if bit else 136 + 16 * i)
    return offsets


def pulse_flags(long):
    """(first, last, pre) for every pulse of a reply."""
    count = 116 if long else 60
    return [(k == 0, k == count - 1, k < 4) for k in range(count)]


def word_steps(bits, long):
    """Word step from each pulse's window to the next one's."""
    offsets = pulse_offsets(bits, long)
    return [(b - a) // 4 for a, b in zip(offsets, offsets[1:])]


# ring addressing

def word(p):
    return (p // 4) % RING_WORDS


def phase(p):
    return p % 4


def rotation(p):
    return word(p) % 3


def macro_rows(p):
    """Row read by macros 0, 1 and 2 for a pulse at ring position p."""
    w = word(p)
    return tuple(((w + (m - w) % 3) // 3) % RING_ROWS for m in range(3))


def read_address(p):
    """(rows, rd_rot, rd_phase) as the sequencer drives them."""
    return macro_rows(p), rotation(p), phase(p)


# descriptor age

def saturate(value):
    return min(value, AGE_MAX)


def entry_age(dsc_age):
    return saturate(dsc_age)


def age_taken(dsc_age, strobes_waited):
    """Age when taken, after strobes_waited strobes at the port and in the queue."""
    return saturate(entry_age(dsc_age) + saturate(strobes_waited))


def reply_samples(long):
    return LONG_SAMPLES if long else SHORT_SAMPLES


def is_overrun(age, long, ring_fill):
    if age < reply_samples(long) + AGE_MARGIN:
        return True
    if age > AGE_OLDEST:
        return True
    return ring_fill < age + 1


def rep_start(sample_count, age):
    return (sample_count - 1 - age) % 65536


def first_position(ring_position, age):
    """Reply's first ring position from the count of samples modulo 3072."""
    return (ring_position - 1 - age) % RING_SAMPLES


# rings

def pack_sample(i, q):
    return ((q & 0xFF) << 8) | (i & 0xFF)


def pack_lanes(samples):
    """lane_data of one ring for one pulse cycle, sample j in bits 16j+15:16j."""
    value = 0
    for j, sample in enumerate(samples):
        value |= sample << (16 * j)
    return value


class Ring:
    """Every element's ring as three macros of 256 rows, written word by word."""

    def __init__(self):
        self.macros = [[[0] * RING_ROWS for _ in range(3)] for _ in range(NUM_ELEM)]
        self.pending = [[0] * 4 for _ in range(NUM_ELEM)]
        self.count = 0

    def capture(self, element_samples):
        """Add one sample of each element, as packed 16-bit values."""
        k = self.count % 4
        for e, sample in enumerate(element_samples):
            self.pending[e][k] = sample
        if k == 3:
            w = word(self.count)
            for e in range(NUM_ELEM):
                self.macros[e][w % 3][w // 3] = pack_lanes(self.pending[e])
        self.count += 1

    def window(self, element, p, rows=None):
        """The 12 samples of the window that starts with word(p)."""
        if rows is None:
            rows = macro_rows(p)
        rot = rotation(p)
        samples = []
        for j in range(3):
            m = (rot + j) % 3
            value = self.macros[element][m][rows[m]]
            samples += [(value >> (16 * k)) & 0xFFFF for k in range(4)]
        return samples

    def pulse(self, p, rows=None):
        """The 8 samples of each element for a pulse at ring position p."""
        start = phase(p)
        return [self.window(e, p, rows)[start:start + 8] for e in range(NUM_ELEM)]

    def lanes(self, p):
        """lane_data of each element in every pulse cycle."""
        cycles = []
        for samples in self.pulse(p):
            padded = samples + [0] * (LANES * PULSE_CYCLES - 8)
            cycles.append([pack_lanes(padded[LANES * c:LANES * c + LANES])
                           for c in range(PULSE_CYCLES)])
        return cycles


# self-test

def _check(condition, text, failures):
    if not condition:
        failures.append(text)


def _stream(count, seed):
    rng = random.Random(seed)
    return [[rng.getrandbits(16) for _ in range(NUM_ELEM)] for _ in range(count)]


def self_test():
    failures = []

    # worked examples of the specification, section Ring addressing
    _check(read_address(8) == ((1, 1, 0), 2, 0), "pulse at sample 8", failures)
    _check(read_address(24) == ((2, 2, 2), 0, 0), "pulse at sample 24", failures)
    _check(read_address(3070) == ((0, 0, 255), 2, 2), "pulse at 3070", failures)

    # pulse schedule
    bits = 0b10 << 110
    offsets = pulse_offsets(bits, True)
    _check(len(offsets) == 116 and len(pulse_offsets(bits, False)) == 60,
           "pulse counts", failures)
    _check(offsets[:6] == [0, 16, 56, 72, 128, 152], "first offsets", failures)
    _check(offsets[-1] == 136 + 16 * 111, "last offset", failures)
    _check(set(word_steps(random.Random(1).getrandbits(112), True))
           <= {2, 4, 6, 10, 14, 16}, "word steps", failures)

    # ages
    _check(age_taken(100, 7) == 107, "age sum", failures)
    _check(age_taken(60000, 0) == AGE_MAX, "age input saturation", failures)
    _check(age_taken(4000, 5000) == AGE_MAX, "age wait saturation", failures)
    _check(not is_overrun(1936, True, 4095) and is_overrun(1935, True, 4095),
           "long newest limit", failures)
    _check(not is_overrun(1040, False, 1041) and is_overrun(1040, False, 1040),
           "ring fill limit", failures)
    _check(not is_overrun(2944, True, 4095) and is_overrun(2945, False, 4095),
           "oldest limit", failures)
    _check(rep_start(5, 10) == 65530, "rep_start wrap", failures)

    # ring reads against the samples themselves, across the wrap
    stream = _stream(3 * RING_SAMPLES + 40, 7)
    ring = Ring()
    for samples in stream[:RING_SAMPLES + 200]:
        ring.capture(samples)
    starts = list(range(RING_SAMPLES - 40, RING_SAMPLES + 20)) + list(range(1200, 1212))
    for s in starts:
        expected = [[stream[s + j][e] for j in range(8)] for e in range(NUM_ELEM)]
        _check(ring.pulse(s % RING_SAMPLES) == expected, "ring read at %d" % s, failures)

    # one shared row must be caught at sample 8 of the second turn
    s = RING_SAMPLES + 8
    shared = (word(s) // 3,) * 3
    expected = [[stream[s + j][e] for j in range(8)] for e in range(NUM_ELEM)]
    _check(ring.pulse(s % RING_SAMPLES, shared) != expected,
           "a shared row went unnoticed", failures)

    # bad input: a wrong row for one macro must be caught
    wrong = list(macro_rows(3070))
    wrong[0] = 255
    _check(ring.pulse(3070, tuple(wrong)) != ring.pulse(3070), "a wrong row went unnoticed",
           failures)
    return failures


if __name__ == "__main__":
    problems = self_test()
    for problem in problems:
        print("FAIL", problem)
    print("front: %s" % ("FAIL" if problems else "PASS"))
    sys.exit(1 if problems else 0)
