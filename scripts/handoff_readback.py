#!/usr/bin/env python3
"""Read a revision's hand-off views back and compare them with the final layout."""

import argparse
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import readers  # noqa: E402

CORNERS = ("SS", "TT", "FF")
MODES = ("func", "shift")
MACRO_LIBERTY = ("fakeram7_128x64.lib", "fakeram_256x128.lib")

# Port paths whose timing the SS Liberty must give as the flat block does, each as
# (port, direction): an input's setup and hold into its registers, an output's late and
# early arrival from its registers. The view may show at most OPTIMISM_PS more slack
# than the flat block, and at most PESSIMISM_PS less. An input that fans out to many
# registers, such as m_axis_tready, reads up to 8 ps pessimistic in the view.
TIMED_PORTS = (("s_axis_tdata[5]", "input"), ("m_axis_tready", "input"), ("cfg_wdata[3]", "input"),
               ("m_axis_tdata[7]", "output"), ("s_axis_tready", "output"), ("cfg_rdata[0]", "output"))
OPTIMISM_PS = 2.0
PESSIMISM_PS = 10.0


class Findings:
    def __init__(self):
        self.failed = 0
        self.passed = 0

    def check(self, ok, what, detail=""):
        if ok:
            self.passed += 1
            print(f"PASS {what}")
        else:
            self.failed += 1
            print(f"FAIL {what}{': ' + detail if detail else ''}")


# LEF ABSTRACT

def read_abstract(path):
    """Name, size and pins (direction, use, sorted shapes) of the one macro in a LEF."""
    tokens = re.sub(r"#[^\n]*", " ", readers.read_text(path)).replace(";", " ; ").split()
    if "MACRO" not in tokens:
        raise readers.InputError(f"{path}: no MACRO")
    name = tokens[tokens.index("MACRO") + 1]
    size = None
    pins = {}
    index = tokens.index("MACRO") + 2
    while index < len(tokens) and tokens[index:index + 2] != ["END", name]:
        word = tokens[index]
        if word == "SIZE":
            size = (float(tokens[index + 1]), float(tokens[index + 3]))
        elif word == "OBS":
            index = tokens.index("END", index)
        elif word == "PIN":
            pin = tokens[index + 1]
            entry = {"direction": "", "use": "SIGNAL", "shapes": []}
            layer = None
            index += 2
            while tokens[index:index + 2] != ["END", pin]:
                word = tokens[index]
                if word in ("DIRECTION", "USE"):
                    entry[word.lower()] = tokens[index + 1]
                elif word == "LAYER":
                    layer = tokens[index + 1]
                elif word == "RECT":
                    x0, y0, x1, y1 = (float(value) for value in tokens[index + 1:index + 5])
                    entry["shapes"].append((layer, round(x0, 3), round(y0, 3), round(x1, 3), round(y1, 3)))
                    index += 4
                index += 1
            entry["shapes"].sort()
            pins[pin] = entry
        index += 1
    if size is None:
        raise readers.InputError(f"{path}: macro {name} has no SIZE")
    return name, size, pins


# NETLIST PORTS

def netlist_ports(path):
    """Module name and {bit name: direction} of a flat netlist's one module."""
    text = readers.read_text(path)
    module = re.search(r"\bmodule\s+(\S+)\s*\(", text)
    if not module:
        raise readers.InputError(f"{path}: no module")
    ports = {}
    for direction, high, low, names in re.findall(
            r"^\s*(input|output|inout)\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([^;]+);", text, re.M):
        for port in (name.strip() for name in names.split(",")):
            if high:
                for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                    ports[f"{port}[{bit}]"] = direction
            else:
                ports[port] = direction
    return module.group(1), ports


# GDS

def gds_cells(path):
    """Top cell names, and the cells that hold neither shapes nor instances."""
    try:
        import klayout.db as kdb
    except ImportError:
        raise readers.InputError("the klayout Python module is not installed")
    layout = kdb.Layout()
    layout.read(path)
    empty = {cell.name for cell in layout.each_cell()
             if cell.child_cells() == 0 and all(cell.shapes(layer).is_empty() for layer in layout.layer_indexes())}
    return [cell.name for cell in layout.top_cells()], {cell.name for cell in layout.each_cell()}, empty


# TIMING SESSIONS
# The flat block (netlist, SPEF, kit cells) and the Liberty view, each with the SS
# hand-off constraints and propagated clocks. The view already holds the block's derates,
# so its session leaves them out.

TIMING_REPORT = """
set_propagated_clock [all_clocks]
foreach {port direction} {%s} {
  foreach side {max min} {
    if {$direction eq "input"} {
      set ends [find_timing_paths -from [get_ports $port] -path_delay $side]
    } else {
      set ends [find_timing_paths -to [get_ports $port] -path_delay $side]
    }
    if {[llength $ends]} {
      set end [lindex $ends 0]
      puts "READBACK $port $side [get_property $end slack]"
    } else {
      puts "READBACK $port $side none"
    }
  }
}
""" % " ".join(f"{{{port}}} {direction}" for port, direction in TIMED_PORTS)


def flat_script(args, views, libraries):
    lines = [f"read_liberty {path}" for path in libraries]
    lines += [f"read_verilog {views['netlist']}", f"link_design {args.top}",
              f"read_spef {views['spef']}", f"read_sdc {views['sdc']}"]
    lines.append(TIMING_REPORT)

    # The other modes' and corners' constraints must read in the same session.
    for path in views["other_sdc"]:
        lines.append(f"if {{[catch {{read_sdc {path}}} message]}} {{ puts \"READBACK sdc {path} $message\" }}")
    return "\n".join(lines) + "\n"


def model_script(args, views, ports, work):
    wrapper = os.path.join(work, "wrapper.v")
    buses = {}
    for bit, direction in ports.items():
        base, _, index = bit.partition("[")
        entry = buses.setdefault(base, [direction, []])
        if index:
            entry[1].append(int(index.rstrip("]")))
    with open(wrapper, "w") as handle:
        handle.write(f"module readback_top ({', '.join(buses)});\n")
        for base, (direction, bits) in buses.items():
            width = f"[{max(bits)}:{min(bits)}] " if bits else ""
            handle.write(f"  {direction} {width}{base};\n")
        handle.write(f"  {args.top} u_block ({', '.join(f'.{base}({base})' for base in buses)});\n")
        handle.write("endmodule\n")

    sdc = os.path.join(work, "model.sdc")
    with open(sdc, "w") as handle:
        for line in readers.read_text(views["sdc"]).splitlines():
            if not line.startswith("set_timing_derate"):
                handle.write(line + "\n")

    lines = [f"read_liberty {views['liberty']}", f"read_verilog {wrapper}", "link_design readback_top",
             f"read_sdc {sdc}", TIMING_REPORT]
    return "\n".join(lines) + "\n"


def start_sessions(args, scripts, work):
    running = {}
    for label, text in scripts.items():
        path = os.path.join(work, f"{label}.tcl")
        with open(path, "w") as handle:
            handle.write(text)
        log = open(os.path.join(work, f"{label}.log"), "w")
        running[label] = (subprocess.Popen([args.sta, "-no_init", "-no_splash", "-exit", path],
                                           stdout=log, stderr=subprocess.STDOUT), log)
    return running


def finish_sessions(running):
    results = {}
    for label, (process, log) in running.items():
        try:
            status = process.wait(timeout=1800)
        except subprocess.TimeoutExpired:
            process.kill()
            raise readers.InputError(f"the {label} timing session ran past 30 minutes, see {log.name}")
        log.close()
        text = readers.read_text(log.name)
        if status != 0 or re.search(r"^Error", text, re.M):
            raise readers.InputError(f"the {label} timing session failed (status {status}), see {log.name}")
        results[label] = text
    return results


def slacks(text):
    found = {}
    for port, side, value in re.findall(r"^READBACK (\S+) (max|min) (\S+)", text, re.M):
        found[(port, side)] = None if value == "none" else float(value)
    return found


# CHECKS

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("handoff", help="folder of the hand-off views")
    parser.add_argument("name", help="their file stem, such as kuskokwim_scp_a")
    parser.add_argument("final_def", help="the final DEF that they were written from")
    parser.add_argument("--top", default="kuskokwim_scp", help="the block's module and macro name")
    parser.add_argument("--work", required=True, help="folder for the timing sessions")
    parser.add_argument("--sta", default=os.environ.get("READBACK_STA", "sta"), help="timing tool")
    args = parser.parse_args()

    stem = os.path.join(args.handoff, args.name)
    views = {"lef": f"{stem}.lef", "gds": f"{stem}.gds", "netlist": f"{stem}.v", "pg_netlist": f"{stem}.pg.v",
             "liberty": f"{stem}.SS.lib", "spef": f"{stem}.SS.spef", "sdc": f"{stem}.func.SS.sdc"}
    views["other_sdc"] = [f"{stem}.{mode}.{corner}.sdc" for mode in MODES for corner in CORNERS
                          if (mode, corner) != ("func", "SS")]
    expected = [path for key, path in views.items() if key != "other_sdc"] + views["other_sdc"]
    expected += [f"{stem}.{corner}.{kind}" for corner in CORNERS for kind in ("lib", "spef")]
    missing = [path for path in expected if not os.path.isfile(path)]
    if missing:
        print(f"readback: missing views: {', '.join(missing)}")
        return 2
    os.makedirs(args.work, exist_ok=True)
    findings = Findings()

    running = {}
    try:
        platform = readers.kit_platform()
        libraries = readers.kit_liberty("SS")
        libraries += [os.path.join(platform, "lib", "NLDM", name) for name in MACRO_LIBERTY]
        modules = {key: netlist_ports(views[key]) for key in ("netlist", "pg_netlist")}
        running = start_sessions(args, {"flat": flat_script(args, views, libraries),
                                        "model": model_script(args, views, modules["netlist"][1], args.work)},
                                 args.work)
        macro, size, lef_pins = read_abstract(views["lef"])
        layout = readers.read_def(args.final_def, need=("COMPONENTS", "PINS"))
        gds_tops, gds_all, gds_empty = gds_cells(views["gds"])
        sessions = finish_sessions(running)
    except readers.InputError as error:
        for process, _ in running.values():
            process.kill()
        print(f"readback: {error}")
        return 2

    # LEF AGAINST THE FINAL DEF
    x0, y0, x1, y1 = layout.die
    findings.check(macro == args.top, f"LEF macro name {macro}")
    findings.check(abs(size[0] - (x1 - x0)) < 5e-4 and abs(size[1] - (y1 - y0)) < 5e-4,
                   f"LEF size {size[0]:.3f} x {size[1]:.3f} um against the DEF die",
                   f"the die is {x1 - x0:.3f} x {y1 - y0:.3f} um")
    only_lef = sorted(set(lef_pins) - set(layout.pins))
    only_def = sorted(set(layout.pins) - set(lef_pins))
    findings.check(not only_lef and not only_def, f"LEF pin names, {len(lef_pins)} against the DEF's",
                   f"only in the LEF: {only_lef[:5]}, only in the DEF: {only_def[:5]}")
    differ = []
    for name in sorted(set(lef_pins) & set(layout.pins)):
        pin = layout.pins[name]
        shapes = sorted((layer, round(a - x0, 3), round(b - y0, 3), round(c - x0, 3), round(d - y0, 3))
                        for layer, a, b, c, d in pin.shapes)
        if shapes != lef_pins[name]["shapes"] or pin.direction != lef_pins[name]["direction"]:
            differ.append(name)
    findings.check(not differ, "LEF pin layers, shapes and directions against the DEF",
                   f"{len(differ)} differ, first {differ[:5]}")
    if differ:
        name = differ[0]
        print(f"  LEF {name}: {lef_pins[name]['direction']} {lef_pins[name]['shapes'][:3]}")
        print(f"  DEF {name}: {layout.pins[name].direction} {sorted(layout.pins[name].shapes)[:3]}")

    # NETLISTS AGAINST THE LEF
    supplies = {name for name, entry in lef_pins.items() if entry["use"] in ("POWER", "GROUND")}
    for key, with_supply in (("netlist", False), ("pg_netlist", True)):
        module, ports = modules[key]
        wanted = {name: entry["direction"].lower() for name, entry in lef_pins.items()
                  if with_supply or name not in supplies}
        wrong = sorted(name for name in set(wanted) | set(ports) if wanted.get(name) != ports.get(name))
        findings.check(module == macro and not wrong,
                       f"{os.path.basename(views[key])}: module {module}, {len(ports)} ports against the LEF",
                       f"{len(wrong)} ports differ in name or direction, first {wrong[:5]}")

    # GDS AGAINST THE FINAL DEF
    # Every master placed in the DEF needs a cell with a layout, except the macros, whose
    # kit views are abstracts only and are left empty for the chip's merge.
    placed = {}
    for _, master, _, _, _, _ in layout.components:
        placed[master] = placed.get(master, 0) + 1
    macros = {master for master in placed if readers.is_macro(master)}
    absent = sorted(set(placed) - gds_all)
    unlaid = sorted((gds_empty & set(placed)) - macros)
    findings.check(gds_tops == [macro] and not absent and not unlaid,
                   f"GDS top cell {', '.join(gds_tops)} with a layout for every placed master but the macros",
                   f"masters without a cell: {absent[:5]}, empty cells: {unlaid[:5]}")
    for master in sorted(macros):
        state = "an empty cell" if master in gds_empty else "a cell with a layout"
        print(f"  {master}: {placed[master]} placed, {state} in the GDS")

    # LIBERTY AGAINST THE LEF
    for corner in CORNERS:
        text = readers.read_text(f"{stem}.{corner}.lib")
        cell = re.search(r'\bcell\s*\(\s*"?([^")\s]+)"?\s*\)', text)
        pins = set(re.findall(r'\bpin\s*\(\s*"?([^")\s]+)"?\s*\)', text))
        signal = set(lef_pins) - supplies
        findings.check(cell is not None and cell.group(1) == macro and pins == signal,
                       f"{corner} Liberty cell and its {len(pins)} pins against the LEF",
                       f"cell {cell.group(1) if cell else None}, {len(pins ^ signal)} pins differ")

    # SS LIBERTY AGAINST THE FLAT BLOCK
    flat = slacks(sessions["flat"])
    model = slacks(sessions["model"])
    print(f"{'port':18} {'side':4} {'flat ps':>9} {'view ps':>9} {'diff':>7}")
    for port, direction in TIMED_PORTS:
        for side in ("max", "min"):
            a = flat.get((port, side))
            b = model.get((port, side))
            if a is None or b is None:
                findings.check(False, f"slack of {port} {side}", f"flat {a}, view {b}")
                continue
            print(f"{port:18} {side:4} {a:9.1f} {b:9.1f} {b - a:7.1f}")
            findings.check(-PESSIMISM_PS <= b - a <= OPTIMISM_PS,
                           f"SS {side} slack of {port}, view minus flat within -{PESSIMISM_PS:.0f} to "
                           f"+{OPTIMISM_PS:.0f} ps", f"flat {a:.1f}, view {b:.1f}")
    unread = re.findall(r"^READBACK sdc (\S+) (.*)$", sessions["flat"], re.M)
    findings.check(not unread, f"{len(views['other_sdc']) + 1} mode and corner SDC files read with the views",
                   "; ".join(f"{os.path.basename(path)}: {message}" for path, message in unread))

    print(f"readback {args.name}: {findings.passed} passed, {findings.failed} failed")
    return 1 if findings.failed else 0


if __name__ == "__main__":
    sys.exit(main())
