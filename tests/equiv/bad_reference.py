"""Bad inputs for the equivalence chain of a late change: a copy of a
revision's reference netlist with one fault.

  --invert-d INSTANCE   an inverter put before the D pin of a flop, such as
                        a bit of a screening product register
  --cell INSTANCE CELL  one instance given another cell with the same pins,
                        such as a gate of the second revision's edits
  --swap-driver INSTANCE
                        the gate that drives the D pin of a flop given the
                        cell of its dual with the same pins (AND-OR-invert
                        for OR-AND-invert, NAND for NOR, XOR for XNOR)

usage: python3 tests/equiv/bad_reference.py NETLIST OUTPUT (--invert-d INSTANCE | --cell INSTANCE CELL |
       --swap-driver INSTANCE)
"""
import argparse
import re
import sys

DUALS = {"sg13g2_o21ai_1": "sg13g2_a21oi_1", "sg13g2_a21oi_1": "sg13g2_o21ai_1",
         "sg13g2_nand2_1": "sg13g2_nor2_1", "sg13g2_nor2_1": "sg13g2_nand2_1",
         "sg13g2_xor2_1": "sg13g2_xnor2_1", "sg13g2_xnor2_1": "sg13g2_xor2_1",
         "sg13g2_and2_1": "sg13g2_or2_1", "sg13g2_or2_1": "sg13g2_and2_1"}


def instance_span(text, instance):
    """Start and end of the statement of an instance, by its exact name."""
    name = re.escape(instance)
    pattern = re.compile(r"^\s*(\S+)\s+\\?" + name + r"\s*\(", re.M)
    matches = list(pattern.finditer(text))
    if len(matches) != 1:
        sys.exit(f"instance {instance}: {len(matches)} matches")
    end = text.index(";", matches[0].end())
    return matches[0], end


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--invert-d")
    parser.add_argument("--cell", nargs=2)
    parser.add_argument("--swap-driver")
    args = parser.parse_args()
    text = open(args.netlist).read()

    if args.invert_d:
        match, end = instance_span(text, args.invert_d)
        statement = text[match.start():end]
        pin = re.search(r"\.D\((\s*(?:\\\S+\s|[^()\s]+)\s*)\)", statement)
        if not pin:
            sys.exit(f"{args.invert_d} has no D connection")
        net = pin.group(1).strip()
        new_statement = statement[:pin.start(1)] + "selftest_inverted_d" + statement[pin.end(1):]
        text = text[:match.start()] + new_statement + text[end:]
        # the inverter goes ahead of the instance, with its own wire
        addition = f"\n  wire selftest_inverted_d;\n  sg13g2_inv_1 selftest_inverter (.A({net} ), .Y(selftest_inverted_d));"
        text = text[:match.start()] + addition + text[match.start():]
        print(f"{args.invert_d}: D now from an inverter on {net}")
    elif args.cell:
        instance, cell = args.cell
        match, _ = instance_span(text, instance)
        old = match.group(1)
        text = text[:match.start(1)] + cell + text[match.end(1):]
        print(f"{instance}: {old} changed to {cell}")
    elif args.swap_driver:
        match, end = instance_span(text, args.swap_driver)
        pin = re.search(r"\.D\(\s*(\\\S+ |[^()\s]+)\s*\)", text[match.start():end])
        if not pin:
            sys.exit(f"{args.swap_driver} has no D connection")
        net = re.escape(pin.group(1).strip())
        drivers = [m for m in re.finditer(r"^\s*(\S+)\s+(\S+)\s*\(([^;]*?)\.(?:X|Y)\(\s*" + net + r"\s*\)",
                                          text, re.M)]
        if len(drivers) != 1:
            sys.exit(f"net {pin.group(1)}: {len(drivers)} drivers found")
        old = drivers[0].group(1)
        if old not in DUALS:
            sys.exit(f"driver {drivers[0].group(2)} is a {old}, which has no dual here")
        text = text[:drivers[0].start(1)] + DUALS[old] + text[drivers[0].end(1):]
        print(f"{args.swap_driver}: driver {drivers[0].group(2)} of its D changed from {old} to {DUALS[old]}")
    else:
        sys.exit("give --invert-d, --cell or --swap-driver")
    open(args.output, "w").write(text)


if __name__ == "__main__":
    main()
