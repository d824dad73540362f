#!/usr/bin/env python3
"""Placement picture of a DEF with the standard cells coloured by unit."""

import collections
import re
import struct
import sys
import zlib

import klayout.db as db
import klayout.lay as lay

# unit groups, in legend order: name pattern, legend text, colour
GROUPS = [
    ("capture", r"u_capture\.", "capture", 0xd62728),
    ("channel", r"g_ring\[\d\]\.u_ring\.(g_macro|window)\[", "ring channels", 0x1f4e9c),
    ("column", r"g_ring\[", "aligners, ring control", 0x6fa8dc),
    ("sequencer", r"u_pulse_sequencer\.", "descriptor queue, sequencer", 0x8c564b),
    ("pair_west", None, "pairs within the west bank", 0x1b7837),
    ("pair_east", None, "pairs within the east bank", 0x35978f),
    ("pair_across", None, "pairs across the banks", 0xb8e186),
    ("screen", r"g_screen\[", "screening engines", 0xff7f0e),
    ("solver", r"u_solver\.", "solver", 0x9467bd),
    ("validator", r"u_validator\.", "validator", 0xe377c2),
    ("report", r"u_report_queue\.", "report queue", 0xe6c800),
    ("xbus", r"u_xbus_pipe\.", "crossing bus stages", 0x17becf),
    ("regs", r"u_regs\.|u_ahb_bridge\.", "registers and AHB bridge", 0x808000),
    ("clock", r"clkbuf_|macro_clock_root", "clock tree buffers", 0x000000),
    ("other", r"u_core_reset\.", "reset, scan enable, other", 0x9a9a9a),
]
FILL = r"FILLER_|ANTENNA_"
PAIR = r"g_pair_a\[(\d)\]\.g_pair_b\[(\d)\]\."
MACRO_COLOUR = 0x000000
OUTLINE_COLOUR = 0x606060
PIN_COLOUR = 0x404040
TEXT_COLOUR = 0x000000

# pins that carry no data between cells, and nets too wide to tell a unit
SKIP_PINS = {"CLK", "GCLK", "SCD", "SCE"}
MAX_FANOUT = 48

# pin groups labelled outside the die edge
PIN_LABELS = [
    (r"smp_", "SAMPLES"),
    (r"dsc_", "DESCRIPTORS"),
    (r"pos_", "POSITIONS"),
    (r"xbus_in", "XBUS_IN"),
    (r"xbus_out", "XBUS_OUT"),
    (r"rpt_", "REPORTS"),
    (r"ahb_|irq", "AHB, IRQ"),
    (r"scan_|test_mode", "SCAN"),
]


def unescape(name):
    return name.replace("\\", "")


def read_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
                macro = None
    return sizes


def read_def(path):
    design = {"components": [], "pins": [], "nets": []}
    section = None
    net = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            design["units"] = int(words[3])
        elif words[0] == "DIEAREA":
            design["die"] = [int(words[i]) for i in (2, 3, 6, 7)]
        elif words[0] in ("COMPONENTS", "PINS", "NETS"):
            section = words[0]
            buffer = []
        elif words[0] == "END":
            section = None
        elif section in ("COMPONENTS", "PINS"):
            buffer.append(line)
            if not line.rstrip().endswith(";"):
                continue
            entry = " ".join(buffer)
            buffer = []
            place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", entry)
            fields = entry.split()
            if section == "COMPONENTS" and place:
                design["components"].append((unescape(fields[1]), fields[2], int(place.group(1)),
                                             int(place.group(2)), place.group(3)))
            elif section == "PINS" and place and "+ USE SIGNAL" in entry:
                design["pins"].append((fields[1], int(place.group(1)), int(place.group(2))))
        elif section == "NETS":
            # connections come first, and end at the first '+' or ';'
            if words[0] == "-":
                net = []
                design["nets"].append(net)
                words = words[2:]
            if net is None:
                continue
            for index, word in enumerate(words):
                if word in ("+", ";"):
                    net = None
                    break
                if word == "(" and words[index + 1] != "PIN":
                    net.append((unescape(words[index + 1]), words[index + 2]))
    return design


def group_of(name):
    pair = re.match(PAIR, name)
    if pair:
        a, b = int(pair.group(1)), int(pair.group(2))
        if b <= 2:
            return "pair_west"
        if a >= 3:
            return "pair_east"
        return "pair_across"
    for key, pattern, _, _ in GROUPS:
        if pattern and re.match(pattern, name):
            return key
    return None


def prefix_of(name):
    if "." in name:
        return re.sub(r"\[\d+\]", "[*]", name.split(".")[0])
    return re.sub(r"\d+", "N", name)


def main(kit, def_path, png_path):
    sizes = read_sizes([f"{kit}/lef/sg13g2_stdcell.lef", f"{kit}/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef"])
    design = read_def(def_path)
    if not design["components"] or not design["nets"]:
        sys.exit(f"{def_path}: no placed components or no nets")
    units = design["units"]
    x0, y0, x1, y1 = design["die"]

    # instance prefixes
    prefixes = collections.Counter(prefix_of(name) for name, _, _, _, _ in design["components"])
    print(f"{len(design['components'])} instances, {len(prefixes)} prefixes")
    for prefix, count in prefixes.most_common():
        print(f"  {count:7d}  {prefix}")

    # groups by name
    label = {}
    macros = []
    for name, cell, x, y, orient in design["components"]:
        if cell.startswith("RM_IHPSG13"):
            macros.append((name, cell, x, y, orient))
            label[name] = "channel"
        elif not re.match(FILL, name):
            label[name] = group_of(name)

    # Synthesis leaves the gates without hierarchy in their names, so an
    # unnamed cell takes the unit that most of its neighbours on small nets
    # have, repeated until nothing changes.
    neighbours = collections.defaultdict(list)
    for net in design["nets"]:
        cells = [name for name, pin in net if pin not in SKIP_PINS and name in label]
        if len(cells) > MAX_FANOUT:
            continue
        for name in cells:
            if label[name] is None:
                neighbours[name].extend(other for other in cells if other != name)
    order = {key: index for index, (key, _, _, _) in enumerate(GROUPS)}
    open_cells = sorted(name for name in label if label[name] is None)
    rounds = 0
    while open_cells:
        rounds += 1
        found = {}
        for name in open_cells:
            votes = collections.Counter(label[other] for other in neighbours[name]
                                        if label[other] not in (None, "clock", "other"))
            if votes:
                found[name] = min(votes, key=lambda key: (-votes[key], order[key]))
        if not found:
            break
        label.update(found)
        open_cells = [name for name in open_cells if label[name] is None]
    for name in open_cells:
        label[name] = "other"
    print(f"unnamed cells placed in units in {rounds} rounds, {len(open_cells)} left unassigned")

    counts = collections.Counter(label.values())
    for key, _, text, _ in GROUPS:
        print(f"  {counts[key]:7d}  {key}: {text}")

    # one layer per group
    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("PLACEMENT")
    layer = {key: layout.layer(index + 1, 0) for index, (key, _, _, _) in enumerate(GROUPS)}
    outline_layer = layout.layer(100, 0)
    macro_layer = layout.layer(101, 0)
    pin_layer = layout.layer(102, 0)
    text_layer = layout.layer(103, 0)

    for name, cell, x, y, orient in design["components"]:
        key = label.get(name)
        if key is None or cell.startswith("RM_IHPSG13"):
            continue
        if cell not in sizes:
            sys.exit(f"{def_path}: no LEF size for cell {cell} of {name}")
        width, height = (round(size * units) for size in sizes[cell])
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        top.shapes(layer[key]).insert(db.Box(x, y, x + width, y + height))

    top.shapes(outline_layer).insert(db.Box(x0, y0, x1, y1))
    for name, cell, x, y, orient in macros:
        width, height = (round(size * units) for size in sizes[cell])
        top.shapes(macro_layer).insert(db.Box(x, y, x + width, y + height))

    # text is drawn as polygons, so that it scales with the picture
    font = db.TextGenerator.default_generator()

    def lettering(string, height, rotate=False):
        shape = font.text(string.upper(), layout.dbu, height / 0.7)
        if rotate:
            shape.transform(db.Trans(db.Trans.R90))
        return shape

    def text(string, x, y, height, rotate=False):
        shape = lettering(string, height, rotate)
        box = shape.bbox()
        shape.move(x - box.center().x, y - box.center().y)
        top.shapes(text_layer).insert(shape)

    # element and macro of each ring macro
    for name, cell, x, y, orient in macros:
        ring = re.match(r"g_ring\[(\d)\]\.u_ring\.g_macro\[(\d)\]", name)
        if ring:
            width, height = (round(size * units) for size in sizes[cell])
            text(f"element {ring.group(1)} macro {ring.group(2)}", x + width // 2, y + height // 2, 36)

    # pins, drawn outside the die and larger than they are, and their groups
    # beside the edge
    mark = 24 * units
    side = 6 * units
    margin = 110 * units
    edges = collections.defaultdict(list)
    for name, x, y in design["pins"]:
        distance = {"north": y1 - y, "south": y - y0, "west": x - x0, "east": x1 - x}
        edge = min(distance, key=distance.get)
        box = {"north": db.Box(x - side, y1, x + side, y1 + mark),
               "south": db.Box(x - side, y0 - mark, x + side, y0),
               "west": db.Box(x0 - mark, y - side, x0, y + side),
               "east": db.Box(x1, y - side, x1 + mark, y + side)}[edge]
        top.shapes(pin_layer).insert(box)
        for pattern, group in PIN_LABELS:
            if re.match(pattern, name):
                edges[(edge, group)].append(x if edge in ("north", "south") else y)
                break
    # a label that would overlap the one before it on its edge moves along
    gap = 30 * units
    reach = {}
    for (edge, group), places in sorted(edges.items(), key=lambda item: (item[0][0], min(item[1]))):
        length = lettering(group, 36).bbox().width()
        middle = max((min(places) + max(places)) // 2, reach.get(edge, -(1 << 40)) + length // 2 + gap)
        reach[edge] = middle + length // 2
        if edge == "north":
            text(group, middle, y1 + margin // 2, 36)
        elif edge == "south":
            text(group, middle, y0 - margin // 2, 36)
        elif edge == "west":
            text(group, x0 - margin // 2, middle, 36, rotate=True)
        else:
            text(group, x1 + margin // 2, middle, 36, rotate=True)

    # legend below the die, three columns
    swatch = 60 * units
    row_pitch = 95 * units
    column_pitch = (x1 - x0 + 2 * margin) // 3
    legend_top = y0 - margin - 60 * units
    entries = [(key, text_string) for key, _, text_string, _ in GROUPS]
    entries.append(("macro", "SRAM macros (outline)"))
    rows = (len(entries) + 2) // 3
    for index, (key, string) in enumerate(entries):
        left = x0 - margin + 40 * units + (index // rows) * column_pitch
        low = legend_top - (index % rows + 1) * row_pitch
        box = db.Box(left, low, left + swatch, low + swatch)
        top.shapes(macro_layer if key == "macro" else layer[key]).insert(box)
        shape = lettering(string, 36)
        shape.move(left + swatch + 30 * units, low + (swatch - shape.bbox().height()) // 2)
        top.shapes(text_layer).insert(shape)
    legend_bottom = legend_top - rows * row_pitch - 40 * units

    # drawing
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.show_layout(layout, False)
    view.max_hier()
    view.clear_layers()

    def style(source, colour, filled=True, width=1):
        node = lay.LayerPropertiesNode()
        node.source = source
        node.frame_color = colour
        node.fill_color = colour
        node.dither_pattern = 0 if filled else 1
        node.width = width
        view.insert_layer(view.end_layers(), node)

    # the last layer of the list is drawn on top
    style("100/0", OUTLINE_COLOUR, filled=False)
    for index, (key, _, _, colour) in enumerate(GROUPS):
        style(f"{index + 1}/0", colour)
    style("102/0", PIN_COLOUR)
    style("101/0", MACRO_COLOUR, filled=False, width=2)
    style("103/0", TEXT_COLOUR)

    area = db.DBox((x0 - margin) * layout.dbu, legend_bottom * layout.dbu, (x1 + margin) * layout.dbu,
                   (y1 + margin) * layout.dbu)
    width = 1200
    height = round(width * area.height() / area.width())
    view.save_image_with_options(png_path, width, height, 0, 1, 0, area, False)
    mark_generated(png_path, f"generated by scripts/picture_units.py from {def_path}")
    print(f"{png_path}: {width} x {height}")


def mark_generated(png_path, comment):
    data = open(png_path, "rb").read()
    chunk = b"Comment\0" + comment.encode()
    record = struct.pack(">I", len(chunk)) + b"tEXt" + chunk
    record += struct.pack(">I", zlib.crc32(b"tEXt" + chunk) & 0xffffffff)
    # after the signature and the IHDR chunk
    end_of_header = 8 + 8 + 13 + 4
    open(png_path, "wb").write(data[:end_of_header] + record + data[end_of_header:])


if __name__ == "__main__":
    if len(sys.argv) != 4:
        sys.exit("usage: picture_units.py KIT DEF PNG")
    main(sys.argv[1], sys.argv[2], sys.argv[3])
