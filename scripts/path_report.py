#!/usr/bin/env python3
"""Worst setup and hold paths of one level, and its worst slack by unit and path type, from a sign-off run's timing reports."""

import argparse
import math
import os
import re
import sys
import textwrap

SETUP_CORNER = "SS"
HOLD_CORNER = "FF"
HEAD_ROWS = 3
TAIL_ROWS = 4
NUMBER = re.compile(r"^-?\d+(\.\d+)?$")
PIN_ROW = re.compile(r"^(\S+) \(([^()]+)\)$")
SLACK_ROW = re.compile(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)\s*$")
DASHES = re.compile(r"^-{20,}$")


class ReportError(Exception):
    """A report or a section of it is missing, or a line is not understood."""


def read_lines(path):
    if not os.path.isfile(path):
        raise ReportError(f"{path}: no such file")
    with open(path, errors="replace") as handle:
        return handle.read().splitlines()


def picoseconds(value_ns):
    text = f"{value_ns * 1000:+.1f}"
    return "+0.0" if text == "-0.0" else text


# PATH REPORTS

class Row:
    def __init__(self, text, number):
        self.text = text
        tokens = text.split()
        values = []
        while tokens and NUMBER.match(tokens[0]):
            values.append(tokens.pop(0))
        if tokens and tokens[0] in ("^", "v"):
            tokens.pop(0)
        self.description = " ".join(tokens)
        if not values or not self.description:
            raise ReportError(f"line {number}: path row not understood: {text.strip()}")
        match = PIN_ROW.match(self.description)
        self.pin = match.group(1) if match else None
        self.cell = match.group(2) if match else None

    def instance(self):
        if self.pin is None:
            return None
        return self.pin.rsplit("/", 1)[0] if self.cell not in ("in", "out") else self.pin

    def is_cell(self):
        return self.pin is not None and self.cell not in ("in", "out") and "/" in self.pin


class Path:
    def __init__(self, lines, first):
        self.source = f"line {first + 1}"
        index = first
        self.startpoint, self.start_note, index = self._point(lines, index, "Startpoint")
        self.endpoint, self.end_note, index = self._point(lines, index, "Endpoint")
        self.group, index = self._field(lines, index, "Path Group")
        self.kind, index = self._field(lines, index, "Path Type")

        while index < len(lines) and not lines[index].strip():
            index += 1
        if index + 1 >= len(lines) or not lines[index].startswith("Fanout") or not DASHES.match(lines[index + 1]):
            raise ReportError(f"line {index + 1}: no column header in the path at {self.source}")
        self.header = lines[index:index + 2]
        index += 2

        self.launch, index = self._rows(lines, index, "data arrival time")
        self.capture, index = self._rows(lines, index, "data required time")

        self.slack = None
        while index < len(lines) and not lines[index].startswith("Startpoint:"):
            match = SLACK_ROW.match(lines[index])
            if match:
                self.slack = float(match.group(1))
                self.slack_lines = [lines[index - 1], lines[index]]
                break
            index += 1
        if self.slack is None:
            raise ReportError(f"the path at {self.source} has no slack line")
        self._data_path()

    @staticmethod
    def _point(lines, index, key):
        if index >= len(lines) or not lines[index].startswith(key + ":"):
            raise ReportError(f"line {index + 1}: '{key}:' expected")
        rest = lines[index][len(key) + 1:].strip()
        name, _, note = rest.partition(" ")
        index += 1
        if not note and index < len(lines) and lines[index].strip().startswith("("):
            note = lines[index].strip()
            index += 1
        if not name:
            raise ReportError(f"line {index}: '{key}:' without a name")
        return name, note.strip().strip("()"), index

    @staticmethod
    def _field(lines, index, key):
        if index >= len(lines) or not lines[index].startswith(key + ":"):
            raise ReportError(f"line {index + 1}: '{key}:' expected")
        return lines[index][len(key) + 1:].strip(), index + 1

    def _rows(self, lines, index, last):
        rows = []
        while index < len(lines):
            text = lines[index]
            if text.startswith("Startpoint:"):
                break
            if text.strip() and not DASHES.match(text):
                rows.append(Row(text, index + 1))
                if rows[-1].description == last:
                    return rows, index + 1
            index += 1
        raise ReportError(f"the path at {self.source} ends before its '{last}' line")

    def _data_path(self):
        start = None
        for position, row in enumerate(self.launch):
            if row.instance() == self.startpoint:
                start = position
                break
        if start is None:
            raise ReportError(f"startpoint {self.startpoint} is not on the path at {self.source}")
        if start > 0 and self.launch[start - 1].description == "input external delay":
            start -= 1
        end_row = self.launch[-2] if len(self.launch) > 1 else None
        if end_row is None or end_row.instance() != self.endpoint:
            raise ReportError(f"the path at {self.source} does not end at {self.endpoint}")
        self.launch_clock = self.launch[:start]
        self.data = self.launch[start:-1]
        self.arrival = self.launch[-1]
        cells = {row.instance() for row in self.data if row.is_cell()}
        self.logic_cells = len(cells - {self.startpoint, self.endpoint})

        keep = None
        for position, row in enumerate(self.capture):
            if row.instance() == self.endpoint:
                keep = position
                break
        if keep is None:
            pins = [position for position, row in enumerate(self.capture) if row.pin is not None]
            keep = pins[-1] + 1 if pins else 0
        self.capture_clock = self.capture[:keep]
        self.required = self.capture[keep:]

    def excerpt(self):
        column = self.header[0].find("Description")

        def elision(text):
            return " " * max(column, 4) + f"... {text}"

        lines = list(self.header)
        if self.launch_clock:
            lines.append(elision(f"launch clock path, {len(self.launch_clock)} lines"))
        if len(self.data) > HEAD_ROWS + TAIL_ROWS + 1:
            lines += [row.text for row in self.data[:HEAD_ROWS]]
            lines.append(elision(f"{len(self.data) - HEAD_ROWS - TAIL_ROWS} stages"))
            lines += [row.text for row in self.data[-TAIL_ROWS:]]
        else:
            lines += [row.text for row in self.data]
        lines.append(self.arrival.text)
        if self.capture_clock:
            lines.append(elision(f"capture clock path, {len(self.capture_clock)} lines"))
        lines += [row.text for row in self.required]
        lines += self.slack_lines
        return lines


def read_paths(path):
    lines = read_lines(path)
    starts = [index for index, text in enumerate(lines) if text.startswith("Startpoint:")]
    if not starts:
        raise ReportError(f"{path}: no paths")
    paths = []
    try:
        for first in starts:
            paths.append(Path(lines, first))
    except ReportError as error:
        raise ReportError(f"{path}: {error}")
    return paths


# ENDPOINT TABLE

class Endpoints:
    """The endpoint slacks of one mode and corner (sta.tsv), with what they connect to."""

    def __init__(self, path):
        self.path = path
        self.slacks = {"max": [], "min": []}
        self.worst = {}
        self.registers = {}
        self.macros = set()
        self.macro_pins = set()
        self.ports = {}
        self.port_clocks = {}
        ended = False
        for number, text in enumerate(read_lines(path), 1):
            if not text.strip():
                continue
            if ended:
                raise ReportError(f"{path}:{number}: lines after the 'end' line")
            fields = text.split("\t")
            try:
                ended = self._take(fields)
            except (IndexError, ValueError):
                raise ReportError(f"{path}:{number}: line not understood: {text[:120]}")
        if not ended:
            raise ReportError(f"{path}: no 'end' line, so the file is cut short")
        for kind in ("max", "min"):
            if kind not in self.worst:
                raise ReportError(f"{path}: no 'worst {kind}' line")
            if not self.slacks[kind]:
                raise ReportError(f"{path}: no {kind} slack lines")
            least = min(slack for _, slack, _, _ in self.slacks[kind])
            if abs(least - self.worst[kind]) > 1e-6:
                raise ReportError(f"{path}: 'worst {kind}' is {self.worst[kind]:.6f} ns but the least "
                                  f"{kind} slack listed is {least:.6f} ns")

    def _take(self, fields):
        record = fields[0]
        if record == "slack":
            if len(fields) != 7 or fields[1] not in ("max", "min"):
                raise ValueError
            check = fields[2]
            if check not in {"max": ("setup", "output setup"), "min": ("hold", "output hold")}[fields[1]]:
                raise ValueError
            slack = float(fields[4])
            if not math.isfinite(slack) or not fields[5] or not fields[6]:
                raise ValueError
            self.slacks[fields[1]].append((check, slack, fields[5], fields[6]))
        elif record == "worst":
            if len(fields) != 3 or fields[1] not in ("max", "min"):
                raise ValueError
            self.worst[fields[1]] = float(fields[2])
        elif record == "register":
            if fields[2] not in ("0", "1"):
                raise ValueError
            instance = fields[1].rsplit("/", 1)[0]
            if fields[2] == "1":
                self.macros.add(instance)
            else:
                self.registers.setdefault(instance, None)
        elif record == "sink":
            if len(fields) != 4:
                raise ValueError
            self.registers[fields[2].rsplit("/", 1)[0]] = fields[1]
        elif record == "macro_pin":
            if len(fields) != 2:
                raise ValueError
            self.macro_pins.add(fields[1])
        elif record == "port":
            if fields[2] not in ("input", "output", "inout"):
                raise ValueError
            self.ports[fields[1]] = fields[2]
        elif record == "sdc" and fields[1] in ("set_input_delay", "set_output_delay"):
            clock = fields[fields.index("-clock") + 1]
            port = fields[-1]
            if not clock.startswith("clocks:") or not port.startswith("ports:"):
                raise ValueError
            self.port_clocks[port[len("ports:"):]] = clock[len("clocks:"):]
        elif record == "end":
            return True
        return False

    def side(self, pin, end):
        """Kind and clock of a path's start or end pin."""
        if pin in self.ports:
            direction = self.ports[pin]
            if end and direction == "input" or not end and direction == "output":
                raise ReportError(f"{self.path}: {direction} port {pin} as a path {'end' if end else 'start'}")
            return ("output" if end else "input"), self.port_clocks.get(pin)
        instance, _, name = pin.rpartition("/")
        if pin in self.macro_pins or instance in self.macros:
            return "macro", None
        if instance in self.registers:
            if end and name == "SI":
                return "scan input", self.registers[instance]
            return "register", self.registers[instance]
        if end and name == "ENA":
            return "clock gate", None
        raise ReportError(f"{self.path}: {pin} is neither a port, a macro pin, a register pin "
                          f"nor a clock gate enable")


def unit_of(table, startpoint, endpoint):
    if endpoint in table.ports:
        return "ports"
    instance = endpoint.rpartition("/")[0]
    return instance.split(".", 1)[0] if "." in instance else "top"


START_ORDER = ("register", "input", "macro")
END_ORDER = ("register", "macro", "output", "clock gate", "scan input")


def path_type(table, startpoint, endpoint):
    start_kind, start_clock = table.side(startpoint, end=False)
    end_kind, end_clock = table.side(endpoint, end=True)
    clocks = [clock for clock in (start_clock, end_clock) if clock]
    if not clocks:
        clock = "not reported"
    elif len(clocks) == 2 and clocks[0] != clocks[1]:
        clock = f"{clocks[0]} to {clocks[1]}"
    else:
        clock = clocks[0]
    order = (END_ORDER.index(end_kind), START_ORDER.index(start_kind))
    return order, f"{start_kind} to {end_kind}", clock


def worst_by(table, kind, key):
    worst = {}
    for _, slack, endpoint, startpoint in table.slacks[kind]:
        name = key(table, startpoint, endpoint)
        if name not in worst or slack < worst[name]:
            worst[name] = slack
    return worst


# RESTRUCTUREDTEXT

def heading(text, mark):
    return [text, mark * len(text), ""]


def paragraph(text):
    return textwrap.wrap(text, 88, break_on_hyphens=False) + [""]


def simple_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)

    def line(cells):
        return "  ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip()

    return [rule, line(header), rule] + [line(row) for row in rows] + [rule, ""]


def path_section(title, path, report):
    lines = heading(title, "~")
    lines += [
        f":Startpoint: ``{path.startpoint}`` ({path.start_note})",
        f":Endpoint: ``{path.endpoint}`` ({path.end_note})",
        f":Path group: {path.group}",
        f":Slack: {picoseconds(path.slack)} ps",
        f":Logic cells: {path.logic_cells}",
        "",
        f"From ``{report}``:",
        "",
        "::",
        "",
    ]
    lines += ["    " + text.rstrip() for text in path.excerpt()]
    return lines + [""]


def worst_path(report, kind, table):
    paths = [path for path in read_paths(report) if path.kind == kind]
    if not paths:
        raise ReportError(f"{report}: no path of type {kind}")
    worst = min(paths, key=lambda path: path.slack)
    if abs(worst.slack - table.worst[kind]) > 0.00006:
        raise ReportError(f"{report}: its worst slack {worst.slack:.4f} ns is not the worst {kind} slack "
                          f"{table.worst[kind]:.6f} ns of {table.path}")
    return worst


def shift_lines(timing):
    folder = os.path.join(timing, "shift")
    if not os.path.isdir(folder):
        return paragraph(f"No reports of mode shift in this run ({folder}).")
    lines = []
    for corner, report, kind, what in ((SETUP_CORNER, "setup.rpt", "max", "setup"),
                                       (HOLD_CORNER, "hold.rpt", "min", "hold")):
        table = Endpoints(os.path.join(folder, corner, "sta.tsv"))
        path = worst_path(os.path.join(folder, corner, report), kind, table)
        lines.append(f"* {what} at {corner}: {picoseconds(path.slack)} ps, path group {path.group}, "
                     f"from ``{path.startpoint}`` to ``{path.endpoint}``")
    return lines + [""]


def level_report(signoff, level):
    timing = os.path.join(signoff, level, "timing")
    func = os.path.join(timing, "func")
    if not os.path.isdir(func):
        raise ReportError(f"{func}: no such folder")
    setup_table = Endpoints(os.path.join(func, SETUP_CORNER, "sta.tsv"))
    hold_table = Endpoints(os.path.join(func, HOLD_CORNER, "sta.tsv"))
    setup_report = os.path.join(func, SETUP_CORNER, "setup.rpt")
    hold_report = os.path.join(func, HOLD_CORNER, "hold.rpt")
    setup_path = worst_path(setup_report, "max", setup_table)
    hold_path = worst_path(hold_report, "min", hold_table)

    lines = [f".. Written by scripts/path_report.py from {timing}.", ""]
    lines += heading(f"Worst paths of {level}", "-")
    lines += paragraph(f"Slack in ps from the sign-off timing reports of mode func, setup at {SETUP_CORNER} "
                       f"and hold at {HOLD_CORNER}. Logic cells are the cells between the launching and "
                       f"the capturing pin, buffers included.")
    lines += path_section(f"Worst setup path, {SETUP_CORNER}", setup_path, setup_report)
    lines += path_section(f"Worst hold path, {HOLD_CORNER}", hold_path, hold_report)

    setup_units = worst_by(setup_table, "max", unit_of)
    hold_units = worst_by(hold_table, "min", unit_of)
    names = sorted(set(setup_units) | set(hold_units), key=lambda name: (name in ("top", "ports"), name))
    rows = [(name,
             picoseconds(setup_units[name]) if name in setup_units else "-",
             picoseconds(hold_units[name]) if name in hold_units else "-") for name in names]
    lines += heading("Worst slack by unit", "~")
    lines += paragraph("The unit is the first level of the endpoint's name. Registers and clock gates "
                       "outside the units are listed as top.")
    lines += simple_table(("unit", f"setup {SETUP_CORNER}", f"hold {HOLD_CORNER}"), rows)

    setup_types = worst_by(setup_table, "max", path_type)
    hold_types = worst_by(hold_table, "min", path_type)
    keys = sorted(set(setup_types) | set(hold_types))
    rows = []
    for key in keys:
        _, label, clock = key
        rows.append((label, clock,
                     picoseconds(setup_types[key]) if key in setup_types else "-",
                     picoseconds(hold_types[key]) if key in hold_types else "-"))
    lines += heading("Worst slack by path type", "~")
    lines += paragraph("Each endpoint counts once in each path group, with the startpoint of its worst "
                       "path, so a type is hidden where a worse path of another type ends at the same "
                       "pin. A dash marks a type that no endpoint lists at that corner, because the "
                       "constraints leave the check out or for the reason above. A macro's clock is not "
                       "given in the reports, so a path from a macro to a clock gate has no clock here. "
                       "Scan inputs are timed in mode func as well.")
    lines += simple_table(("path type", "clock", f"setup {SETUP_CORNER}", f"hold {HOLD_CORNER}"), rows)

    lines += heading("Mode shift", "~")
    lines += shift_lines(timing)
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("signoff", metavar="SIGNOFF_DIR", help="sign-off build folder, holding LEVEL/timing")
    parser.add_argument("level", metavar="LEVEL", help="configuration name, such as kuskokwim_scp_a")
    parser.add_argument("--out", help="file to write (default: standard output)")
    args = parser.parse_args()

    try:
        lines = level_report(args.signoff, args.level)
    except ReportError as error:
        print(f"path_report: {error}", file=sys.stderr)
        return 1

    text = "\n".join(lines).rstrip() + "\n"
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text)
    else:
        sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
