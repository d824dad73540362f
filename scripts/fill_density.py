"""Metal density of a filled GDS in the kit's 800 um windows.

usage: fill_density.py FILLED.gds [LAYER ...]

Measures, for Metal1 to Metal5 (or the layers named), the drawn shapes
(datatype 0) and fill (22) of the whole hierarchy in every 800 x 800 um
window stepped by 400 um from the die's origin (the last row and column end
at the die's edge), and the die's global density, against the kit's
minimums (MxFil.h 25% a window, Mx.j 35% global). Prints each layer's
lowest window and fails on a window or a global figure under its minimum.
It measures what the kit's density deck measures in sign-off's decks runs,
which stay the check of record; this one takes minutes, not an hour. The
shapes are merged and clipped tile by tile (400 um tiles); on the second
revision's fill of ad5e980 this gave the deck's global figure on every metal
and its two Metal4 windows to the hundredth of a point, where one merge of
the whole die had given global figures up to 8.6 points higher.
"""

import sys

import klayout.db as db

LAYERS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67}
WINDOW, STEP, WINDOW_MIN, GLOBAL_MIN = 800.0, 400.0, 25.0, 35.0
# drawing and filler, as the kit's density deck counts them
DATATYPES = (0, 22)
# threads of the tiling processor; the figures do not depend on it
THREADS = 4


def starts(length):
    """Window origins along one edge: a step of STEP, the last one flush with the edge."""
    found, at = [], 0.0
    while at + WINDOW < length:
        found.append(at)
        at += STEP
    found.append(max(0.0, length - WINDOW))
    return sorted(set(found))


class Areas(db.TileOutputReceiver):
    """Collects each tile's area, keyed by the tile's lower left corner in um."""

    def __init__(self, dbu):
        self.dbu, self.found = dbu, {}

    def put(self, ix, iy, tile, area, dbu, clip):
        self.found[(round(tile.left * self.dbu, 3), round(tile.bottom * self.dbu, 3))] = area


def window_densities(layout, top, number, die, xs, ys, threads):
    """Density in % of drawn shapes and fill on one layer in each window, and over the die.

    The tiling processor clips the shapes to each tile. Tiles of half a
    window's size (the step) on the grid of each distinct window origin add
    up, four at a time, to the windows; the tiles from the die's origin,
    which cover it, add up to the global area."""
    indexes = [index for index in layout.layer_indexes()
               if layout.get_info(index).layer == number and layout.get_info(index).datatype in DATATYPES]
    if not indexes:
        return {(x, y): 0.0 for x in xs for y in ys}, 0.0
    tile = WINDOW / 2
    areas, total = {}, None
    for origin_x in sorted({x % tile for x in xs}):
        for origin_y in sorted({y % tile for y in ys}):
            tiles = db.TilingProcessor()
            tiles.dbu, tiles.threads, tiles.frame = layout.dbu, threads, die
            tiles.tile_size(tile, tile)
            tiles.tile_origin(die.left + origin_x, die.bottom + origin_y)
            names = []
            for at, index in enumerate(indexes):
                names.append(f"in{at}")
                tiles.input(names[-1], top.begin_shapes_rec(index))
            receiver = Areas(layout.dbu)
            tiles.output("area", receiver)
            tiles.queue(f"var merged = ({' + '.join(names)}) & _tile; _output(area, to_f(merged.area) * _dbu * _dbu)")
            tiles.execute("metal density")
            areas.update(receiver.found)
            if origin_x == 0 and origin_y == 0:
                total = sum(receiver.found.values())
    if total is None:
        sys.exit("fill_density: no window starts at the die's origin")
    densities = {}
    for x in xs:
        for y in ys:
            area = 0.0
            for dx in (0.0, tile):
                for dy in (0.0, tile):
                    key = (round(die.left + x + dx, 3), round(die.bottom + y + dy, 3))
                    if key not in areas and (key[0] >= die.right or key[1] >= die.top):
                        continue  # beyond a die smaller than a window: nothing drawn there
                    if key not in areas:
                        sys.exit(f"fill_density: no tile at ({key[0]:.2f}, {key[1]:.2f}) for window ({x:.2f}, {y:.2f})")
                    area += areas[key]
            densities[(x, y)] = area / (WINDOW * WINDOW) * 100
    return densities, total / (die.width() * die.height()) * 100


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
    xs, ys = starts(die.width()), starts(die.height())
    faults = []
    for name in names:
        found, total = window_densities(layout, top, LAYERS[name], die, xs, ys, THREADS)
        windows = sorted((density, x, y) for (x, y), density in found.items())
        low = windows[0]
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
