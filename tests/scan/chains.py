"""Trace the scan chains of a gate netlist, or cut one of them in a copy.

Each chain is followed from its scan_in port through buffers, delay cells and
inverters to the SCD pin of the next scan flop, and from that flop's output on,
until it reaches its scan_out port.
"""

import argparse
import json
import re
import sys

CHAINS = 16

# cell name pattern: (input pin, output pin, inverts); an assign is taken as a buffer
REPEATERS = [
    (re.compile(r"assign"), "A", "X", False),
    (re.compile(r"sg13g2_(buf|dlygate)\w*"), "A", "X", False),
    (re.compile(r"sg13g2_inv_\d+"), "A", "Y", True),
]
SCAN_FLOP = re.compile(r"sg13g2_sdf\w*")

STATEMENT = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|[^\s=]+)\s*=\s*(\\\S+\s|[^\s;]+)\s*$")
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|\{[^}]*\}|[^()\s]*)\s*\)")


def net_name(text):
    text = text.strip()
    return text[1:] if text.startswith("\\") else text


def read_netlist(path):
    """Return {net: [(instance, cell, pin)]} of cell inputs, and {instance: (cell, pins)}."""
    with open(path) as handle:
        text = handle.read()
    body = text[text.index(";") + 1:]
    loads = {}
    instances = {}
    for number, statement in enumerate(body.split(";")):
        assigned = ASSIGN.match(statement)
        found = STATEMENT.match(statement)
        if assigned:
            cell = "assign"
            instance = f"assign {number}"
            pins = {"X": net_name(assigned[1]), "A": net_name(assigned[2])}
        elif found and found[1] not in ("input", "output", "inout", "wire", "module"):
            cell = found[1]
            instance = net_name(found[2])
            pins = {}
            for pin, value in CONNECTION.findall(found[3]):
                if value.strip() and not value.strip().startswith("{"):
                    pins[pin] = net_name(value)
        else:
            continue
        instances[instance] = (cell, pins)
        for pin, net in pins.items():
            loads.setdefault(net, []).append((instance, cell, pin))
    return loads, instances


def repeater(cell):
    for pattern, input_pin, output_pin, inverts in REPEATERS:
        if pattern.fullmatch(cell):
            return input_pin, output_pin, inverts
    return None


def next_stops(net, loads, instances, chain):
    """Scan inputs and the chain's own scan_out reached from net: [(kind, name, inverted)]."""
    stops = []
    pending = [(net, False)]
    seen = set()
    while pending:
        net, inverted = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if net == f"scan_out[{chain}]":
            stops.append(("port", net, inverted))
        for instance, cell, pin in loads.get(net, []):
            if SCAN_FLOP.fullmatch(cell) and pin == "SCD":
                stops.append(("flop", instance, inverted))
                continue
            stage = repeater(cell)
            if stage and pin == stage[0]:
                output = instances[instance][1].get(stage[1])
                if output:
                    pending.append((output, inverted != stage[2]))
    return stops


def chain_member(loads, instances, chain, position):
    """Name of the flop at a position (counted from 1) along a whole chain."""
    net = f"scan_in[{chain}]"
    for _ in range(position):
        _, name, _ = next_stops(net, loads, instances, chain)[0]
        net = instances[name][1]["Q"]
    return name


def trace(loads, instances):
    """Return the number of scan flops, and for each chain (length, inverted, error or None)."""
    flop_count = sum(1 for cell, _ in instances.values() if SCAN_FLOP.fullmatch(cell))
    chains = []
    for chain in range(CHAINS):
        net = f"scan_in[{chain}]"
        length = 0
        inverted = False
        error = None
        while True:
            stops = next_stops(net, loads, instances, chain)
            if len(stops) != 1:
                if not stops:
                    error = f"ends after {length} flops without reaching scan_out[{chain}]"
                else:
                    names = ", ".join(name for _, name, _ in stops[:3])
                    error = f"forks after {length} flops, into {names}"
                break
            kind, name, flip = stops[0]
            inverted = inverted != flip
            if kind == "port":
                break
            length += 1
            if length > flop_count:
                error = "loops"
                break
            cell, pins = instances[name]
            net = pins.get("Q")
            if net is None:
                error = f"{name} has no Q output"
                break
        chains.append((length, inverted, error))
    return flop_count, chains


def cut(path, output, instance):
    """Copy the netlist with the scan input of instance tied low."""
    with open(path) as handle:
        text = handle.read()
    name = instance if re.fullmatch(r"\w+", instance) else "\\" + instance + " "
    found = re.search(r"^\s*sg13g2_sdf\w*\s+" + re.escape(name) + r"\s*\(", text, re.M)
    if not found:
        sys.exit(f"{instance} is not found in {path}")
    start = found.start()
    end = text.index(";", start)
    statement, count = re.subn(r"\.SCD\s*\((\\\S+\s|[^()\s]*)\s*\)", ".SCD(1'b0)", text[start:end])
    if count != 1:
        sys.exit(f"{instance} has {count} SCD connections")
    with open(output, "w") as handle:
        handle.write(text[:start] + statement + text[end:])


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("--json", help="write each chain's length, polarity and error here")
    parser.add_argument("--cut", type=int, metavar="CHAIN", help="cut this chain in the middle")
    parser.add_argument("--output", help="the cut copy of the netlist")
    arguments = parser.parse_args()

    loads, instances = read_netlist(arguments.netlist)
    flop_count, chains = trace(loads, instances)

    if arguments.cut is not None:
        if not arguments.output:
            sys.exit("--cut needs --output")
        length, _, error = chains[arguments.cut]
        if error or length < 3:
            sys.exit(f"chain {arguments.cut} cannot be cut: {error or 'too short'}")
        middle = chain_member(loads, instances, arguments.cut, length // 2)
        cut(arguments.netlist, arguments.output, middle)
        print(f"chain {arguments.cut} cut at flop {length // 2} of {length}, {middle}")
        return

    for number, (length, inverted, error) in enumerate(chains):
        state = f"broken, {error}" if error else ("inverting" if inverted else "ok")
        print(f"chain {number:2d}: {length:5d} flops traced, {state}")
    chained = sum(length for length, _, error in chains if not error)
    print(f"scan flops: {flop_count}, in whole chains: {chained}")

    if arguments.json:
        with open(arguments.json, "w") as handle:
            json.dump({"flops": flop_count, "chained": chained,
                       "chains": [{"length": length, "inverted": inverted, "error": error}
                                  for length, inverted, error in chains]}, handle, indent=1)

    broken = [number for number, chain in enumerate(chains) if chain[2]]
    if broken or chained != flop_count:
        sys.exit(1)


if __name__ == "__main__":
    main()
