"""Width and spacing of the fill in a filled GDS.

usage: fill_rules.py FILLED.gds

Reads the fill (datatype 22) of the top cell and measures, on each filled
layer, the fill's least width and the least space between fill shapes,
notches and corners included (Euclidean), against the kit's filler rules
(layout rules: AFil.a1, AFil.b, MxFil.a1, MxFil.b, TM1Fil.a, TM1Fil.b). Fails
on any shape that breaks them, on a layer with no fill, or on fill on a
layer that the block does not fill. Sign-off's decks run of the whole rule
deck is the check of record; this one is the quick check of each fill that
make and CI run.
"""

import sys

import klayout.db as db

FILLER = 22
# layer name, GDS layer, least width, least space (um)
RULES = [
    ("Activ", 1, 1.00, 0.42),
    ("Metal1", 8, 1.00, 0.42),
    ("Metal2", 10, 1.00, 0.42),
    ("Metal3", 30, 1.00, 0.42),
    ("Metal4", 50, 1.00, 0.42),
    ("Metal5", 67, 1.00, 0.42),
    ("TopMetal1", 126, 5.00, 3.00),
]


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    layout = db.Layout()
    layout.read(sys.argv[1])
    top = layout.top_cell()
    um = lambda value: int(round(value / layout.dbu))
    faults = []
    known = {number for _, number, _, _ in RULES}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype == FILLER and info.layer not in known and not top.bbox_per_layer(index).empty():
            faults.append(f"fill on layer {info.layer}, which the block does not fill")
    for name, number, width, space in RULES:
        fill = db.Region(top.begin_shapes_rec(layout.layer(number, FILLER)))
        if fill.is_empty():
            faults.append(f"{name}: no fill")
            continue
        fill.merge()
        narrow = fill.width_check(um(width)).count()
        close = fill.space_check(um(space)).count()
        print(f"{name:<10} {fill.count():8d} shapes, width under {width:.2f}: {narrow}, space under {space:.2f}: {close}")
        if narrow:
            faults.append(f"{name}: {narrow} places narrower than {width:.2f} um")
        if close:
            faults.append(f"{name}: {close} places closer than {space:.2f} um")
    for fault in faults:
        print(f"fill_rules: {fault}")
    if faults:
        sys.exit(1)
    print("fill_rules: every fill shape keeps the kit's filler width and spacing")


if __name__ == "__main__":
    main()
