"""Screening: per-baseline running sums with an accept test on every pulse.

The rules are those of the specification, section Screening.
"""

import math
import random
import sys

NUM_BASE = 15
SLOTS = 4
PAIR_W = 20
HALF_W = 19
SUM_W = 27
HALF_ACC_W = 21
COUNT_W = 7
COUNT_MAX = (1 << COUNT_W) - 1
SCORE_MAX = 7
NORM_W = 10


def fits(value, width):
    return -(1 << (width - 1)) <= value < (1 << (width - 1))


def norm10(z):
    """Shift both parts right (arithmetic) by the smallest k that fits them in 10 bits."""
    re, im = z
    k = 0
    while not (fits(re >> k, NORM_W) and fits(im >> k, NORM_W)):
        k += 1
    return (re >> k, im >> k)


def test_product(p, s):
    """X = norm10(P) * conj(norm10(S))."""
    pr, pi = norm10(p)
    sr, si = norm10(s)
    return (pr * sr + pi * si, pi * sr - pr * si)


def accept(p, s, tan_limit):
    """The accept test of a pulse sum P against the running sum S."""
    re_x, im_x = test_product(p, s)
    return re_x > 0 and 256 * abs(im_x) <= tan_limit * re_x


class Baseline:
    """State of one baseline within a reply."""

    def __init__(self):
        self.clear()

    def clear(self):
        self.seeded = False
        self.n = 0
        self.score = 0
        self.s = (0, 0)
        self.e_acc = (0, 0)
        self.l_acc = (0, 0)

    def seed(self, p, e, l, pre):
        self.s = p
        self.n = 1
        self.score = 1
        self.seeded = True
        self.e_acc = e if pre else (0, 0)
        self.l_acc = l if pre else (0, 0)

    def apply(self, p, e, l, pre, tan_limit, test=accept):
        """One allowed pulse. Returns 'seed', 'accept', 'reseed' or 'reject'."""
        if not self.seeded:
            self.seed(p, e, l, pre)
            return "seed"
        if test(p, self.s, tan_limit):
            self.s = (self.s[0] + p[0], self.s[1] + p[1])
            self.n = min(self.n + 1, COUNT_MAX)
            self.score = min(self.score + 1, SCORE_MAX)
            if pre:
                self.e_acc = (self.e_acc[0] + e[0], self.e_acc[1] + e[1])
                self.l_acc = (self.l_acc[0] + l[0], self.l_acc[1] + l[1])
            return "accept"
        if self.score == 1:
            self.seed(p, e, l, pre)
            return "reseed"
        self.score -= 1
        return "reject"

    def result(self):
        assert all(fits(v, SUM_W) for v in self.s)
        assert all(fits(v, HALF_ACC_W) for v in self.e_acc + self.l_acc)
        return (self.s, self.n, self.e_acc, self.l_acc)


def screen_baseline(pulses, tan_limit, allow=None, test=accept, trace=None):
    """Screen one baseline: pulses is a list of (P, E, L, pre)."""
    state = Baseline()
    for index, (p, e, l, pre) in enumerate(pulses):
        allowed = True if allow is None else allow[index]
        if allowed:
            outcome = state.apply(p, e, l, pre, tan_limit, test)
        else:
            outcome = "blocked"
        if trace is not None:
            trace.append((outcome, state.n, state.score))
    return state.result()


def screen_reply(pulses, tan_limit, allow=None, test=accept):
    """Screen a reply: pulses is a list of (P[15], E[15], L[15], pre).

    allow gives one boolean per pulse (None allows every pulse). The result
    is one (S, n, E_acc, L_acc) per baseline.
    """
    if allow is not None and len(allow) != len(pulses):
        raise ValueError("allow needs one entry per pulse")
    results = []
    for b in range(NUM_BASE):
        column = [(p[b], e[b], l[b], pre) for p, e, l, pre in pulses]
        results.append(screen_baseline(column, tan_limit, allow, test))
    return results


def window_allow(first, last, count):
    """Pulse filter of a window: pulses first to last are blocked."""
    return [not (first <= k <= last) for k in range(count)]


def tan_code(degrees):
    """cfg_tan_limit for a phase error in degrees (1/256, truncated)."""
    return min(255, int(256 * math.tan(math.radians(degrees))))


# worked examples

def phasor(amplitude, degrees):
    angle = math.radians(degrees)
    return (round(amplitude * math.cos(angle)), round(amplitude * math.sin(angle)))


def halves(p):
    """E and L of a pulse whose power is even over its two halves."""
    e = (p[0] >> 1, p[1] >> 1)
    return e, (p[0] - e[0], p[1] - e[1])


def example_pulses(count, garbled, reply_deg=30, fruit_deg=150):
    """One baseline's pulses; the indices in garbled carry the fruit's phase."""
    pulses = []
    for k in range(count):
        if k in garbled:
            p = phasor(120000, fruit_deg)
        else:
            p = phasor(90000, reply_deg + (k % 5) - 2)
        e, l = halves(p)
        pulses.append((p, e, l, k < 4))
    return pulses


def self_test():
    failures = []

    def expect(name, got, want):
        if got != want:
            failures.append(f"{name}: got {got}, expected {want}")

    # norm10 at its edges
    expect("norm small", norm10((511, -512)), (511, -512))
    expect("norm one shift", norm10((512, 0)), (256, 0))
    expect("norm negative", norm10((-513, 3)), (-257, 1))
    expect("norm sum", norm10((-(1 << 26), (1 << 26) - 1)), (-512, 511))
    expect("norm zero", norm10((0, 0)), (0, 0))

    # accept test at its edges: X = (256, 64) passes t = 64 and fails t = 63
    expect("edge accept", accept((256, 64), (1, 0), 64), True)
    expect("edge reject", accept((256, 64), (1, 0), 63), False)
    expect("negative real", accept((-256, 0), (1, 0), 255), False)
    expect("zero real", accept((0, 0), (1, 0), 255), False)

    t = tan_code(20)

    def run(garbled, test=accept, allow=None):
        trace = []
        pulses = example_pulses(116, garbled)
        result = screen_baseline(pulses, t, allow, test, trace)
        return result, trace

    def worked(test=accept):
        problems = []
        # first pulse garbled: one reject reseeds from pulse 1
        (s, n, e_acc, l_acc), trace = run({0}, test)
        if n != 115 or trace[1][0] != "reseed":
            problems.append(f"garbled first pulse: n = {n}")
        # fruit over pulses 0 to 19: six rejects, then reseed at pulse 26
        (s, n, e_acc, l_acc), trace = run(set(range(20)), test)
        if n != 90 or trace[26][0] != "reseed" or e_acc != (0, 0):
            problems.append(f"fruit over 20 pulses: n = {n}")
        return problems

    failures += worked()

    # a deliberately wrong accept decision must be caught
    def inverted(p, s, tan_limit):
        return not accept(p, s, tan_limit)

    if not worked(inverted):
        failures.append("an inverted accept test went unnoticed")

    # clean reply: every pulse accepted, preamble half sums kept
    (s, n, e_acc, l_acc), trace = run(set())
    expect("clean n", n, 116)
    pulses = example_pulses(116, set())
    expect("clean e_acc", e_acc, tuple(sum(p[1][i] for p in pulses[:4]) for i in range(2)))

    # pulse filter
    (s, n, e_acc, l_acc), trace = run(set(), allow=[False] * 116)
    expect("fully filtered", (s, n, e_acc, l_acc), ((0, 0), 0, (0, 0), (0, 0)))
    (s, n, e_acc, l_acc), trace = run(set(), allow=window_allow(0, 5, 116))
    expect("window over preamble", (n, e_acc), (110, (0, 0)))
    expect("window", window_allow(1, 2, 4), [True, False, False, True])

    # full scale sums stay inside their widths
    top = ((1 << 19) - 1, -(1 << 19))
    half = ((1 << 18) - 1, -(1 << 18))
    worst = [(top, half, half, k < 4) for k in range(116)]
    screen_baseline(worst, 255)

    # saturation of n
    many = example_pulses(116, set()) + example_pulses(30, set())
    many = [(p, e, l, False) for p, e, l, pre in many]
    expect("n saturates", screen_baseline(many, t)[1], COUNT_MAX)

    # fifteen baselines through screen_reply
    rng = random.Random(3)
    reply = []
    for k in range(20):
        ps = [phasor(50000, rng.uniform(-180, 180)) for _ in range(NUM_BASE)]
        reply.append((ps, [halves(p)[0] for p in ps], [halves(p)[1] for p in ps], k < 4))
    results = screen_reply(reply, t)
    expect("baselines", len(results), NUM_BASE)

    return failures


if __name__ == "__main__":
    problems = self_test()
    for line in problems:
        print("FAIL", line)
    print("screening: " + ("FAIL" if problems else "PASS"))
    sys.exit(1 if problems else 0)
