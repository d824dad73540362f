"""Metal and Activ fill of a routed revision's GDS.

usage: fill_gds.py IN.gds [--out OUT.gds] [--report REPORT] [--boxes BOXES]
                   [--keepout WIRES] [--workers N]

The fill lives in the GDS alone, on the kit's filler datatype (22) in the
top cell: the routed database never holds it. Each layer is filled on a grid
anchored at the die's origin. A grid square takes whatever part of it lies
clear of the layer's keep-outs, less the parts narrower than the layer's
least fill width. A fill shape that still breaks the kit's filler width or
spacing (a neck, two parts meeting at a corner, a notch) is dropped whole.
So the fill in one square depends only on the drawn shapes within a
keep-out distance of that square and on the fill of the squares beside it. A later metal-only change streams
its GDS anew from its database, and this stage, run again, redraws the fill:
only squares near its edits come out different.

The fill is drawn twice. The first fill gives the layout from which the flow
finds the wires of the paths that the fill would slow most
(flow/fill_critical.tcl); the second keeps further from those wires
(--keepout): CRITICAL_SPACING on their own layer, CRITICAL_MARGIN around
their outline on the layers just above and below, and CRITICAL_MARGIN_2 on
the layers two above and below. Where those keep-outs would leave a
metal's density in one of the kit's 800 um windows under DENSITY_TARGET,
the window's grid squares take the fill of smaller keep-outs (RELIEF: three
quarters, half, a quarter, then none), one step at a time, so that density
is met at the cost of fill nearer critical wires in that window alone; make
fill-timing then times the result.

The settings follow the kit's filler and density rules (layout rules,
sections 5.6, 5.18 and 5.23) and are stated in the integration notes.
"""

import argparse
import concurrent.futures
import os
import sys
import tempfile
import time

import klayout.db as db

FILLER = 22

# name, GDS layer, grid pitch, square, least width, spacing to drawn shapes,
# instances that keep it out ("logic": every cell but the plain fill cells;
# "macro": the SRAMs), margin around those instances, spacing to the die's edge
LAYERS = [
    # Activ: squares of at most 5 um (AFil.a) and at least 1 um (AFil.a1),
    # 1 um apart (AFil.b), only where no cell lies, 1.1 um from every cell's
    # outline, which holds its Activ, GatPoly, Cont and NWell (AFil.c1, AFil.c,
    # AFil.d: 0.42, 1.1 and 1.0 um).
    ("Activ", 1, 6.0, 5.0, 1.0, None, ("cells",), 1.1, 1.0),
    # Metal1: only over plain fill cells and where no cell lies, since a logic
    # cell's own Metal1 nodes are timed from its Liberty.
    ("Metal1", 8, 5.6, 5.0, 1.2, 0.6, ("logic", "macro"), 1.0, 1.0),
    # Metal2 to Metal4: squares of at most 5 um (MFil.a2), 0.6 um apart and
    # 0.6 um from every drawn shape, signal or supply (MFil.b, MFil.c: 0.42),
    # and none over an SRAM, whose own metal reaches Metal4.
    ("Metal2", 10, 5.6, 5.0, 1.2, 0.6, ("macro",), 1.0, 1.0),
    ("Metal3", 30, 5.6, 5.0, 1.2, 0.6, ("macro",), 1.0, 1.0),
    ("Metal4", 50, 5.6, 5.0, 1.2, 0.6, ("macro",), 1.0, 1.0),
    # Metal5: over the SRAMs too, between the straps of their grid.
    ("Metal5", 67, 5.6, 5.0, 1.2, 0.6, (), 0.0, 1.0),
    # TopMetal1: squares of 5 to 10 um (TM1Fil.a, TM1Fil.a1), 3 um apart and
    # 3 um from the grid's straps (TM1Fil.b, TM1Fil.c).
    ("TopMetal1", 126, 13.0, 10.0, 5.0, 3.0, (), 0.0, 3.0),
]
# TopMetal2 belongs to the chip and gets no fill.

# The kit's least filler width and space between fill shapes, in um (AFil.a1,
# AFil.b, MxFil.a1, MxFil.b, TM1Fil.a, TM1Fil.b); scripts/fill_rules.py checks
# the filled GDS against the same figures.
FILL_RULES = {"Activ": (1.0, 0.42), "TopMetal1": (5.0, 3.0)}
FILL_RULES.update({metal: (1.0, 0.42) for metal in ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5")})

# Keep-outs at the wires of critical paths, in um, on Metal1 to Metal5.
# TopMetal1 lies far above Metal5, and its fill keeps only to its own rules,
# so that a late change below it leaves its mask as it was.
CRITICAL_SPACING = 3.0
CRITICAL_MARGIN = 1.5
CRITICAL_MARGIN_2 = 1.0
METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
# The kit's metal density windows (MxFil.h: at least 25% of each 800 x 800 um
# window, stepped by 400 um from the die's origin, the last row and column
# flush with the die's edge). A window that the keep-outs at critical wires
# would leave under DENSITY_TARGET takes the fill of the next, smaller
# keep-outs in RELIEF (scale factors of the three figures above); the target
# keeps one point above the kit's minimum.
WINDOW, WINDOW_STEP, DENSITY_TARGET = 800.0, 400.0, 26.0
RELIEF = (0.75, 0.5, 0.25, 0.0)


def is_fill_cell(name):
    return name.startswith("sg13g2_fill_")


def is_macro(name):
    return name.startswith("RM_IHPSG13_")


def window_starts(length):
    """Window origins along one edge of the die, in um."""
    found, at = [], 0.0
    while at + WINDOW < length:
        found.append(at)
        at += WINDOW_STEP
    found.append(max(0.0, length - WINDOW))
    return sorted(set(found))


def critical_keepout(keepout, name, scale, um):
    """The keep-out around critical wires on one metal, at scale times the set figures."""
    at = METALS.index(name)
    near = [(name, CRITICAL_SPACING)]
    near += [(METALS[k], CRITICAL_MARGIN) for k in (at - 1, at + 1) if 0 <= k < len(METALS)]
    near += [(METALS[k], CRITICAL_MARGIN_2) for k in (at - 2, at + 2) if 0 <= k < len(METALS)]
    blocked = db.Region()
    for other, extra in near:
        if scale * extra <= 0:
            continue
        wires = db.Region()
        for line in open(keepout):
            layer, *corners = line.split()
            if layer == other:
                wires.insert(db.Box(*map(int, corners)))
        blocked += wires.sized(um(scale * extra))
    return blocked


def fill_layer(job):
    """Fills one layer; writes the fill into a GDS of its own and returns figures."""
    gds, out, keepout, (name, number, pitch, square, least, spacing, keep_cells, margin, edge) = job
    start = time.time()
    layout = db.Layout()
    layout.read(gds)
    top = layout.top_cell()
    dbu = layout.dbu
    um = lambda value: int(round(value / dbu))
    die = top.bbox()

    blocked = db.Region()
    outlines = db.Region()
    for instance in top.each_inst():
        cell = instance.cell.name
        if ("cells" in keep_cells and not cell.startswith("VIA")
                or "logic" in keep_cells and cell.startswith("sg13g2_") and not is_fill_cell(cell)
                or "macro" in keep_cells and is_macro(cell)):
            outlines.insert(instance.bbox())
    outlines.merge()
    blocked += outlines.sized(um(margin))

    drawn = db.Region()
    if spacing is not None:
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            if info.layer != number or info.datatype == FILLER:
                continue
            shapes = top.begin_shapes_rec(index)
            # The SRAMs draw nothing above Metal4, and below it they are kept out
            # whole; logic cells draw only Metal1, and there they are kept out.
            shapes.unselect_cells("RM_IHPSG13_*")
            if "logic" in keep_cells:
                shapes.unselect_cells("sg13g2_*")
                shapes.select_cells("sg13g2_fill_*")
            elif number != 8:
                shapes.unselect_cells("sg13g2_*")
            drawn.insert(shapes)
        drawn.merge()
        blocked += drawn.sized(um(spacing))

    grid = db.Region()
    for x in range(int(die.width() * dbu / pitch) + 1):
        for y in range(int(die.height() * dbu / pitch) + 1):
            grid.insert(db.Box(um(x * pitch), um(y * pitch), um(x * pitch + square), um(y * pitch + square)))
    free = db.Region(die.enlarged(-um(edge), -um(edge))) - blocked

    def fill_of(free):
        fill = (free & grid).sized(-um(least / 2)).sized(um(least / 2))
        fill = fill & grid
        fill.merge()
        # The opening above leaves necks and corners where two parts meet,
        # which the kit's filler rules (least width, least space between fill
        # shapes, Euclidean) count; the shapes that hold them are dropped
        # whole, which leaves every other shape as it was.
        rule_width, rule_space = FILL_RULES[name]
        markers = fill.width_check(um(rule_width)).polygons(1) + fill.space_check(um(rule_space)).polygons(1)
        dropped = fill.interacting(markers) if not markers.is_empty() else db.Region()
        if not dropped.is_empty():
            fill = fill.not_interacting(markers)
        return fill, dropped

    relieved, lowest = 0, None
    if keepout and name in METALS:
        fill, dropped = fill_of(free - critical_keepout(keepout, name, 1.0, um))
        # The layer's own drawn shapes in the whole hierarchy, as the kit's
        # density deck counts them, for the window densities.
        metal = db.Region()
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            if info.layer == number and info.datatype == 0:
                metal.insert(top.begin_shapes_rec(index))
        metal.merge()
        windows = [db.Box(die.left + um(x), die.bottom + um(y), die.left + um(x + WINDOW), die.bottom + um(y + WINDOW))
                   for x in window_starts(die.width() * dbu) for y in window_starts(die.height() * dbu)]
        # (Region.area with a rectangle counts shapes across the window's
        # edge in part beyond it, so the shapes are clipped to each window.)
        drawn_area = [(metal & db.Region(window)).area() for window in windows]
        del metal

        def densities(fill):
            return [100.0 * (drawn + (fill & db.Region(window)).area()) / window.area()
                    for window, drawn in zip(windows, drawn_area)]

        for scale in RELIEF:
            before = densities(fill)
            low = [window for window, density in zip(windows, before) if density < DENSITY_TARGET]
            if not low:
                break
            # The grid's whole pitch cells inside the low windows change
            # together, so that every fill shape comes from one keep-out.
            cells, count = db.Region(), 0
            for x in range(int(die.width() * dbu / pitch) + 1):
                for y in range(int(die.height() * dbu / pitch) + 1):
                    cell = db.Box(um(x * pitch), um(y * pitch), um((x + 1) * pitch), um((y + 1) * pitch))
                    if any(window.contains(cell.p1) and window.contains(cell.p2) for window in low):
                        cells.insert(cell)
                        count += 1
            relieved = max(relieved, count)
            looser, looser_dropped = fill_of(free - critical_keepout(keepout, name, scale, um))
            fill = (fill - cells) + (looser & cells)
            dropped = dropped.not_inside(cells) + looser_dropped.inside(cells)
            print(f"{name}: {len(low)} windows under {DENSITY_TARGET}% (lowest {min(before):.2f}%) "
                  f"take the keep-outs at {scale} of the set figures; lowest window after: {min(densities(fill)):.2f}%",
                  flush=True)
        lowest = min(densities(fill))
    else:
        fill, dropped = fill_of(free)

    result = db.Layout()
    result.dbu = dbu
    cell = result.create_cell(top.name)
    cell.shapes(result.layer(number, FILLER)).insert(fill)
    result.write(out)
    with open(out + ".boxes", "w") as stream:
        for box in fill.decompose_trapezoids_to_region().each():
            box = box.bbox()
            stream.write(f"{name} {box.left} {box.bottom} {box.right} {box.top}\n")
    area = die.area()
    return name, fill.area() / area, fill.count(), dropped.count(), relieved, lowest, time.time() - start


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("gds_in")
    parser.add_argument("--out", help="the filled GDS")
    parser.add_argument("--report", help="fill figures of each layer")
    parser.add_argument("--boxes", help="the fill as rectangles, one a line: layer and corners in database units")
    parser.add_argument("--keepout", help="wires that the fill keeps further from, in the same form")
    parser.add_argument("--workers", type=int, default=4)
    args = parser.parse_args()
    if not (args.out or args.boxes):
        sys.exit("fill_gds: give --out, --boxes or both")
    if args.keepout and not os.path.isfile(args.keepout):
        sys.exit(f"fill_gds: no file {args.keepout}")

    start = time.time()
    layout = db.Layout()
    layout.read(args.gds_in)
    top = layout.top_cell()
    if any(layout.get_info(index).datatype == FILLER and not top.bbox_per_layer(index).empty()
           for index in layout.layer_indexes()):
        sys.exit(f"fill_gds: {args.gds_in} holds fill already")

    folder = tempfile.mkdtemp(prefix="fill.", dir=os.path.dirname(os.path.abspath(args.out or args.boxes)))
    jobs = [(args.gds_in, os.path.join(folder, f"{layer[0]}.gds"), args.keepout, layer) for layer in LAYERS]
    # A worker that dies (the kernel's memory killer, a crash) breaks the
    # pool, and the stage then stops with an error instead of waiting for it.
    try:
        with concurrent.futures.ProcessPoolExecutor(args.workers) as pool:
            figures = list(pool.map(fill_layer, jobs))
    except concurrent.futures.process.BrokenProcessPool as error:
        sys.exit(f"fill_gds: a fill worker ended without a result ({error}); no fill written")

    for _, path, _, (name, number, *_) in jobs:
        part = db.Layout()
        part.read(path)
        top.shapes(layout.layer(number, FILLER)).insert(part.top_cell().shapes(part.layer(number, FILLER)))
        os.remove(path)
    if args.boxes:
        with open(args.boxes, "w") as stream:
            for _, path, _, _ in jobs:
                with open(path + ".boxes") as part:
                    stream.write(part.read())
    for _, path, _, _ in jobs:
        os.remove(path + ".boxes")
    os.rmdir(folder)
    if args.out:
        options = db.SaveLayoutOptions()
        options.gds2_write_timestamps = False
        layout.write(args.out, options)

    kept = f", kept clear of the wires in {os.path.basename(args.keepout)}" if args.keepout else ""
    lines = [f"# Generated by flow/fill_gds.py from {os.path.basename(args.gds_in)}{kept}. Do not edit.",
             "# layer       fill % of the die   fill shapes   dropped by the filler rules"
             "   lowest window %   relieved squares   seconds"]
    for name, fill, count, dropped, relieved, lowest, seconds in figures:
        low = f"{lowest:15.2f}" if lowest is not None else f"{'-':>15}"
        lines.append(f"{name:<12} {fill * 100:17.1f}   {count:11d}   {dropped:27d}   {low}   {relieved:16d}   {seconds:7.0f}")
    lines.append(f"total seconds {time.time() - start:.0f}")
    if args.report:
        with open(args.report, "w") as stream:
            stream.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
