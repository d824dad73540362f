"""Descriptor queue at 150,000 long replies per second, for one to three lanes.

The correlator is an M/D/1 server: Poisson arrivals and a fixed service of
116 C + 25 cycles at 160 MHz. A reply is lost when its wait exceeds the time
that the ring keeps it, (AGE_OLDEST - LONG_SAMPLES) samples at 16 MSps. The
analytic figures are checked against a simulation of the same queue.
"""

import collections
import decimal
import math
import random
import sys

CLOCK_HZ = 160e6
SAMPLE_HZ = 16e6
ARRIVALS_PER_S = 150000.0
AGE_OLDEST = 2944
LONG_SAMPLES = 1920
LONG_PULSES = 116
OVERHEAD_CYCLES = 25
SIMULATED = 1000000
QUEUE_ENTRIES = 4


def service_s(lanes):
    cycles = LONG_PULSES * math.ceil(8 / lanes) + OVERHEAD_CYCLES
    return cycles / CLOCK_HZ


def wait_limit_s():
    return (AGE_OLDEST - LONG_SAMPLES) / SAMPLE_HZ


def wait_within(t, rate, service):
    """P(W <= t) of the M/D/1 queue (Erlang's series).

    The series alternates and cancels far below one, so it is summed in
    50-digit decimals to keep tails of 1e-15 exact.
    """
    decimal.getcontext().prec = 50
    rate = decimal.Decimal(rate)
    service = decimal.Decimal(service)
    t = decimal.Decimal(t)
    total = decimal.Decimal(0)
    for k in range(int(t // service) + 1):
        x = rate * (k * service - t)
        total += x ** k / math.factorial(k) * (-x).exp()
    return (1 - rate * service) * total


def simulate(rate, service, limit, count, seed):
    """Mean wait, replies lost and arrivals that find QUEUE_ENTRIES in the system."""
    rng = random.Random(seed)
    departures = collections.deque()
    free_at = 0.0
    now = 0.0
    lost = 0
    full = 0
    waits = 0.0
    for _ in range(count):
        now += rng.expovariate(rate)
        while departures and departures[0] <= now:
            departures.popleft()
        if len(departures) >= QUEUE_ENTRIES:
            full += 1
        start = max(now, free_at)
        wait = start - now
        waits += wait
        if wait > limit:
            lost += 1
        free_at = start + service
        departures.append(free_at)
    return waits / count, lost, full


def agrees(analytic_wait, analytic_beyond, simulated_wait, simulated_lost):
    return (abs(simulated_lost / SIMULATED - analytic_beyond) < 0.005
            and abs(simulated_wait - analytic_wait) < 0.05 * analytic_wait)


def main():
    limit = wait_limit_s()
    print("wait limit %.1f us (%d cycles)" % (limit * 1e6, round(limit * CLOCK_HZ)))
    print("lanes  service  utilization  mean_wait_us  beyond_limit  simulated_lost  queue_full")
    results = {}
    for lanes in (1, 2, 3):
        service = service_s(lanes)
        rho = ARRIVALS_PER_S * service
        mean_wait = rho * service / (2 * (1 - rho))
        beyond = float(1 - wait_within(limit, ARRIVALS_PER_S, service))
        sim_wait, sim_lost, sim_full = simulate(ARRIVALS_PER_S, service, limit, SIMULATED, lanes)
        print("%5d  %7d  %11.3f  %12.2f  %12.2g  %14d  %10.2g"
              % (lanes, round(service * CLOCK_HZ), rho, mean_wait * 1e6, beyond,
                 sim_lost, sim_full / SIMULATED))
        results[lanes] = (mean_wait, beyond, sim_wait, sim_lost)
    print("(simulated over %d arrivals; queue_full: arrivals that find %d replies in the system)"
          % (SIMULATED, QUEUE_ENTRIES))

    # series and simulation must agree at one lane, where losses are visible
    good = agrees(*results[1])

    # bad input: the one-lane series against a two-lane simulation must disagree
    bad = agrees(results[1][0], results[1][1], results[2][2], results[2][3])
    if not good or bad:
        print("queue: FAIL")
        return 1
    print("queue: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
