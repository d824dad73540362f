"""Register map of the AHB-Lite slave (the specification, section Registers)."""

from dataclasses import dataclass

ADDRESS_SPAN = 0x1000
ID_VALUE = 0x414F_4102

# interrupt status and enable bits
IRQ_OVERRUN = 0
IRQ_POS_DROPPED = 1
IRQ_POS_TIMEOUT = 2
IRQ_CAL_UPDATE = 3
IRQ_BITS = 4

NUM_ELEM_POS = 6
NUM_ATTITUDE = 9
NUM_CAL_OFFSET = 15
ATTITUDE_ONE = 16384


@dataclass(frozen=True)
class Register:
    name: str
    offset: int
    access: str
    width: int
    reset: int
    shadowed: bool = False

    @property
    def mask(self):
        return (1 << self.width) - 1


def _build():
    registers = [
        Register("ID", 0x000, "RO", 32, ID_VALUE),
        Register("COMMIT", 0x008, "WO", 1, 0),
        Register("IRQ_STATUS", 0x00C, "RW1C", IRQ_BITS, 0),
        Register("IRQ_ENABLE", 0x010, "RW", IRQ_BITS, 0),
        Register("ELEMENT_DISABLE", 0x014, "RESERVED", 0, 0),
        Register("TAN_LIMIT", 0x018, "RW", 8, 148, True),
        Register("N_MIN", 0x01C, "RW", 7, 8, True),
        Register("REF_MASK", 0x020, "RW", 15, 0x7FFF, True),
        Register("CAL_GAIN", 0x024, "RW", 4, 4, True),
        Register("TIMEOUT", 0x028, "RW", 24, 16000, True),
        Register("WINDOW", 0x02C, "RW", 16, 4096, True),
        Register("TIGHT_WINDOW", 0x030, "RW", 16, 256, True),
    ]
    for e in range(NUM_ELEM_POS):
        registers.append(Register(f"ELEM_POS{e}", 0x040 + 4 * e, "RW", 32, 0, True))
    for axis, offset in (("X", 0x060), ("Y", 0x064), ("Z", 0x068)):
        registers.append(Register(f"SC_POS_{axis}", offset, "RW", 24, 0, True))
    for k in range(NUM_ATTITUDE):
        reset = ATTITUDE_ONE if k % 4 == 0 else 0
        registers.append(Register(f"ATTITUDE{k}", 0x070 + 4 * k, "RW", 16, reset, True))
    for b in range(NUM_CAL_OFFSET):
        registers.append(Register(f"CAL_OFFSET{b}", 0x0A0 + 4 * b, "CAL", 16, 0))
    for index, name in enumerate(("REPORT_COUNT", "OVERRUN_COUNT", "POS_DROPPED_COUNT",
                                  "POS_TIMEOUT_COUNT", "CAL_UPDATE_COUNT")):
        registers.append(Register(name, 0x0E0 + 4 * index, "COUNT", 32, 0))
    return registers


REGISTERS = _build()
BY_NAME = {r.name: r for r in REGISTERS}
BY_OFFSET = {r.offset: r for r in REGISTERS}
SHADOWED = [r for r in REGISTERS if r.shadowed]
COUNTERS = [r for r in REGISTERS if r.access == "COUNT"]

# counter order, as the events are named at the register file
COUNTER_EVENTS = ("report", "overrun", "pos_dropped", "pos_timeout", "cal_update")
IRQ_EVENTS = ("overrun", "pos_dropped", "pos_timeout", "cal_update")


def check_offset(offset):
    if offset < 0 or offset >= ADDRESS_SPAN or offset % 4:
        raise ValueError(f"not a word offset of the register block: {offset:#x}")


class RegisterFile:
    """Access-level model: one call per register access or per cycle of events."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.shadow = {r.name: r.reset for r in SHADOWED}
        self.active = dict(self.shadow)
        self.irq_status = 0
        self.irq_enable = 0
        self.counters = {name: 0 for name in COUNTER_EVENTS}
        self.cal_offset = [0] * NUM_CAL_OFFSET

    def read(self, offset):
        check_offset(offset)
        register = BY_OFFSET.get(offset)
        if register is None:
            return 0
        if register.shadowed:
            return self.shadow[register.name]
        if register.access == "RO":
            return register.reset
        if register.name == "IRQ_STATUS":
            return self.irq_status
        if register.name == "IRQ_ENABLE":
            return self.irq_enable
        if register.access == "CAL":
            return self.cal_offset[(offset - 0x0A0) // 4]
        if register.access == "COUNT":
            return self.counters[COUNTER_EVENTS[(offset - 0x0E0) // 4]]
        return 0

    def write(self, offset, data, events=()):
        """A write, with the events that arrive in the same cycle."""
        check_offset(offset)
        data &= 0xFFFF_FFFF
        register = BY_OFFSET.get(offset)
        clear = 0
        if register is not None:
            if register.shadowed:
                self.shadow[register.name] = data & register.mask
            elif register.name == "COMMIT" and data & 1:
                self.active = dict(self.shadow)
            elif register.name == "IRQ_STATUS":
                clear = data & register.mask
            elif register.name == "IRQ_ENABLE":
                self.irq_enable = data & register.mask
            elif register.access == "CAL":
                self.cal_offset[(offset - 0x0A0) // 4] = data & register.mask
        self.irq_status &= ~clear
        self.event(events)

    def event(self, events):
        for name in events:
            self.counters[name] = (self.counters[name] + 1) & 0xFFFF_FFFF
            if name in IRQ_EVENTS:
                self.irq_status |= 1 << IRQ_EVENTS.index(name)

    @property
    def irq(self):
        return int(self.irq_status & self.irq_enable != 0)

    def cfg(self, name):
        return self.active[name]


def _self_test():
    regs = RegisterFile()
    assert regs.read(0x000) == ID_VALUE
    assert regs.read(0x018) == 148 and regs.cfg("TAN_LIMIT") == 148
    assert regs.read(0x070) == ATTITUDE_ONE and regs.read(0x074) == 0
    assert regs.read(0x080) == ATTITUDE_ONE and regs.read(0x090) == ATTITUDE_ONE

    regs.write(0x018, 0x1234)
    assert regs.read(0x018) == 0x34 and regs.cfg("TAN_LIMIT") == 148
    regs.write(0x008, 0)
    assert regs.cfg("TAN_LIMIT") == 148
    regs.write(0x008, 1)
    assert regs.cfg("TAN_LIMIT") == 0x34 and regs.read(0x008) == 0

    regs.event(["overrun", "cal_update"])
    regs.write(0x010, 0xF)
    assert regs.read(0x00C) == 0b1001 and regs.irq == 1
    regs.write(0x00C, 0xF, events=["overrun"])
    assert regs.read(0x00C) == 0b0001
    assert regs.read(0x0E4) == 2 and regs.read(0x0F0) == 1

    regs.write(0x000, 0)
    regs.write(0x014, 0x3F)
    assert regs.read(0x000) == ID_VALUE and regs.read(0x014) == 0
    assert regs.read(0xFFC) == 0

    # a byte offset must be refused
    try:
        regs.read(0x00E)
    except ValueError:
        pass
    else:
        raise AssertionError("unaligned offset accepted")


if __name__ == "__main__":
    _self_test()
    print("regmap self-test passed")
