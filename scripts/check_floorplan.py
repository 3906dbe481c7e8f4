#!/usr/bin/env python3
"""Hold a placed DEF and the flow's settings to the floorplan and scan targets of the plan."""

import argparse
import collections
import glob
import os
import re
import sys

# Starting utilization of each revision in percent, and what placement repair may add.
UTILIZATION = {"a": 52.0, "b": 56.0}
REPAIR_ALLOWANCE = 8.0
UTILIZATION_FLOOR = 2.0

SCAN_CHAINS = 16
SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
SUPPLY_LAYERS = ["M8", "M9"]
SIDE_LAYERS = {"M4", "M6"}

MACROS = {"fakeram7_128x64": 14, "fakeram_256x128": 6}
MACRO_ORIENTATIONS = {"N", "FN"}  # R0 and MY


# The outline, the macro row and the orientations are always checked.
CHECKS = ["keepouts", "utilization", "pins", "chains", "layers"]


class Finding(Exception):
    pass


# INPUTS

def settings_of(path, revision):
    """The flow's variables for one revision, as plain text after simple expansion."""
    values = {"REVISION": revision}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*(?:export\s+)?([A-Za-z0-9_]+)\s*[?:]?=\s*(.*?)\s*$", line)
            if match:
                values[match.group(1)] = match.group(2)

    def expand(text, depth=0):
        if depth > 8:
            return text
        return re.sub(r"\$\(([A-Za-z0-9_$()]+)\)", lambda m: expand(values.get(expand(m.group(1), depth + 1), ""), depth + 1), text)

    return {name: expand(value) for name, value in values.items()}


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        master = None
        with open(path, errors="replace") as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    master = words[1]
                elif words[:1] == ["SIZE"] and master:
                    sizes[master] = (float(words[1]), float(words[3]))
    return sizes


def kit_lefs(flow_home):
    lef = os.path.join(flow_home, "platforms", "asap7", "lef")
    paths = sorted(glob.glob(os.path.join(lef, "asap7sc7p5t_28_*_1x_220121a.lef")))
    paths += [os.path.join(lef, f"{name}.lef") for name in MACROS]
    missing = [path for path in paths if not os.path.isfile(path)]
    if missing or len(paths) < 3:
        raise Finding(f"kit LEF files missing: {missing or lef}")
    return paths


class Design:
    def __init__(self):
        self.scale = 1000.0
        self.die = None
        self.rows = []
        self.components = {}   # name: (master, status, x, y, orient)
        self.pins = {}         # name: (direction, layer, (x0, y0, x1, y1))
        self.nets = {}         # name: [(component or PIN, pin)]
        self.special_layers = collections.Counter()
        self.net_layers = collections.Counter()


def statements(text):
    for statement in text.split(";"):
        statement = statement.strip()
        if statement:
            yield statement


def read_def(path):
    if not os.path.isfile(path):
        raise Finding(f"{path}: no such file")
    with open(path, errors="replace") as handle:
        text = handle.read()
    design = Design()
    match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if match:
        design.scale = float(match.group(1))
    match = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not match:
        raise Finding(f"{path}: no DIEAREA")
    design.die = tuple(int(v) / design.scale for v in match.groups())
    for match in re.finditer(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
        x, y, count, _, step, _ = (int(v) for v in match.groups())
        design.rows.append((x / design.scale, y / design.scale, (x + count * step) / design.scale))

    def section(name):
        found = re.search(rf"^{name}\s+\d+\s*;(.*?)^END {name}", text, re.M | re.S)
        return found.group(1) if found else ""

    for statement in statements(section("COMPONENTS")):
        found = re.match(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", statement, re.S)
        if found:
            name, master, status, x, y, orient = found.groups()
            design.components[name] = (master, status, int(x) / design.scale, int(y) / design.scale, orient)
        else:
            found = re.match(r"-\s+(\S+)\s+(\S+)", statement)
            if found:
                design.components[found.group(1)] = (found.group(2), "UNPLACED", None, None, None)

    for statement in statements(section("PINS")):
        name = re.match(r"-\s+(\S+)", statement).group(1)
        direction = re.search(r"\+\s+DIRECTION\s+(\S+)", statement)
        layer = re.search(r"\+\s+LAYER\s+(\S+)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", statement)
        if "+ SPECIAL" in statement or "USE POWER" in statement or "USE GROUND" in statement:
            continue
        if not (layer and place):
            design.pins[name] = (direction.group(1) if direction else "", None, None)
            continue
        x0, y0, x1, y1 = (int(v) for v in layer.groups()[1:])
        px, py = int(place.group(1)), int(place.group(2))
        if place.group(3) in ("E", "W", "FE", "FW"):
            x0, y0, x1, y1 = y0, x0, y1, x1
        box = tuple(v / design.scale for v in (px + min(x0, x1), py + min(y0, y1), px + max(x0, x1), py + max(y0, y1)))
        design.pins[name] = (direction.group(1) if direction else "", layer.group(1), box)

    for statement in statements(section("NETS")):
        name = re.match(r"-\s+(\S+)", statement).group(1)
        design.nets[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+")[0])
        for layer in re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", statement):
            design.net_layers[layer] += 1
    for layer in re.findall(r"(?:ROUTED|NEW)\s+(M\d+|Pad)", section("SPECIALNETS")):
        design.special_layers[layer] += 1
    return design


# CHECKS

def floorplan_checks(design, settings, sizes, revision, report):
    core_margin = float(settings["CORE_MARGIN_UM"])
    core_width = float(settings["CORE_WIDTH_UM"])
    heights = {rev: float(settings[f"CORE_HEIGHT_UM_{rev}"]) for rev in UTILIZATION}
    core = (core_margin, core_margin, core_margin + core_width, core_margin + heights[revision])
    die = (0.0, 0.0, core[2] + core_margin, core[3] + core_margin)
    if any(abs(a - b) > 0.002 for a, b in zip(design.die, die)):
        report.fail("outline", f"die {design.die} differs from the settings' {die}")
    if heights["b"] >= heights["a"]:
        report.fail("outline", f"revision B's core ({heights['b']} um) is not lower than A's ({heights['a']} um)")
    report.note("outline", f"die {die[2]:.3f} x {die[3]:.3f} um, core {core_width:.3f} x {heights[revision]:.3f} um")

    # Macros
    macros = {name: part for name, part in design.components.items() if part[0] in MACROS}
    counts = collections.Counter(part[0] for part in macros.values())
    for master, wanted in MACROS.items():
        if counts[master] != wanted:
            report.fail("macros", f"{counts[master]} {master}, the plan has {wanted}")
    boxes = {}
    for name, (master, status, x, y, orient) in sorted(macros.items()):
        if x is None:
            report.fail("macros", f"{name} is not placed")
            continue
        if status != "FIXED":
            report.fail("macros", f"{name} is {status}, not FIXED")
        if orient not in MACRO_ORIENTATIONS:
            report.fail("orientation", f"{name} is {orient}; only R0 (N) and MY (FN) keep its pins on a vertical edge")
        width, height = sizes[master]
        boxes[name] = (x, y, x + width, y + height, orient)
    if not boxes:
        return core, {}
    row_bottom = min(box[1] for box in boxes.values())
    for name, box in boxes.items():
        if box[0] < core[0] - 0.001 or box[2] > core[2] + 0.001 or box[3] > core[3] + 0.001:
            report.fail("macros", f"{name} leaves the core")
    top = max(box[3] for box in boxes.values())
    if abs(top - core[3]) > 0.001:
        report.fail("macros", f"the macro row ends {core[3] - top:.3f} um below the core's top edge")
    names = sorted(boxes)
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            a, b = boxes[first], boxes[second]
            if a[0] < b[2] - 0.001 and b[0] < a[2] - 0.001 and a[1] < b[3] - 0.001 and b[1] < a[3] - 0.001:
                report.fail("macros", f"{first} overlaps {second}")

    # Each pin edge faces a channel of the planned width with a partner facing back.
    # One channel, the table's second, also takes the row's spare width.
    channel = float(settings["MACRO_CHANNEL_UM"])
    columns = sorted({(round(box[0], 3), round(box[2], 3), box[4]) for box in boxes.values()})
    pairs = [c for c in columns if c[2] == "FN"]
    spare = (core[2] - core[0]) - sum(c[1] - c[0] for c in columns) - channel * len(pairs)
    wide = []
    for left, right, orient in pairs:
        gaps = [c[0] - right for c in columns if c[2] == "N" and c[0] - right > -0.001]
        width = min(gaps) if gaps else None
        if width is None or width < channel - 0.01:
            report.fail("channels", f"the mirrored column at x {left:.3f} has no R0 column {channel} um east of it")
        elif abs(width - channel) > 0.01:
            wide.append((left, width))
    if len(wide) > 1 or any(abs(width - channel - spare) > 0.01 for left, width in wide):
        report.fail("channels", "channels wider than planned: " + ", ".join(f"{width:.3f} um east of the column at x {left:.3f}" for left, width in wide) + f", where only one may take the row's spare {spare:.3f} um")
    report.note("macro row", f"{len(boxes)} macros, row bottom at {row_bottom:.3f} um, band {row_bottom - core[1]:.3f} um high")
    return core, boxes


def keepout_checks(design, sizes, boxes, settings, report):
    halo_x = float(settings["MACRO_ROWS_HALO_X"])
    halo_y = float(settings["MACRO_ROWS_HALO_Y"])
    crowded = []
    for name, (master, status, x, y, orient) in design.components.items():
        if master in MACROS or x is None or master not in sizes:
            continue
        width, height = sizes[master]
        for box in boxes.values():
            if x < box[2] + halo_x - 0.001 and box[0] - halo_x + 0.001 < x + width and y < box[3] + halo_y - 0.001 and box[1] - halo_y + 0.001 < y + height:
                crowded.append(name)
                break
    if crowded:
        report.fail("keep-outs", f"{len(crowded)} cells inside a macro's keep-out, such as {crowded[0]}")


# A starting utilization that misses its target stands in signoff/pending as the row
# check-util-REVISION with its figure. Placement repair is then judged from that figure.
def listed_start(pending, revision):
    key = f"check-util-{revision}"
    try:
        handle = open(pending)
    except FileNotFoundError:
        return None, None
    with handle:
        for line in handle:
            fields = line.split(None, 1)
            if fields and fields[0] == key:
                match = re.search(r"starting utilization (\d+(?:\.\d+)?)%", line)
                if not match:
                    raise Finding(f"{pending}: row {key} gives no starting utilization")
                return key, float(match.group(1))
    return None, None


def utilization_checks(design, sizes, core, boxes, revision, pending, report):
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    macro_area = sum((box[2] - box[0]) * (box[3] - box[1]) for box in boxes.values())
    cells = [(master, x, y) for master, status, x, y, orient in design.components.values()
             if master not in MACROS and not master.startswith(("FILLER", "DECAP"))]
    unknown = sorted({master for master, _, _ in cells if master not in sizes})
    if unknown:
        report.fail("utilization", f"no LEF size for {unknown[:3]}")
        return
    area = sum(sizes[master][0] * sizes[master][1] for master, _, _ in cells)
    percent = 100.0 * area / (core_area - macro_area)
    target = UTILIZATION[revision]
    report.note("utilization", f"{percent:.1f}% ({area:.0f} um2 of cells over {core_area - macro_area:.0f} um2), revision {revision.upper()} starts at {target:.0f}%")
    if percent < target - UTILIZATION_FLOOR:
        report.fail("utilization", f"{percent:.1f}% is below the starting {target:.0f}%, so the outline is too large for the cells")
    row, start = listed_start(pending, revision)
    if row is not None:
        if percent > start + REPAIR_ALLOWANCE:
            report.fail("utilization", f"{percent:.1f}% is over {start + REPAIR_ALLOWANCE:.1f}%, more than placement repair adds to the listed start of {start:.1f}%")
        elif percent > target + REPAIR_ALLOWANCE:
            report.pending("utilization", f"{percent:.1f}% is over {target + REPAIR_ALLOWANCE:.0f}%, since the start misses its target ({row} in {pending}, {start:.1f}%)")
    elif percent > target + REPAIR_ALLOWANCE:
        report.fail("utilization", f"{percent:.1f}% is over {target + REPAIR_ALLOWANCE:.0f}%, more than placement repair adds to the start")

    # Band density: cells under the macro row over the band's area.
    if boxes:
        bottom = min(box[1] for box in boxes.values())
        band = sum(sizes[master][0] * sizes[master][1] for master, x, y in cells if y is not None and y < bottom)
        band_area = (core[2] - core[0]) * (bottom - core[1])
        north = area - band
        report.note("band", f"band {100.0 * band / band_area:.1f}% dense ({band:.0f} of {band_area:.0f} um2), {north:.0f} um2 of cells in the channels and the row's spare width")


def pin_checks(design, settings, boxes, report):
    die = design.die
    heights = {rev: float(settings[f"CORE_HEIGHT_UM_{rev}"]) for rev in UTILIZATION}
    margin = float(settings["CORE_MARGIN_UM"])
    macro_height = max((box[3] - box[1] for box in boxes.values()), default=0.0)
    band_top = margin + min(heights.values()) - macro_height
    sides = collections.defaultdict(list)
    for name, (direction, layer, box) in design.pins.items():
        if box is None:
            report.fail("pins", f"{name} is not placed")
            continue
        x0, y0, x1, y1 = box
        edge = {abs(y1 - die[3]) < 0.01: "north", abs(y0 - die[1]) < 0.01: "south",
                abs(x0 - die[0]) < 0.01: "west", abs(x1 - die[2]) < 0.01: "east"}.get(True, "inside")
        sides[edge].append(name)
        wanted = ("west" if name.startswith("s_axis_") else "east" if name.startswith("m_axis_") else "south")
        if edge != wanted:
            report.fail("pin sides", f"{name} is on the {edge} edge, the plan puts it on the {wanted}")
        if edge in ("west", "east"):
            if layer not in SIDE_LAYERS:
                report.fail("pin sides", f"{name} is on {layer}, not M4 or M6")
            if y1 > band_top + 0.001:
                report.fail("pin sides", f"{name} reaches {y1:.3f} um, above revision B's band ({band_top:.3f} um)")
    report.note("pins", ", ".join(f"{len(sides[side])} {side}" for side in ("west", "east", "south", "north")))
    if sides["north"]:
        report.fail("pin sides", f"{len(sides['north'])} pins on the north edge, such as {sides['north'][0]}")


def chain_checks(design, report):
    """Trace the chains from scan_in through SI and QN, and each flop's clock to its port."""
    scan = {name for name, part in design.components.items() if part[0].startswith("SDFH")}
    if not scan:
        report.fail("scan", "no scan flops")
        return
    pins_of = collections.defaultdict(dict)   # component: pin: net
    for net, members in design.nets.items():
        for component, pin in members:
            pins_of[component][pin] = net
    ports_on = collections.defaultdict(list)
    for net, members in design.nets.items():
        for component, pin in members:
            if component == "PIN":
                ports_on[net].append(pin)
    outputs = {"Y", "QN", "GCLK", "Q"}

    def driver(net):
        for component, pin in design.nets.get(net, []):
            if component != "PIN" and pin in outputs:
                return component, pin
        return None

    def clock_port(net):
        for _ in range(64):
            if ports_on[net]:
                return ports_on[net][0]
            found = driver(net)
            if not found:
                return None
            component, pin = found
            master = design.components[component][0]
            if master.startswith("ICG"):
                net = pins_of[component].get("CLK")
            elif master.startswith("BUF"):
                net = pins_of[component].get("A")
            else:
                return None
        return None

    domain = {flop: clock_port(pins_of[flop].get("CLK")) for flop in scan}
    loads = collections.defaultdict(list)
    for net, members in design.nets.items():
        for component, pin in members:
            if component in scan and pin == "SI":
                loads[net].append(component)

    def follow(net):
        """The SI pins that a net reaches through buffers, and the net that reaches them."""
        start, queue, found = net, [net], []
        for _ in range(4096):
            if not queue:
                break
            net = queue.pop(0)
            if loads[net]:
                found.append(net)
                continue
            for component, pin in design.nets.get(net, []):
                if component != "PIN" and pin == "A" and design.components[component][0].startswith(("BUF", "INV", "HB")):
                    queue.append(pins_of[component].get("Y"))
        return found[0] if len(found) == 1 else (start if not found else found)

    def reaches_port(net, port):
        queue = [net]
        for _ in range(64):
            if not queue:
                return False
            net = queue.pop(0)
            if port in ports_on.get(net, []):
                return True
            for component, pin in design.nets.get(net, []):
                if component != "PIN" and pin == "A" and design.components[component][0].startswith(("BUF", "INV", "HB")):
                    queue.append(pins_of[component].get("Y"))
        return False

    seen = set()
    counted = 0
    for chain in range(SCAN_CHAINS):
        port = f"scan_in[{chain}]"
        nets = [net for net, members in design.nets.items() if ("PIN", port) in members]
        if not nets:
            report.fail("chains", f"{port} drives nothing")
            continue
        net = follow(nets[0])
        members = []
        while isinstance(net, str) and loads[net]:
            if len(loads[net]) != 1:
                report.fail("chains", f"chain {chain} forks at net {net}")
                break
            flop = loads[net][0]
            if flop in seen:
                report.fail("chains", f"chain {chain} meets {flop} twice")
                break
            seen.add(flop)
            members.append(flop)
            net = follow(pins_of[flop].get("QN"))
        if isinstance(net, list):
            report.fail("chains", f"chain {chain} forks after {members[-1] if members else port}")
            continue
        if not reaches_port(net, f"scan_out[{chain}]"):
            report.fail("chains", f"chain {chain} ends on {members[-1] if members else port}, not at scan_out[{chain}]")
        clocks = collections.Counter(domain[flop] for flop in members)
        wanted = "cfg_clk" if chain == SCAN_CHAINS - 1 else "clk"
        if set(clocks) != {wanted}:
            report.fail("chains", f"chain {chain} holds registers of {dict(clocks)}, the plan gives it {wanted} alone")
        counted += 1 if members else 0
    missing = scan - seen
    if missing:
        report.fail("chains", f"{len(missing)} scan flops on no chain, such as {sorted(missing)[0]}")
    unclocked = [flop for flop, port in domain.items() if port not in ("clk", "cfg_clk")]
    if unclocked:
        report.fail("chains", f"{len(unclocked)} scan flops with no clock port, such as {unclocked[0]}")
    report.note("chains", f"{counted} chains over {len(seen)} of {len(scan)} scan flops")


def layer_checks(design, settings, report):
    low, high = settings.get("MIN_ROUTING_LAYER", ""), settings.get("MAX_ROUTING_LAYER", "")
    if low not in SIGNAL_LAYERS or high not in SIGNAL_LAYERS:
        report.fail("layers", f"signal routing from {low or '?'} to {high or '?'} leaves M1 to M7")
    for layer in SUPPLY_LAYERS:
        if design.special_layers[layer] == 0:
            report.fail("layers", f"no supply straps on {layer}")
    for layer, count in design.net_layers.items():
        if layer not in SIGNAL_LAYERS:
            report.fail("layers", f"{count} signal wires on {layer}")


class Report:
    def __init__(self):
        self.failures = []
        self.open_items = []

    def fail(self, check, text):
        self.failures.append((check, text))
        print(f"FAIL {check}: {text}")

    def pending(self, check, text):
        self.open_items.append((check, text))
        print(f"PENDING {check}: {text}")

    def note(self, check, text):
        print(f"     {check}: {text}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", nargs="?", help="placed DEF")
    parser.add_argument("--def", dest="def_option", help="placed DEF, as the positional argument")
    parser.add_argument("--revision", choices=sorted(UTILIZATION), required=True)
    parser.add_argument("--config", default="flow/config.mk", help="the flow's settings")
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    parser.add_argument("--checks", default=",".join(CHECKS), help=f"some of {','.join(CHECKS)}")
    parser.add_argument("--pending", default="signoff/pending", help="open items with their figures")
    args = parser.parse_args()
    args.def_file = args.def_option or args.def_file
    if not args.def_file:
        parser.error("name the placed DEF")
    chosen = args.checks.split(",")
    unknown = [name for name in chosen if name not in CHECKS]
    if unknown:
        parser.error(f"unknown checks {unknown}")

    report = Report()
    try:
        settings = settings_of(args.config, args.revision)
        sizes = lef_sizes(kit_lefs(args.flow_home))
        design = read_def(args.def_file)
        core, boxes = floorplan_checks(design, settings, sizes, args.revision, report)
        if "keepouts" in chosen:
            keepout_checks(design, sizes, boxes, settings, report)
        if "utilization" in chosen:
            utilization_checks(design, sizes, core, boxes, args.revision, args.pending, report)
        if "pins" in chosen:
            pin_checks(design, settings, boxes, report)
        if "chains" in chosen:
            chain_checks(design, report)
        if "layers" in chosen:
            layer_checks(design, settings, report)
    except (Finding, OSError, KeyError, ValueError) as error:
        print(f"FAIL input: {error}")
        return 1
    if report.failures:
        print(f"FLOORPLAN CHECK FAIL: {len(report.failures)} findings")
        return 1
    if report.open_items:
        print(f"FLOORPLAN CHECK OPEN: {len(report.open_items)} findings pending, not signed off")
        return 0
    print("FLOORPLAN CHECK PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
