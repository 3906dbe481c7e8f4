#!/usr/bin/env python3
"""Write the [power] feed points of a sign-off configuration from the chip's bump grid."""

import argparse
import math
import re
import sys

PITCH = 40.0          # each rail's bump pitch, both ways
RAIL_OFFSET = 20.0    # VDD lies this far east of VSS
STRAP_PITCH = 8.0     # M9 pair pitch
STRAP_OFFSETS = {"VDD": 1.30, "VSS": 5.30}
PAD_POINTS = (-3.0, 0.0, 3.0)


def grid(core):
    """Bump centres per rail: as many columns and rows as fit the core, centred on it."""
    x0, y0, x1, y1 = core
    sites = int(math.floor((x1 - x0) / RAIL_OFFSET + 1e-9)) + 1
    while sites > 1 and (sites - 1) * RAIL_OFFSET > x1 - x0 - 2 * STRAP_OFFSETS["VSS"]:
        sites -= 1
    start = (x0 + x1) / 2 - (sites - 1) * RAIL_OFFSET / 2
    phase = x0 + STRAP_OFFSETS["VSS"]
    start = phase + STRAP_PITCH * round((start - phase) / STRAP_PITCH)
    columns = {"VSS": [], "VDD": []}
    for index in range(sites):
        columns["VSS" if index % 2 == 0 else "VDD"].append(round(start + index * RAIL_OFFSET, 3))
    reach = max(PAD_POINTS)
    rows = int(math.floor((y1 - y0 - 2 * reach) / PITCH + 1e-9)) + 1
    centre = (y0 + y1) / 2
    ys = [round(centre + (index - (rows - 1) / 2) * PITCH, 3) for index in range(rows)]
    for net, xs in columns.items():
        for x in xs:
            on_strap = (x - x0 - STRAP_OFFSETS[net]) / STRAP_PITCH
            if abs(on_strap - round(on_strap)) > 1e-6 or not x0 <= x <= x1:
                raise ValueError(f"{net} bump at x = {x} misses its M9 strap")
    for y in ys:
        if y - reach < y0 or y + reach > y1:
            raise ValueError(f"bump row at y = {y} leaves the core")
    return columns, ys


def section(columns, ys):
    lines = ["[power]"]
    for net in ("VDD", "VSS"):
        lines.append(f"sources.{net} = [")
        for x in columns[net]:
            for y in ys:
                points = ", ".join(f'["M9", {x:g}, {round(y + d, 3):g}]' for d in PAD_POINTS)
                lines.append(f"    {points},")
        lines.append("]")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("toml", help="sign-off configuration whose [power] section is written")
    parser.add_argument("--core", nargs=4, type=float, required=True, metavar=("X0", "Y0", "X1", "Y1"),
                        help="core area in um")
    args = parser.parse_args()
    try:
        columns, ys = grid(args.core)
    except ValueError as error:
        print(f"bump grid: {error}")
        return 1
    with open(args.toml) as handle:
        text = handle.read()
    head, found, _ = text.partition("\n[power]\n")
    if not found:
        print(f"bump grid: {args.toml} has no [power] section")
        return 1
    with open(args.toml, "w") as handle:
        handle.write(head + "\n" + section(columns, ys))
    print(f"{args.toml}: VDD at x = {columns['VDD']}, VSS at x = {columns['VSS']}, rows at y = {ys}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
