#!/usr/bin/env python3
"""Clock-gated share of the registers in a flat netlist, with cells and registers by unit."""

import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import readers  # noqa: E402

OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "H", "L", "CON", "SN", "rd_out"}
REGISTER = re.compile(r"^(DFF|SDF|ASYNC_DFF)")
GATE = re.compile(r"^ICG")
CLOCK_PORTS = ("clk", "cfg_clk")
INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)")


def split_nets(text):
    text = text.strip()
    if text.startswith("{"):
        return [part.strip() for part in text[1:-1].split(",") if part.strip()]
    return [text] if text else []


def read_cells(path):
    """Cells of the top module as (name, master, {pin: [nets]})."""
    text = readers.read_text(path)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    modules = re.findall(r"\bmodule\s+(\S+?)\s*\(.*?\)\s*;(.*?)\bendmodule\b", text, re.S)
    if len(modules) != 1:
        raise readers.InputError(f"{path}: {len(modules)} modules, a flat netlist has one")
    cells = []
    for statement in modules[0][1].split(";"):
        statement = statement.strip()
        first = statement.split(None, 1)[0] if statement else ""
        if not statement or first in ("input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1") \
                or statement.startswith(")"):
            continue
        match = INSTANCE.match(statement)
        if not match:
            raise readers.InputError(f"{path}: statement not understood: {statement[:80]}")
        master, name, body = match.groups()
        pins = {pin: split_nets(nets) for pin, nets in CONNECTION.findall(body)}
        if not pins:
            raise readers.InputError(f"{path}: cell {name} has no connections")
        if not readers.is_physical(master):
            cells.append((readers.plain_name(name), master, pins))
    if not cells:
        raise readers.InputError(f"{path}: no cells")
    return cells


def unit_of(name):
    return name.split(".", 1)[0] if "." in name else "(top)"


def group_of(name):
    name = re.sub(r"\$_\w+$", "", name)
    return re.sub(r"\[\d+\]", "", name)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="flat Verilog netlist (synthesized or from layout)")
    parser.add_argument("--least", type=float, help="fail below this gated share of the clk registers, percent")
    parser.add_argument("--groups", type=int, default=32, help="list ungated register groups of this many bits or more")
    args = parser.parse_args()

    try:
        cells = read_cells(args.netlist)
    except readers.InputError as error:
        print(f"gating report: {error}")
        return 2

    drivers = {}
    readers_of = collections.defaultdict(list)
    for index, (name, master, pins) in enumerate(cells):
        for pin, nets in pins.items():
            for net in nets:
                if pin in OUTPUT_PINS:
                    drivers[net] = (index, pin)
                else:
                    readers_of[net].append(index)

    # CLOCK OF EACH REGISTER
    def clock_root(net):
        gated = False
        for _ in range(64):
            if net in CLOCK_PORTS:
                return net, gated
            if net not in drivers:
                return None, gated
            index, _ = drivers[net]
            name, master, pins = cells[index]
            if GATE.match(master):
                gated = True
                net = pins["CLK"][0]
            elif re.match(r"^(BUF|INV|CKINV|HB)", master):
                net = pins["A"][0]
            else:
                return None, gated
        return None, gated

    registers = [index for index, (_, master, _) in enumerate(cells) if REGISTER.match(master)]
    if not registers:
        print(f"gating report: {args.netlist}: no registers")
        return 2
    by_clock = collections.Counter()
    gated_by_clock = collections.Counter()
    ungated_groups = collections.Counter()
    for index in registers:
        name, master, pins = cells[index]
        if "CLK" not in pins:
            print(f"gating report: register {name} ({master}) has no CLK pin")
            return 2
        root, gated = clock_root(pins["CLK"][0])
        if root is None:
            print(f"gating report: the clock of register {name} comes from no clock port")
            return 2
        by_clock[root] += 1
        if gated:
            gated_by_clock[root] += 1
        else:
            ungated_groups[(root, group_of(name))] += 1

    # CELLS BY UNIT
    # A cell without a unit in its name counts to the unit of the nearest register, gate
    # or macro that reads it, which is where flat synthesis took it from.
    # A gate that synthesis added counts to the unit of the registers behind it.
    unit = {}
    frontier = []
    for index, (name, master, pins) in enumerate(cells):
        if GATE.match(master) and "." not in name:
            behind = collections.Counter()
            queue = list(pins.get("GCLK", []))
            for _ in range(16):
                following = []
                for net in queue:
                    for reader in readers_of[net]:
                        reader_name, reader_master, reader_pins = cells[reader]
                        if re.match(r"^(BUF|INV|CKINV|HB)", reader_master):
                            following += reader_pins.get("Y", [])
                        elif REGISTER.match(reader_master):
                            behind[unit_of(reader_name)] += 1
                queue = following
            unit[index] = min(behind, key=lambda key: (-behind[key], key)) if behind else "(top)"
            frontier.append(index)
        elif REGISTER.match(master) or GATE.match(master) or readers.is_macro(master) or "." in name:
            unit[index] = unit_of(name)
            frontier.append(index)
    while frontier:
        reached = {}
        for index in frontier:
            for pin, nets in cells[index][2].items():
                if pin in OUTPUT_PINS:
                    continue
                for net in nets:
                    if net in drivers:
                        source = drivers[net][0]
                        if source not in unit:
                            reached[source] = min(reached.get(source, unit[index]), unit[index])
        unit.update(reached)
        frontier = sorted(reached)
    units = collections.defaultdict(lambda: [0, 0, 0, 0])
    for index, (name, master, _) in enumerate(cells):
        row = units[unit.get(index, "(ports, ties)")]
        row[0] += 1
        if REGISTER.match(master):
            row[1] += 1
            if clock_root(cells[index][2]["CLK"][0])[1]:
                row[2] += 1
        if GATE.match(master):
            row[3] += 1

    print(f"{'unit':24s} {'cells':>8s} {'registers':>10s} {'gated':>8s} {'gates':>6s}")
    for name in sorted(units):
        cells_count, register_count, gated_count, gate_count = units[name]
        print(f"{name:24s} {cells_count:8d} {register_count:10d} {gated_count:8d} {gate_count:6d}")
    total = [sum(row[i] for row in units.values()) for i in range(4)]
    print(f"{'total':24s} {total[0]:8d} {total[1]:10d} {total[2]:8d} {total[3]:6d}")
    print()
    for clock in sorted(by_clock):
        share = 100.0 * gated_by_clock[clock] / by_clock[clock]
        print(f"clock {clock}: {by_clock[clock]} registers, {gated_by_clock[clock]} behind a clock gate ({share:.1f}%)")
    overall = 100.0 * sum(gated_by_clock.values()) / len(registers)
    print(f"gated share: {overall:.1f}% of {len(registers)} registers")
    print()
    print(f"ungated groups of {args.groups} bits or more:")
    for (clock, group), bits in sorted(ungated_groups.items(), key=lambda item: (-item[1], item[0])):
        if bits >= args.groups:
            print(f"  {bits:6d}  {clock:8s} {group}")

    if args.least is not None:
        clk_share = 100.0 * gated_by_clock["clk"] / by_clock["clk"] if by_clock["clk"] else 0.0
        if clk_share < args.least:
            print(f"FAIL gated share of clk registers {clk_share:.1f}% is below {args.least}%")
            return 1
        print(f"PASS gated share of clk registers {clk_share:.1f}% (at least {args.least}%)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
