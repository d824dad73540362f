"""Whole-block model: the unit models joined along the data flow.

A reply's pulses are cut from the sample stream, correlated, screened and
solved, and its direction meets its claimed position in the cycle model of
the validator. Solves and positions are placed on a core-cycle time line, so
that calibration updates and table evictions happen in the order that the
testbench enforces.
"""

import sys

from . import front, pairs, regmap, screening, solver, validator

NUM_ELEM = 6
PAIRS = solver.PAIRS

# the time line: a reply's direction reaches the validator this long after it is taken
SERVICE_CYCLES = {True: 480, False: 256}
SOLVE_CYCLES = 265
OVERRUN_CYCLES = 8


# correlation of one reply

def pulse_samples(sample, start, bits, long):
    """Eight (I, Q) samples of every element for each pulse, from sample(s)."""
    pulses = []
    for offset in front.pulse_offsets(bits, long):
        rows = [sample(start + offset + k) for k in range(8)]
        pulses.append([[rows[k][e] for k in range(8)] for e in range(NUM_ELEM)])
    return pulses


def correlate(sample, start, bits, long, tan_limit, allow=None):
    """Running sums, counts and preamble half sums of every baseline."""
    screened = []
    for index, elements in enumerate(pulse_samples(sample, start, bits, long)):
        p_sums, e_sums, l_sums = [], [], []
        for a, c in PAIRS:
            p, e, l = pairs.pair_sums(elements[a], elements[c])
            p_sums.append(p)
            e_sums.append(e)
            l_sums.append(l)
        screened.append((p_sums, e_sums, l_sums, index < 4))
    return screening.screen_reply(screened, tan_limit, allow)


def make_reply(sample, tag, start, bits, long, pos_expected, tan_limit, overrun=False,
               allow=None):
    reply = solver.Reply(tag=tag, pos_expected=int(pos_expected), long=int(long),
                         overrun=int(overrun), start=start & 0xFFFF)
    if not overrun:
        results = correlate(sample, start, bits, long, tan_limit, allow)
        reply.s = [r[0] for r in results]
        reply.n = [r[1] for r in results]
        reply.e = [r[2] for r in results]
        reply.l = [r[3] for r in results]
    return reply


# the whole block

class Block:
    """Registers, solver and validator on one core-cycle time line.

    take() and position() schedule the port events in any order; run()
    replays them cycle by cycle. Reports come back with their tag, word and
    the cycle in which they were pushed. timer keeps the validator's timer of
    every cycle.
    """

    def __init__(self, sample):
        self.sample = sample
        self.regs = regmap.RegisterFile()
        self.reports = []
        self.solve_cycles = []
        self.drop_cycles = []
        self.timer = []
        self.updates = 0
        self.cycle = 0
        self.reset()

    def reset(self):
        """Core reset: registers, offsets, tables and queues; the time line goes on."""
        self.regs.reset()
        self.solver = solver.Solver(self.solver_config())
        self.validator = self.new_validator()
        self.validator.cycle = self.cycle
        self.seen = 0
        self.pending = []

    # configuration

    def solver_config(self):
        cfg = self.regs.cfg
        elem_pos = 0
        for e in range(NUM_ELEM):
            elem_pos |= cfg(f"ELEM_POS{e}") << (32 * e)
        return solver.Config(n_min=cfg("N_MIN"), ref_mask=cfg("REF_MASK"),
                             cal_gain=cfg("CAL_GAIN"), elem_pos=elem_pos)

    def new_validator(self):
        v = validator.Validator()
        self.configure_validator(v)
        return v

    def configure_validator(self, v):
        cfg = self.regs.cfg
        v.sc_pos = tuple(validator.signed(cfg(f"SC_POS_{axis}"), 24) for axis in "XYZ")
        v.attitude = [[validator.signed(cfg(f"ATTITUDE{3 * row + col}"), 16) for col in range(3)]
                      for row in range(3)]
        v.timeout = cfg("TIMEOUT")
        v.window = cfg("WINDOW")
        v.tight_window = cfg("TIGHT_WINDOW")

    def write(self, offset, data):
        """A register write; COMMIT hands the shadow set to the units."""
        self.regs.write(offset, data)
        if offset == regmap.BY_NAME["COMMIT"].offset and data & 1:
            self.solver.config = self.solver_config()
            self.configure_validator(self.validator)
        reg = regmap.BY_OFFSET.get(offset)
        if reg is not None and reg.access == "CAL":
            self.solver.write_cal((offset - regmap.BY_NAME["CAL_OFFSET0"].offset) // 4, data)

    def read(self, offset):
        reg = regmap.BY_OFFSET.get(offset)
        if reg is not None and reg.access == "CAL":
            return self.solver.cal[(offset - regmap.BY_NAME["CAL_OFFSET0"].offset) // 4]
        return self.regs.read(offset)

    # port events

    def take(self, cycle, tag, start, bits, long, pos_expected, overrun=False, allow=None):
        """A descriptor taken by the sequencer at cycle; its direction follows later."""
        ready = cycle + (OVERRUN_CYCLES if overrun else SERVICE_CYCLES[bool(long)])
        self.pending.append(dict(cycle=ready, tag=tag, start=start, bits=bits, long=long,
                               pos_expected=pos_expected, overrun=overrun, allow=allow))

    def position(self, cycle, tag, xyz):
        self.validator.offer_position(cycle, validator.Position(tag, *xyz))

    # replay

    def run(self, until):
        self.pending.sort(key=lambda t: t["cycle"])
        while self.cycle < until:
            while self.pending and self.pending[0]["cycle"] <= self.cycle:
                self.solve(self.pending.pop(0))
            self.timer.append(self.validator.now)
            self.validator.step()
            for report in self.validator.reports[self.seen:]:
                self.finish(report)
            self.seen = len(self.validator.reports)
            for drop in self.validator.drops:
                self.regs.event(["pos_dropped"])
                self.drop_cycles.append(drop)
            self.validator.drops = []
            self.cycle += 1
        return self.reports

    def solve(self, t):
        """Updates queued before the solve starts are applied first."""
        applied = self.solver.apply_updates()
        self.updates += len(applied)
        self.solve_cycles.append(self.cycle)
        reply = make_reply(self.sample, t["tag"], t["start"], t["bits"], t["long"],
                           t["pos_expected"], self.regs.cfg("TAN_LIMIT"), t["overrun"],
                           t["allow"])
        self.solver.take(reply)
        d = self.solver.solve()
        direction = validator.Direction(d.tag, d.pos_expected, d.status, d.degraded, d.u, d.v,
                                        d.arrival, d.slot)
        self.validator.offer_direction(self.cycle + (0 if t["overrun"] else SOLVE_CYCLES), direction)

    def finish(self, report):
        """A report pushed: counters, interrupts and the slot's return."""
        events = ["report"]
        if report["verdict"] == validator.OVERRUN:
            events.append("overrun")
        if report["verdict"] == validator.POS_TIMEOUT:
            events.append("pos_timeout")
        if report["apply"]:
            events.append("cal_update")
            self.solver.queue_update(report["slot"], report["upd_u"], report["upd_v"])
        else:
            self.solver.release(report["slot"])
        self.regs.event(events)
        self.reports.append(dict(tag=report["tag"], word=report["word"],
                                 cycle=report.get("push_cycle", self.cycle)))

    def flush_updates(self):
        """Offsets as they stand once every queued update has been applied."""
        self.updates += len(self.solver.apply_updates())
        return list(self.solver.cal)


# self-test

def _self_test():
    import math
    failures = []

    positions = [(0, 0), (460, 0), (0, 460), (1640, 920), (-1130, 1740), (720, -2250)]
    u_true, v_true = 0.3, -0.2

    def sample(s):
        values = []
        for x, y in positions:
            turns = (x * u_true + y * v_true) / 1024
            values.append((round(60 * math.cos(2 * math.pi * turns)),
                           round(60 * math.sin(2 * math.pi * turns))))
        return values

    block = Block(sample)
    block.write(regmap.BY_NAME["REF_MASK"].offset, 0b11)
    for e, (x, y) in enumerate(positions):
        block.write(regmap.BY_NAME[f"ELEM_POS{e}"].offset, (x & 0xFFFF) | ((y & 0xFFFF) << 16))
    block.write(regmap.BY_NAME["COMMIT"].offset, 1)

    block.take(0, 7, 100, 0x5A5A << 96, True, 0)
    block.take(600, 8, 100, 0x5A5A << 96, True, 0, overrun=True)
    reports = block.run(2000)
    words = [validator.unpack_report(r["word"]) for r in reports]
    if len(words) != 2:
        failures.append(f"{len(words)} reports")
    else:
        if words[0]["verdict"] != validator.NO_POSITION:
            failures.append("verdict of a reply without position")
        if abs(words[0]["u"] - u_true * 2048) > 4 or abs(words[0]["v"] - v_true * 2048) > 4:
            failures.append(f"direction {words[0]['u']} {words[0]['v']}")
        if words[1]["verdict"] != validator.OVERRUN:
            failures.append("overrun")
    if block.regs.read(regmap.BY_NAME["REPORT_COUNT"].offset) != 2:
        failures.append("report count")

    # a wrong direction must be noticed
    if not (abs(words[0]["u"] - 0.35 * 2048) > 4):
        failures.append("a wrong direction went unnoticed")
    return failures


if __name__ == "__main__":
    problems = _self_test()
    for problem in problems:
        print("FAIL", problem)
    print("top: " + ("FAIL" if problems else "PASS"))
    sys.exit(1 if problems else 0)
