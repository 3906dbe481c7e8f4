#!/usr/bin/env python3
"""Put the constraints' derates on the clock-to-output arcs of a laypnr timing model.

laypnr's write_timing_model keeps the session's early and late derates in its setup and
hold checks but leaves them off its clock-to-output arcs, which then read about 5%
early for setup and 5% late for hold. This scales those arcs' delay tables by the
global derates of the constraints that the model was written from: the groups with an
sdf_cond hold the early times, the others the late ones.
"""

import argparse
import re
import sys

MARK = "/* Clock-to-output arcs derated"


def derates(sdc_path):
    found = {}
    for line in open(sdc_path):
        match = re.match(r"\s*set_timing_derate\s+-(early|late)\s+([0-9.]+)\s*$", line)
        if match:
            found[match.group(1)] = float(match.group(2))
    if set(found) != {"early", "late"}:
        raise SystemExit(f"model_derates: {sdc_path} sets no global early and late derate")
    return found["early"], found["late"]


def scaled(line, factor):
    return re.sub(r'"([^"]*)"', lambda quoted: '"' + ",".join(
        f"{float(value) * factor:.2f}" for value in quoted.group(1).split(",")) + '"', line)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("liberty", help="model written by write_timing_model, changed in place")
    parser.add_argument("--sdc", required=True, help="constraints that the model was written from")
    args = parser.parse_args()

    early, late = derates(args.sdc)
    lines = open(args.liberty).read().split("\n")
    if any(line.startswith(MARK) for line in lines):
        print(f"model_derates: {args.liberty} is already derated")
        return 1

    out = []
    arcs = 0
    index = 0
    while index < len(lines):
        line = lines[index]
        if not re.match(r"\s*timing\s*\(\s*\)\s*\{", line):
            out.append(line)
            index += 1
            continue
        group = [line]
        depth = line.count("{") - line.count("}")
        while depth > 0:
            index += 1
            group.append(lines[index])
            depth += lines[index].count("{") - lines[index].count("}")
        index += 1
        text = "\n".join(group)
        if re.search(r"timing_type\s*:\s*(rising|falling)_edge\s*;", text):
            factor = early if "sdf_cond" in text else late
            delay = False
            for number, entry in enumerate(group):
                if re.match(r"\s*cell_(rise|fall)\s*\(", entry):
                    delay = True
                elif delay and entry.strip() == "}":
                    delay = False
                elif delay and "index_" not in entry:
                    group[number] = scaled(entry, factor)
            arcs += 1
        out.extend(group)

    at = next(number for number, line in enumerate(out) if line.startswith("library"))
    out.insert(at + 1, f"{MARK} by {late} late and {early} early. */")
    with open(args.liberty, "w") as handle:
        handle.write("\n".join(out))
    print(f"model_derates: {arcs} clock-to-output groups of {args.liberty} derated by {late} late, {early} early")
    return 0


if __name__ == "__main__":
    sys.exit(main())
