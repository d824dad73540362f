"""Pair correlator: conjugate products of one element pair over a pulse.

The rules are those of the specification, section Pair correlators.
"""

import random
import sys

LANES = 2
PULSE_SAMPLES = 8
PULSE_CYCLES = (PULSE_SAMPLES + LANES - 1) // LANES
PAIR_W = 20
HALF_W = 19
PAIR_LAT = 7


def fits(value, width):
    return -(1 << (width - 1)) <= value < (1 << (width - 1))


def check_sample(sample):
    for part in sample:
        if not fits(part, 8):
            raise ValueError(f"sample {sample} is not 8-bit signed")


def conj_product(xa, xb):
    """x_a * conj(x_b) for one sample of each element."""
    ia, qa = xa
    ib, qb = xb
    return (ia * ib + qa * qb, qa * ib - ia * qb)


def add(x, y):
    return (x[0] + y[0], x[1] + y[1])


def pair_sums(samples_a, samples_b, product=conj_product):
    """(P, E, L) of one pulse from eight (I, Q) samples of each element."""
    if len(samples_a) != PULSE_SAMPLES or len(samples_b) != PULSE_SAMPLES:
        raise ValueError("a pulse has eight samples of each element")
    early = (0, 0)
    late = (0, 0)
    for k in range(PULSE_SAMPLES):
        check_sample(samples_a[k])
        check_sample(samples_b[k])
        z = product(samples_a[k], samples_b[k])
        if k < PULSE_SAMPLES // 2:
            early = add(early, z)
        else:
            late = add(late, z)
    total = add(early, late)
    assert all(fits(v, PAIR_W) for v in total)
    assert all(fits(v, HALF_W) for v in early + late)
    return total, early, late


# packing as the ports carry it

def to_bits(value, width):
    return value & ((1 << width) - 1)


def from_bits(word, width):
    word &= (1 << width) - 1
    return word - (1 << width) if word >> (width - 1) else word


def pack_complex(z, width):
    """{Im, Re} with Re in the low half."""
    return (to_bits(z[1], width) << width) | to_bits(z[0], width)


def unpack_complex(word, width):
    return (from_bits(word, width), from_bits(word >> width, width))


def lane_words(samples):
    """The PULSE_CYCLES lane words of one element for one pulse.

    Sample k of a cycle sits in bits 16k+15:16k, I in the low byte.
    """
    words = []
    for c in range(PULSE_CYCLES):
        word = 0
        for k in range(LANES):
            i, q = samples[LANES * c + k]
            word |= (to_bits(i, 8) | (to_bits(q, 8) << 8)) << (16 * k)
        words.append(word)
    return words


def random_pulse(rng, extreme=False):
    if extreme:
        pick = (-128, -127, -1, 0, 1, 126, 127)
        return [(rng.choice(pick), rng.choice(pick)) for _ in range(PULSE_SAMPLES)]
    return [(rng.randint(-128, 127), rng.randint(-128, 127)) for _ in range(PULSE_SAMPLES)]


# self-test

def known_answers(product=conj_product):
    failures = []

    def expect(name, got, want):
        if got != want:
            failures.append(f"{name}: got {got}, expected {want}")

    full = [(-128, -128)] * PULSE_SAMPLES
    expect("full scale", pair_sums(full, full, product), ((262144, 0), (131072, 0), (131072, 0)))

    # Largest imaginary part: Qa*Ib = -16256 and Ia*Qb = 16384 on every sample.
    a = [(-128, 127)] * PULSE_SAMPLES
    b = [(-128, -128)] * PULSE_SAMPLES
    expect("imaginary extreme", pair_sums(a, b, product)[0], (8 * 128, -8 * 32640))

    # x_a = j x_b, so the pair sits at +90 degrees.
    b = [(100, 0)] * 4 + [(0, 100)] * 4
    a = [(0, 100)] * 4 + [(-100, 0)] * 4
    expect("quadrature", pair_sums(a, b, product), ((0, 80000), (0, 40000), (0, 40000)))
    return failures


def self_test():
    failures = known_answers()

    rng = random.Random(1)
    for _ in range(200):
        a = random_pulse(rng, extreme=rng.random() < 0.3)
        b = random_pulse(rng, extreme=rng.random() < 0.3)
        total, early, late = pair_sums(a, b)
        if add(early, late) != total:
            failures.append("half sums do not add up to the pulse sum")
        if unpack_complex(lane_words(a)[1] >> 16, 8) != a[3]:
            failures.append("lane packing")

    # A product without the conjugate must fail the known answers.
    def plain_product(xa, xb):
        return (xa[0] * xb[0] - xa[1] * xb[1], xa[1] * xb[0] + xa[0] * xb[1])

    if not known_answers(plain_product):
        failures.append("a product without the conjugate went unnoticed")
    try:
        pair_sums([(128, 0)] * PULSE_SAMPLES, [(0, 0)] * PULSE_SAMPLES)
        failures.append("sample 128 was accepted")
    except ValueError:
        pass

    return failures


if __name__ == "__main__":
    problems = self_test()
    for line in problems:
        print("FAIL", line)
    print("pairs: " + ("FAIL" if problems else "PASS"))
    sys.exit(1 if problems else 0)
