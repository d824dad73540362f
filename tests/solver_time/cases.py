"""Cases for the solver's time with owed calibration updates.

usage: python3 tests/solver_time/cases.py DIR

Writes owed1.hex to owed5.hex into DIR. Each is the bench run tight_latency of
model/gen_cases.py with one more descriptor, tag 7 (no position), of the same
reply. The solver takes reply 7 once its sums are ready; in these cases that
is the cycle after the first update queued during reply 6's solve has ended,
so reply 7 owes every other update of that solve (scripts/solver_time.sh
prints the count and whether one was running at the take).
The updates of reply 6's solve come from the pairing of direction 5 and from
the positions of the first N of the four waiting directions (owed N); owed5
also gives reply 6 a position, which pairs when its direction leaves the
solver, so reply 7 owes five.
"""

import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))
import gen_cases as g  # noqa: E402


def run_owed(positions, sixth_paired):
    name = "owed5" if sixth_paired else f"owed{positions}"
    case = g.HeldUpdatesCase(name, seed=1313, spacing=(4, 4), noise_bits=1, dsc_gap=(0, 2),
                             pos_gap=(0, 0))
    scene = g.Scene(case.rng)
    case.configure(scene, g.BASE_REGISTERS + [("WINDOW", 65535), ("TIGHT_WINDOW", 65535),
                                              ("TIMEOUT", 0), ("CAL_GAIN", 15)])
    c, u, v = g.short_replies(case, scene, 100, 1, level=80)[0]
    start = c.start16 // 16
    case.generate(start + 3700)

    # four directions of one reply wait in the direction table, and a position for a fifth
    # waits in the position table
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
        index = case.descriptor(8 + k, None, pos_expected=False, start=first, at=first + 2,
                                wait_flag=2, expect_overrun=True)

    # direction 5 waits at the solver's output while the solver takes reply 6; rpt_ready
    # rises during that solve, and the solver takes reply 7 after it
    fifth = case.descriptor(5, c, after_dsc=index, delay=60)
    sixth = case.descriptor(6, c, pos_expected=sixth_paired, after_dsc=fifth)
    case.descriptor(7, c, pos_expected=False, after_dsc=sixth)
    rise_delay = 550
    rise = case.dscs[sixth]["accept"] + rise_delay
    case.ready(100, wait_dsc=sixth + 1, delay=rise_delay)
    case.block.validator.rpt_ready = lambda cycle, a=stall_start, b=rise: not (a <= cycle < b)
    for tag in range(1, positions + 1):
        case.position(tag, scene.claimed(u, v), wait_reports=5)
    if sixth_paired:
        case.position(6, scene.claimed(u, v), wait_reports=5)
    reports = case.finish(expect_count=7 + positions, measure=0b1000)
    return case, reports


def main(argv):
    if len(argv) != 1:
        print(__doc__)
        return 1
    g.CASES = argv[0]
    os.makedirs(argv[0], exist_ok=True)
    for positions, sixth_paired in ((1, False), (2, False), (3, False), (4, False), (4, True)):
        case, reports = run_owed(positions, sixth_paired)
        print(f"{case.name}: {len(reports)} reports -> {case.write_file(reports)}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
