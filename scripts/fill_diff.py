#!/usr/bin/env python3
"""Which fill rectangles a revision removed and added against the previous one.

usage: fill_diff.py BEFORE_BOXES AFTER_BOXES

Both files are the fill stage's rectangles (build/REVISION/results/
fill_boxes.txt). Prints, for each layer, the rectangles of each file and
how many are only in one of them.
"""

import sys
from collections import defaultdict


def load(path):
    layers = defaultdict(set)
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.split()
            if len(fields) != 5:
                sys.exit(f"fill_diff: {path}:{number} is not a layer and four corners")
            layers[fields[0]].add(tuple(map(int, fields[1:])))
    if not layers:
        sys.exit(f"fill_diff: {path} holds no fill")
    return layers


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    before, after = load(sys.argv[1]), load(sys.argv[2])
    print(f"{'layer':<10} {'before':>8} {'after':>8} {'removed':>8} {'added':>8} {'changed %':>9}")
    for layer in sorted(set(before) | set(after), key=lambda name: (name != "Activ", name)):
        old, new = before[layer], after[layer]
        removed, added = len(old - new), len(new - old)
        share = 100.0 * (removed + added) / max(len(old) + len(new), 1)
        print(f"{layer:<10} {len(old):>8} {len(new):>8} {removed:>8} {added:>8} {share:>9.2f}")


if __name__ == "__main__":
    main()
