"""Bad input for the gate-level equivalence check: a copy of a netlist in
which its first two-input NAND gate is a NOR gate.

usage: python3 tests/equiv/swap_gate.py NETLIST OUTPUT
"""
import re
import sys


def main():
    source, output = sys.argv[1:3]
    text = open(source).read()
    # An instance line reads "  sg13g2_nand2_1 NAME (.Y(..), .A(..), .B(..));"
    # and the NOR gate has the same pins.
    pattern = re.compile(r"^(\s*)sg13g2_nand2_1(\s+\S+\s*\()", re.M)
    match = pattern.search(text)
    if not match:
        sys.exit(f"no sg13g2_nand2_1 in {source}")
    text = text[:match.start()] + match.group(1) + "sg13g2_nor2_1" + match.group(2) + text[match.end():]
    open(output, "w").write(text)
    print(f"swapped at offset {match.start()}: {match.group(0).strip()}")


if __name__ == "__main__":
    main()
