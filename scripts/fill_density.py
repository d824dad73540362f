"""Metal density of a filled GDS in the kit's 800 um windows.

usage: fill_density.py FILLED.gds [LAYER ...]

Measures, for Metal1 to Metal5 (or the layers named), the drawn shapes
(datatype 0) and fill (22) of the whole hierarchy in every 800 x 800 um window stepped by 400 um
from the die's origin (the last row and column end at the die's edge), and
the die's global density, against the kit's minimums (MxFil.h 25% a
window, Mx.j 35% global). Prints each layer's lowest window and fails on a
window or a global figure under its minimum. It measures what the kit's
density deck measures in sign-off's decks runs, which stay the check of
record; this one takes minutes, not an hour.
"""

import sys

import klayout.db as db

LAYERS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67}
WINDOW, STEP, WINDOW_MIN, GLOBAL_MIN = 800.0, 400.0, 25.0, 35.0
# drawing and filler, as the kit's density deck counts them
DATATYPES = (0, 22)


def starts(length):
    """Window origins along one edge: a step of STEP, the last one flush with the edge."""
    found, at = [], 0.0
    while at + WINDOW < length:
        found.append(at)
        at += STEP
    found.append(max(0.0, length - WINDOW))
    return sorted(set(found))


def main():
    if len(sys.argv) < 2:
        sys.exit(__doc__)
    names = sys.argv[2:] or list(LAYERS)
    unknown = [name for name in names if name not in LAYERS]
    if unknown:
        sys.exit(f"fill_density: unknown layers {unknown}")
    layout = db.Layout()
    layout.read(sys.argv[1])
    top = layout.top_cell()
    die = top.dbbox()
    faults = []
    for name in names:
        region = db.Region()
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            if info.layer == LAYERS[name] and info.datatype in DATATYPES:
                region.insert(top.begin_shapes_rec(index))
        region.merge()
        total = region.area() * layout.dbu ** 2 / (die.width() * die.height()) * 100
        windows = []
        for x in starts(die.width()):
            for y in starts(die.height()):
                box = db.DBox(die.left + x, die.bottom + y, die.left + x + WINDOW, die.bottom + y + WINDOW)
                area = (region & db.Region(box.to_itype(layout.dbu))).area() * layout.dbu ** 2
                windows.append((area / (WINDOW * WINDOW) * 100, x, y))
        low = min(windows)
        under = [window for window in windows if window[0] < WINDOW_MIN]
        print(f"{name:<8} global {total:6.2f}%, lowest window {low[0]:6.2f}% at ({low[1]:.0f}, {low[2]:.0f}), "
              f"{len(under)} of {len(windows)} windows under {WINDOW_MIN:.0f}%")
        for density, x, y in under:
            faults.append(f"{name}: window ({x:.0f}, {y:.0f}) at {density:.2f}%")
        if total < GLOBAL_MIN:
            faults.append(f"{name}: global density {total:.2f}%")
    for fault in faults:
        print(f"fill_density: {fault}")
    if faults:
        sys.exit(1)
    print("fill_density: every window and the die meet the minimum metal density")


if __name__ == "__main__":
    main()
