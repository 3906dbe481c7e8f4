import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))
import readers  # noqa: E402
import klayout.db as db  # noqa: E402
import klayout.lay as lay  # noqa: E402

# UNITS
# West to east in the order of the pipeline, with the register port last.
UNITS = [
    ("u_ingress", "ingress", 0x3b5bdb),
    ("u_walker", "chunk walker", 0x1c9cd8),
    ("u_params", "parameter walker", 0x13a89e),
    ("u_assoc", "association table", 0x40a03c),
    ("u_rewrite", "rewrite lanes", 0x9cc21a),
    ("u_cookie", "cookie engine", 0xe0a000),
    ("u_hold", "hold buffer", 0xf0702c),
    ("u_egress", "egress", 0xd0304a),
    ("u_regs", "register port", 0x9050b0),
]
TREES = ("trees", "clock and scan trees", 0x707070)
SPARES = ("spares", "spare cells", 0x101010)
TREE_NAMES = re.compile(r"^(clkbuf_|sram_clock_buffer|u_rst_sync\.|u_cfg_rst_sync\.)")

MACROS = [
    (re.compile(r"^u_assoc\."), "association table"),
    (re.compile(r"^u_hold\."), "hold buffer"),
    (re.compile(r"^u_egress\.g_ring"), "descriptor ring"),
    (re.compile(r"^u_egress\.g_macro"), "egress buffer"),
]

# Nets wider than this (clocks, resets, scan enable, constants) say nothing about the
# unit of the cells on them, and the scan pins join registers by location only.
WIDE_NET = 24
SKIPPED_PINS = {"SI", "SE", "CLK"}


def read_layout(path):
    """Die, components, signal pins, M8 and M9 straps, and the signal nets' connections."""
    die = None
    scale = None
    components = {}
    pins = []
    supply = False
    straps = []
    nets = []
    section = None
    connections = None
    with open(path, errors="replace") as handle:
        for line in handle:
            word = line.split(None, 1)[0] if line.strip() else ""
            if section is None:
                if word == "UNITS":
                    scale = float(line.split()[3])
                elif word == "DIEAREA":
                    numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                    die = tuple(value / scale for value in numbers[:4])
                elif word in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
                    section = word
                continue
            if word == "END":
                section = None
                continue

            if section == "COMPONENTS":
                if word == "-":
                    fields = line.split()
                    for keyword in ("PLACED", "FIXED"):
                        if keyword in fields:
                            at = fields.index(keyword)
                            components[readers.plain_name(fields[1])] = (
                                fields[2], int(fields[at + 2]) / scale, int(fields[at + 3]) / scale, fields[at + 5])

            elif section == "PINS":
                if word == "-":
                    supply = False
                if re.search(r"\+ USE (POWER|GROUND)", line):
                    supply = True
                match = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
                if match and not supply:
                    pins.append((int(match.group(1)) / scale, int(match.group(2)) / scale))

            elif section == "SPECIALNETS":
                match = re.search(r"(?:ROUTED|NEW) M[89] \d+ \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+|\*) (\d+|\*) \)", line)
                if match:
                    x0, y0 = int(match.group(1)) / scale, int(match.group(2)) / scale
                    x1 = x0 if match.group(3) == "*" else int(match.group(3)) / scale
                    y1 = y0 if match.group(4) == "*" else int(match.group(4)) / scale
                    straps.append((x0, y0, x1, y1))

            elif section == "NETS":
                if word == "-":
                    connections = []
                    nets.append(connections)
                    line = line.split(None, 2)[2] if len(line.split(None, 2)) > 2 else ""
                if connections is not None:
                    head = line.split("+", 1)
                    for name, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head[0]):
                        if name != "PIN" and pin not in SKIPPED_PINS:
                            connections.append(readers.plain_name(name))
                    if len(head) > 1 or line.rstrip().endswith(";"):
                        connections = None
    if die is None or not components:
        raise readers.InputError(f"{path}: no die area or no placed components")
    return die, components, pins, straps, nets


def unit_of_cells(components, nets):
    """Unit of every standard cell: from its name, or else from its neighbours.

    Synthesis keeps the hierarchy in register names only, so a logic cell takes the
    unit that most of its already known neighbours have, one ring of nets at a time,
    outward from the registers."""
    prefixes = {prefix for prefix, _, _ in UNITS}
    unit = {}
    for name, (master, _, _, _) in components.items():
        if readers.is_physical(master) or readers.is_macro(master):
            continue
        if TREE_NAMES.match(name):
            unit[name] = TREES[0]
            continue
        if name.startswith("spare_"):
            unit[name] = SPARES[0]
            continue
        prefix = name.split(".", 1)[0]
        unit[name] = prefix if prefix in prefixes else None

    # Buffer trees of wide nets are reached last, through the wide nets themselves.
    unknown = {name for name, value in unit.items() if value is None}
    for widest in (WIDE_NET, None):
        nets_of = collections.defaultdict(list)
        for index, cells in enumerate(nets):
            if widest is None or len(cells) <= widest:
                for cell in cells:
                    if cell in unknown:
                        nets_of[cell].append(index)
        while unknown:
            found = {}
            for name in unknown:
                votes = collections.Counter()
                for index in nets_of[name]:
                    for other in nets[index]:
                        value = unit.get(other)
                        if value is not None and value not in (TREES[0], SPARES[0]):
                            votes[value] += 1
                if votes:
                    found[name] = votes.most_common(1)[0][0]
            if not found:
                break
            unit.update(found)
            unknown -= found.keys()

    # What is left hangs only on the scan-enable tree.
    for name in unknown:
        unit[name] = TREES[0]
    return unit


def draw(die, components, pins, straps, unit, sizes, png, title):
    # The view's text font is a fixed raster font of about 8 by 13 pixels a character,
    # and draws a dot at each text's origin in the frame colour of the text's layer, so
    # every text sits on a layer whose frame colour is the colour behind it.
    width = 900
    margin = 10
    glyph = (8, 13)
    scale = (width - 2 * margin) / (die[2] - die[0])
    legend = 92
    height = round((die[3] - die[1]) * scale) + legend + 2 * margin

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("picture")
    style = {}

    def layer(name, fill, frame=None):
        number = len(style) + 1
        style[number] = (fill, fill if frame is None else frame)
        return top.shapes(layout.layer(db.LayerInfo(number, 0, name)))

    def pixels(x, y):
        return db.DPoint(die[0] + x / scale, die[1] - y / scale)

    def text(shapes, string, point, align):
        label = db.DText(string, db.DTrans(db.DVector(point.x, point.y)))
        label.halign = align
        label.valign = db.VAlign.VAlignCenter
        shapes.insert(label)

    # FLOORPLAN
    layer("die", 0xf4f4f4, 0x404040).insert(db.DBox(*die))

    # PINS
    # A short tick outside the edge that each signal pin lies on.
    ticks = layer("pins", 0x404040)
    for x, y in pins:
        gaps = {(-1, 0): x - die[0], (1, 0): die[2] - x, (0, -1): y - die[1], (0, 1): die[3] - y}
        dx, dy = min(gaps, key=gaps.get)
        start = db.DPoint(min(max(x, die[0]), die[2]), min(max(y, die[1]), die[3]))
        ticks.insert(db.DPath([start, start + db.DVector(dx, dy) * (6 / scale)], 0))

    # MACROS
    colours = {label: colour for _, label, colour in UNITS}
    colours["descriptor ring"] = colours["egress buffer"] = colours["egress"]
    groups = collections.defaultdict(list)
    for name, (master, x, y, orient) in components.items():
        if readers.is_macro(master):
            label = next((label for pattern, label in MACROS if pattern.match(name)), "macro")
            macro_width, macro_height = sizes[master]
            groups[label].append(db.DBox(x, y, x + macro_width, y + macro_height))
    for label, boxes in groups.items():
        shapes = layer(label, tint(colours.get(label, 0x808080)), 0x303030)
        for box in boxes:
            shapes.insert(box)

    # SUPPLY STRAPS
    # Centre lines below the cells, so that they show over the macros and in gaps only.
    strap_lines = layer("straps", 0xb8b8b8)
    for x0, y0, x1, y1 in straps:
        strap_lines.insert(db.DPath([db.DPoint(x0, y0), db.DPoint(x1, y1)], 0))

    # STANDARD CELLS
    cells = {}
    for prefix, _, colour in UNITS + [TREES, SPARES]:
        cells[prefix] = layer(prefix, colour)
    for name, value in unit.items():
        master, x, y, orient = components[name]
        cell_width, cell_height = sizes[master]
        if orient in ("W", "E", "FW", "FE"):
            cell_width, cell_height = cell_height, cell_width
        cells[value].insert(db.DBox(x, y, x + cell_width, y + cell_height))

    # MACRO LABELS
    # On a backdrop of the macros' own colour, over the gap between two macros.
    for label, boxes in groups.items():
        bounds = db.DBox()
        for box in boxes:
            bounds += box
        lines = label.split(" ")
        half_width = (max(len(line) for line in lines) * glyph[0] + 8) / scale / 2
        half_height = (len(lines) * glyph[1] + 6) / scale / 2
        centre = bounds.center()
        shapes = layer(label + " label", tint(colours.get(label, 0x808080)))
        shapes.insert(db.DBox(centre.x - half_width, centre.y - half_height,
                              centre.x + half_width, centre.y + half_height))
        text(shapes, "\n".join(lines), centre, db.HAlign.HAlignCenter)

    # LEGEND
    # Below the die, in pixels, with the units from west to east.
    captions = layer("legend", 0xffffff)
    if title:
        text(captions, title, pixels(0, 24), db.HAlign.HAlignLeft)
    entries = [(cells[prefix], label) for prefix, label, _ in UNITS + [TREES, SPARES]]
    entries.append((strap_lines, "supply straps"))
    for index, (shapes, label) in enumerate(entries):
        corner = pixels(220 * (index % 4), 46 + 18 * (index // 4))
        if shapes is strap_lines:
            for offset in (-4, 0, 4):
                y = corner.y + offset / scale
                shapes.insert(db.DPath([db.DPoint(corner.x, y), db.DPoint(corner.x + 14 / scale, y)], 0))
        else:
            shapes.insert(db.DBox(corner.x, corner.y - 5 / scale, corner.x + 14 / scale, corner.y + 5 / scale))
        text(captions, label, corner + db.DVector(20 / scale, 0), db.HAlign.HAlignLeft)

    # PICTURE
    save(layout, style, db.DBox(pixels(-margin, legend + margin), pixels(width - margin, margin - height + legend)),
         png, width, height)


def save(layout, style, box, png, width, height):
    """The layout's layers in their (fill, frame) colours, the box drawn into a PNG."""
    view = lay.LayoutView()
    view.show_layout(layout, False)
    view.max_hier()
    properties = view.begin_layers()
    while not properties.at_end():
        current = properties.current()
        current.fill_color, current.frame_color = style[current.source_layer]
        current.dither_pattern = 0
        view.set_layer_properties(properties, current)
        properties.next()
    for key, value in (("background-color", "#ffffff"), ("grid-visible", "false"),
                       ("grid-show-ruler", "false"), ("text-font", "0"), ("text-color", "#202020")):
        view.set_config(key, value)
    view.zoom_box(box)
    view.save_image(png, width, height)


def tint(colour, share=0.35):
    channels = [(colour >> shift) & 0xff for shift in (16, 8, 0)]
    channels = [round(255 - share * (255 - value)) for value in channels]
    return (channels[0] << 16) | (channels[1] << 8) | channels[2]


def main():
    parser = argparse.ArgumentParser(description="Draw a placed or routed DEF with its cells coloured by unit.")
    parser.add_argument("def_file")
    parser.add_argument("png")
    parser.add_argument("--title", default="")
    arguments = parser.parse_args()
    die, components, pins, straps, nets = read_layout(arguments.def_file)
    unit = unit_of_cells(components, nets)
    _, macros = readers.read_lefs(readers.kit_lefs())
    sizes = {name: (macro.width, macro.height) for name, macro in macros.items()}
    drawn = {master for master, _, _, _ in components.values() if not readers.is_physical(master)}
    missing = drawn - sizes.keys()
    if missing:
        raise readers.InputError(f"no LEF size of {', '.join(sorted(missing)[:5])}")
    draw(die, components, pins, straps, unit, sizes, arguments.png, arguments.title)


if __name__ == "__main__":
    try:
        main()
    except readers.InputError as error:
        sys.exit(f"layout_image: {error}")
