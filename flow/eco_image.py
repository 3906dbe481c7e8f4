"""Picture of a late change: the die with the taken spare cells and the rerouted nets."""
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layout_image  # noqa: E402
import readers  # noqa: E402
import klayout.db as db  # noqa: E402

# LAYERS
# Wires of the rerouted nets by metal, lower layers lighter.
WIRE_COLOURS = {"M1": 0x9ecae1, "M2": 0x6baed6, "M3": 0x4292c6, "M4": 0x2171b5,
                "M5": 0x08519c, "M6": 0xd94801, "M7": 0xa63603}
SEGMENT = re.compile(r"(?:ROUTED|NEW) (M\d) \( (-?\d+) (-?\d+)(?: \d+)? \) \( (-?\d+|\*) (-?\d+|\*)(?: \d+)? \)")


def read_wires(path, names):
    """Straight segments of the named nets' regular wiring, in microns."""
    wires = []
    scale = 1000.0
    current = None
    section = False
    with open(path, errors="replace") as handle:
        for line in handle:
            if line.startswith("UNITS"):
                scale = float(line.split()[3])
            elif line.startswith("NETS "):
                section = True
            elif line.startswith("END NETS"):
                section = False
            elif section:
                match = re.match(r"\s*- (\S+)", line)
                if match:
                    current = match.group(1) if match.group(1) in names else None
                if current:
                    for layer, x0, y0, x1, y1 in SEGMENT.findall(line):
                        x1 = x0 if x1 == "*" else x1
                        y1 = y0 if y1 == "*" else y1
                        wires.append((layer, int(x0) / scale, int(y0) / scale, int(x1) / scale, int(y1) / scale))
    return wires


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("touched")
    parser.add_argument("png")
    parser.add_argument("--title", default="")
    arguments = parser.parse_args()
    names = {line.split()[0] for line in open(arguments.touched) if line.strip()}
    die, components, _, _, nets = layout_image.read_layout(arguments.def_file)
    _, macros = readers.read_lefs(readers.kit_lefs())
    wires = read_wires(arguments.def_file, names)
    if not wires:
        raise readers.InputError(f"no wiring of the nets in {arguments.touched}")
    taken = set()
    with open(arguments.def_file) as handle:
        text = handle.read()
    # A spare group's tie net reaches every gate of the group; taken gates are those on
    # the other nets.
    for name in names - {name for name in names if name.endswith("_tie0")}:
        match = re.search(r"^\s*- " + re.escape(name) + r" (.*?)(?:\+|;)", text, re.M)
        if match:
            taken |= {cell for cell in re.findall(r"\( (spare_\S+) \S+ \)", match.group(1))}

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("eco")
    width, height = 900, 640
    scale = width / (die[2] - die[0])

    def layer(name, colour):
        index = layout.layer(db.LayerInfo(len(style), 0, name))
        style[len(style)] = (colour, colour)
        return top.shapes(index)
    style = {}
    outline = layer("die", 0xf4f4f4)
    outline.insert(db.DBox(*die))
    macro_shapes = layer("macros", 0xd0d0d0)
    cell_shapes = layer("cells", 0xe6e6e6)
    spare_shapes = layer("spares", 0x909090)
    taken_shapes = layer("taken", 0xe00000)
    for name, (master, x, y, _) in components.items():
        if master not in macros or readers.is_physical(master):
            continue
        w, h = macros[master].width, macros[master].height
        box = db.DBox(x, y, x + w, y + h)
        if name in taken:
            taken_shapes.insert(box.enlarged(db.DVector(0.6, 0.6)))
        elif name.startswith("spare_"):
            spare_shapes.insert(box)
        elif macros[master].height > 2:
            macro_shapes.insert(box)
        else:
            cell_shapes.insert(box)
    wire_layers = {metal: layer(metal, colour) for metal, colour in WIRE_COLOURS.items()}
    for metal, x0, y0, x1, y1 in wires:
        wire_layers.get(metal, wire_layers["M7"]).insert(
            db.DPath([db.DPoint(x0, y0), db.DPoint(x1, y1)], 0.6))
    captions = layer("captions", 0xffffff)
    if arguments.title:
        captions.insert(db.DText(arguments.title, db.DTrans(db.DVector(die[0], die[3] + 14 / scale))))

    layout_image.save(layout, style, db.DBox(die[0] - 4, die[1] - 4, die[2] + 4, die[3] + 30 / scale),
                      arguments.png, width, height)
    print(f"eco_image: {len(taken)} taken spare cells, {len(wires)} wire segments of {len(names)} nets")


if __name__ == "__main__":
    try:
        main()
    except readers.InputError as error:
        sys.exit(f"eco_image: {error}")
