"""Bad input for the gate-level equivalence check: a copy of a netlist in
which the output buffers of rpt_data[0] and rpt_data[1] have their inputs
swapped. Every register still has its partner, so the difference shows at
the two outputs alone.

usage: python3 tests/equiv/swap_outputs.py NETLIST OUTPUT
"""
import re
import sys


def main():
    source, output = sys.argv[1:3]
    text = open(source).read()
    drivers = []
    for bit in (0, 1):
        pattern = re.compile(r"\.A\(([^()\s]+)\),(\s*)\.X\(rpt_data\[%d\]\)\);" % bit)
        match = pattern.search(text)
        if not match:
            sys.exit(f"no buffer drives rpt_data[{bit}] in {source}")
        drivers.append(match)
    first, second = drivers
    spans = sorted([(first.start(1), first.end(1), second.group(1)), (second.start(1), second.end(1), first.group(1))], reverse=True)
    for start, end, net in spans:
        text = text[:start] + net + text[end:]
    open(output, "w").write(text)
    print(f"rpt_data[0] now from {second.group(1)}, rpt_data[1] from {first.group(1)}")


if __name__ == "__main__":
    main()
