#!/usr/bin/env python3
"""Write the integration notes' tables from the final layouts and their hand-off views."""

import argparse
import csv
import os
import re
import sys
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import readers  # noqa: E402
import scan_flush  # noqa: E402

EDGES = ("west", "east", "south", "north")
CORNERS = ("SS", "TT", "FF")
MODES = ("func", "shift")


def list_table(title, header, rows, widths=None):
    lines = [f".. list-table:: {title}", "   :header-rows: 1"]
    if widths:
        lines.append(f"   :widths: {' '.join(str(width) for width in widths)}")
    lines.append("")
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}".rstrip())
        lines += [f"     - {cell}".rstrip() for cell in row[1:]]
    return "\n".join(lines) + "\n"


def rows_extent(layout):
    x0 = min(row[1] for row in layout.rows)
    y0 = min(row[2] for row in layout.rows)
    x1 = max(row[1] + row[3] * row[5] for row in layout.rows)
    top = max(row[2] for row in layout.rows)
    height = min(row[2] for row in layout.rows if row[2] > y0) - y0
    return x0, y0, x1, top + height


def edge_of(pin, die):
    x0, y0, x1, y1 = pin.bbox()
    if y1 >= die[3] - 1e-4:
        return "north"
    if x0 <= die[0] + 1e-4:
        return "west"
    if x1 >= die[2] - 1e-4:
        return "east"
    if y0 <= die[1] + 1e-4:
        return "south"
    return "inside"


def along(edge, pin):
    x0, y0, x1, y1 = pin.bbox()
    return (x0 + x1) / 2 if edge in ("south", "north") else (y0 + y1) / 2


# OUTLINE

def outline(revisions, run):
    header = ["item"] + [f"revision {name.upper()}" for name in revisions]
    rows = {key: [] for key in ("die", "core", "band", "row", "macros", "pins")}
    for layout in (entry["def"] for entry in revisions.values()):
        die = layout.die
        core = rows_extent(layout)
        macros = sorted((c for c in layout.components if readers.is_macro(c[1])), key=lambda c: c[4])
        bottom = macros[0][4]
        rows["die"].append(f"{die[2] - die[0]:.3f} x {die[3] - die[1]:.3f}")
        rows["core"].append(f"{core[2] - core[0]:.3f} x {core[3] - core[1]:.3f} at ({core[0]:.2f}, {core[1]:.2f})")
        rows["band"].append(f"{bottom - core[1]:.2f}")
        rows["row"].append(f"{bottom:.2f} to {core[3]:.2f}")
        counts = {}
        for component in macros:
            counts[component[1]] = counts.get(component[1], 0) + 1
        rows["macros"].append(", ".join(f"{count} {master}" for master, count in sorted(counts.items())))
        sides = {edge: 0 for edge in EDGES}
        for pin in layout.pins.values():
            if not pin.supply():
                sides[edge_of(pin, die)] = sides.get(edge_of(pin, die), 0) + 1
        rows["pins"].append(", ".join(f"{sides[edge]} {edge}" for edge in EDGES))
    labels = {"die": "die, um", "core": "core, um", "band": "logic band below the macro row, um high",
              "row": "macro row, y in um", "macros": "macros", "pins": "signal pins"}
    return list_table(f"Outline of the run {run} layouts", header,
                      [[labels[key]] + values for key, values in rows.items()], [30, 35, 35])


# PINS BY EDGE

def pin_groups(layout):
    groups = {}
    for name, pin in layout.pins.items():
        if pin.supply():
            continue
        edge = edge_of(pin, layout.die)
        base = name.split("[")[0]
        group = groups.setdefault((edge, base), {"bits": [], "layers": set(), "at": [], "direction": pin.direction})
        if "[" in name:
            group["bits"].append(int(name.split("[")[1].rstrip("]")))
        group["layers"].update(shape[0] for shape in pin.shapes)
        group["at"].append(along(edge, pin))
    return groups


def pins(revisions, run):
    first = next(iter(revisions.values()))["def"]
    rows = []
    for (edge, base), group in sorted(pin_groups(first).items(),
                                      key=lambda item: (EDGES.index(item[0][0]) if item[0][0] in EDGES else 9,
                                                        min(item[1]["at"]))):
        bits = group["bits"]
        name = f"``{base}[{max(bits)}:{min(bits)}]``" if bits else f"``{base}``"
        place = f"{min(group['at']):.3f}" if len(group["at"]) == 1 else \
            f"{min(group['at']):.3f} to {max(group['at']):.3f}"
        rows.append([edge, name, group["direction"].lower(), str(len(group["at"])),
                     ", ".join(sorted(group["layers"])), place])
    text = list_table(f"Signal pins by edge, run {run} layouts", ["edge", "port", "direction", "pins", "layers",
                      "centre along the edge, um"], rows, [10, 30, 12, 8, 12, 28])

    # Revision B's pins against A's, shape by shape.
    reference = {name: sorted(pin.shapes) for name, pin in first.pins.items() if not pin.supply()}
    for label, entry in list(revisions.items())[1:]:
        other = {name: sorted(pin.shapes) for name, pin in entry["def"].pins.items() if not pin.supply()}
        moved = sorted(name for name in set(reference) | set(other) if reference.get(name) != other.get(name))
        if moved:
            text += f"\nIn revision {label.upper()}, {len(moved)} pins differ from these: {', '.join(moved[:20])}.\n"
        else:
            text += (f"\nEvery signal pin of revision {label.upper()} has the same name, layer and shape as in "
                     f"revision {next(iter(revisions)).upper()}.\n")
    return text


# SUPPLY STRAPS AND FEED POINTS

def straps(pin):
    centres = sorted({round((shape[1] + shape[3]) / 2, 3) for shape in pin.shapes})
    widths = {round(shape[3] - shape[1], 3) for shape in pin.shapes}
    layers = {shape[0] for shape in pin.shapes}
    pitch = {round(b - a, 3) for a, b in zip(centres, centres[1:])}
    return centres, widths, layers, pitch


def series(values, name):
    """'a + bn (n = 0 to k)' for evenly spaced values, else the list."""
    steps = {round(b - a, 3) for a, b in zip(values, values[1:])}
    if len(values) > 2 and len(steps) == 1:
        return f"{values[0]:g} + {steps.pop():g}{name} ({name} = 0 to {len(values) - 1})"
    return ", ".join(f"{value:g}" for value in values)


def bumps(points):
    """Bump centres from feed points that come in threes along a strap."""
    xs = sorted({point[1] for point in points})
    ys = sorted({point[2] for point in points})
    rows = [ys[at:at + 3] for at in range(0, len(ys), 3)]
    if len(ys) % 3 or any(len(row) != 3 or round(row[1] - row[0], 3) != round(row[2] - row[1], 3) for row in rows):
        return f"x {series(xs, 'i')}; y {series(ys, 'j')}"
    spread = round(rows[0][1] - rows[0][0], 3)
    return f"x {series(xs, 'i')}; y {series([row[1] for row in rows], 'j')}; three points {spread:g} um apart in y"


def supplies(revisions, run, configs):
    rows = []
    for label, entry in revisions.items():
        layout = entry["def"]
        sources = tomllib.load(open(configs[label], "rb")).get("power", {}).get("sources", {})
        for net in ("VDD", "VSS"):
            centres, widths, layers, pitch = straps(layout.pins[net])
            points = sources.get(net, [])
            layer = ", ".join(sorted({point[0] for point in points}))
            rows.append([label.upper(), net, f"{len(centres)} on {', '.join(sorted(layers))}, "
                         f"{'/'.join(f'{width:g}' for width in sorted(widths))} um wide, x = {centres[0]:g} + "
                         f"{'/'.join(f'{step:g}' for step in sorted(pitch))}i",
                         f"{len(points)} on {layer}, bumps at {bumps(points)}" if points else "none"])
    return list_table(f"Supply straps and the feed points of the drop figures, run {run}",
                      ["revision", "net", "straps (supply pins, um)", "feed points (um)"], rows, [10, 8, 32, 50])


# CLOCK ARRIVALS

def arrivals(revisions, run):
    header = ["revision", "corner"] + [f"``{clock}``, {mode}" for mode in MODES for clock in ("clk", "cfg_clk")]
    rows = []
    for label, entry in revisions.items():
        for corner in CORNERS:
            row = [label.upper(), corner]
            for mode in MODES:
                text = readers.read_text(os.path.join(entry["handoff"], f"{entry['name']}.{mode}.{corner}.sdc"))
                found = dict(re.findall(r"^# Port delays of (\S+) count from its edge at the pin, ([0-9.]+) ps",
                                        text, re.M))
                row += [found.get(clock, "-") for clock in ("clk", "cfg_clk")]
            rows.append(row)
    return list_table(f"Mean clock arrival at the registers from the clock pin (ps), run {run} layouts",
                      header, rows)


# SCAN CHAINS

def chains(revisions, run):
    lengths = {label: scan_flush.read_chains(entry["chains"]) for label, entry in revisions.items()}
    first = next(iter(lengths.values()))

    # Neighbouring chains of one clock and length share a row.
    groups = []
    for index, chain in enumerate(first):
        key = (chain["domain"], tuple(lengths[label][index]["length"] for label in lengths))
        if groups and groups[-1][0] == key:
            groups[-1][2] = chain["index"]
        else:
            groups.append([key, chain["index"], chain["index"]])
    rows = []
    for (domain, counts), low, high in groups:
        chains_text = str(low) if low == high else f"{low} to {high}"
        ports = f"``scan_in[{low}]`` to ``scan_out[{low}]``" if low == high else "``scan_in[i]`` to ``scan_out[i]``"
        each = "" if low == high else " each"
        rows.append([chains_text, ports, f"``{domain}``"] + [f"{count:,}{each}" for count in counts])
    totals = [f"{sum(chain['length'] for chain in lengths[label]):,}" for label in lengths]
    rows.append(["all", "", ""] + totals)
    header = ["chains", "scan ports", "clock"] + [f"registers, {label.upper()}" for label in lengths]
    return list_table(f"Scan chains, run {run} layouts", header, rows)


# POWER

def power(revisions, run, figures):
    rows = []
    for label, entry in revisions.items():
        func = figures.get((f"kuskokwim_scp_{label}", "power_mw"))
        func = f"{float(func):.1f}" if func else "-"
        report = os.path.join(entry["work"], f"{entry['name']}.shift.TT.power.rpt")
        total = re.search(r"^Total\s+\S+\s+\S+\s+\S+\s+(\S+)", readers.read_text(report), re.M)
        shift = f"{float(total.group(1)) * 1e3:.1f}" if total else "-"
        rows.append([label.upper(), func, shift])
    return list_table(f"Power at TT (mW, estimates), run {run} layouts",
                      ["revision", "func, sustained workload", "shift, 100 MHz, nets toggling in half the cycles"],
                      rows, [20, 40, 40])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--revision", nargs=2, action="append", metavar=("NAME", "BUILD"), required=True,
                        help="a revision and its build folder, A first")
    parser.add_argument("--run", required=True, help="the run that made the layouts")
    parser.add_argument("--figures", default="runs/signoff.csv", help="sign-off figures of that run")
    parser.add_argument("--out", required=True, help="folder of the generated tables")
    args = parser.parse_args()

    revisions = {}
    configs = {}
    try:
        for name, build in args.revision:
            stem = f"kuskokwim_scp_{name}"
            revisions[name] = {"name": stem, "def": readers.read_def(os.path.join(build, "final.def")),
                               "chains": os.path.join(build, "scan_chains.txt"),
                               "handoff": os.path.join(build, "handoff"), "work": os.path.join(build, "handoff_work")}
            configs[name] = f"signoff/{stem}.toml"
        with open(args.figures) as handle:
            figures = {(row["name"], row["figure"]): row["value"] for row in csv.DictReader(handle)}
        tables = {"outline": outline(revisions, args.run), "pins": pins(revisions, args.run),
                  "supplies": supplies(revisions, args.run, configs), "arrivals": arrivals(revisions, args.run),
                  "chains": chains(revisions, args.run), "power": power(revisions, args.run, figures)}
    except (readers.InputError, OSError) as error:
        print(f"integration_tables: {error}")
        return 2

    os.makedirs(args.out, exist_ok=True)
    for name, text in tables.items():
        with open(os.path.join(args.out, f"{name}.inc"), "w") as handle:
            handle.write(text)
    print(f"integration_tables: {len(tables)} tables in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
