#!/usr/bin/env python3
"""Static drop on each rail of a layout's power grid, fed and loaded as the sign-off configuration says."""

import argparse
import csv
import os
import re
import subprocess
import sys
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import readers  # noqa: E402

# The typical corner, at which the specification's limit is set.
SUPPLY_VOLTS = 0.7
RAILS = ("VDD", "VSS")


def read_config(path):
    """Power settings and limits of a configuration, with the files it includes."""
    if not os.path.isfile(path):
        raise readers.InputError(f"{path}: no such file")
    with open(path, "rb") as handle:
        config = tomllib.load(handle)
    merged = {"power": {}, "limits": {}}
    included = config.get("include", [])
    for part in [included] if isinstance(included, str) else included:
        for key, values in read_config(part).items():
            merged[key].update(values)
    for key in merged:
        merged[key].update(config.get(key, {}))
    return merged


def write_inputs(config, power_path, work):
    """Feed points of each rail, and each instance's power with its macro's share added."""
    power = config["power"]
    sources = power.get("sources", {})
    for rail in RAILS:
        if not sources.get(rail):
            raise readers.InputError(f"the configuration gives no feed points for {rail}")
        with open(os.path.join(work, f"{rail}.feeds"), "w") as out:
            for layer, x, y in sources[rail]:
                out.write(f"{layer} {x} {y}\n")

    if not os.path.isfile(power_path):
        raise readers.InputError(f"{power_path}: no such file")
    macro_mw = power.get("macro_mw", {})
    total = 0.0
    count = 0
    with open(power_path) as handle, open(os.path.join(work, "power.txt"), "w") as out:
        for row in csv.DictReader(handle, delimiter="\t"):
            watts = float(row["total_w"]) + macro_mw.get(row["cell"], 0.0) * 1e-3
            total += watts
            count += 1
            out.write(f"{row['instance']} {watts:.6e}\n")
    if count == 0:
        raise readers.InputError(f"{power_path}: no instance")
    return total


def worst_pin(work, rail, volts):
    """The pin with the largest drop on a rail, from the solver's voltage file."""
    worst = None
    with open(os.path.join(work, f"{rail}.voltage.csv")) as handle:
        for row in csv.DictReader(handle):
            drop = abs(volts - float(row["Voltage"]))
            if worst is None or drop > worst[0]:
                worst = (drop, row["Instance"], row["X location"], row["Y location"])
    return worst


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("config", help="sign-off configuration, signoff/NAME.toml")
    parser.add_argument("design", help="layout with its power grid, as DEF")
    parser.add_argument("power", help="instance power: tab-separated, with instance, cell and total_w")
    parser.add_argument("--tool", required=True, help="OpenROAD or a tool that takes its Tcl")
    parser.add_argument("--threads", type=int, default=1)
    parser.add_argument("--work", required=True, help="folder for the inputs, the log and the voltages")
    args = parser.parse_args()

    try:
        config = read_config(args.config)
        limit = float(config["limits"].get("ir_drop_pct", 0))
        if limit <= 0:
            raise readers.InputError(f"{args.config}: no ir_drop_pct limit")
        if not os.path.isfile(args.design):
            raise readers.InputError(f"{args.design}: no such file")
        lefs = readers.kit_lefs()
        os.makedirs(args.work, exist_ok=True)
        total = write_inputs(config, args.power, args.work)
    except (readers.InputError, OSError, KeyError, ValueError) as error:
        print(f"grid_drop: cannot run: {error}")
        return 2
    print(f"grid_drop: {total * 1e3:.1f} mW in the power file, macros' share included")

    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "grid_drop.tcl")
    environment = dict(os.environ, DROP_DEF=os.path.abspath(args.design), DROP_LEFS=" ".join(lefs),
                       DROP_WORK=os.path.abspath(args.work), DROP_SUPPLY=str(SUPPLY_VOLTS))
    log_path = os.path.join(args.work, "grid_drop.log")
    with open(log_path, "w") as log:
        status = subprocess.run([args.tool, "-threads", str(args.threads), "-exit", script],
                                stdout=log, stderr=subprocess.STDOUT, env=environment).returncode
    with open(log_path) as log:
        text = log.read()
    for line in text.splitlines():
        if line.startswith("grid_drop:"):
            print(line)
    if "grid_drop: FAIL" in text:
        return 1

    drops = dict(re.findall(r"Net\s*:\s*(\S+).*?Worstcase IR drop\s*:\s*(\S+) V", text, re.S))
    if status != 0 or set(drops) != set(RAILS):
        print(f"grid_drop: the solver reported no drop for every rail (exit {status}); see {log_path}")
        return 2

    failed = False
    for rail in RAILS:
        worst = worst_pin(args.work, rail, SUPPLY_VOLTS if rail == "VDD" else 0.0)
        if worst is None:
            print(f"grid_drop: no instance pin on {rail}, so there is no drop to judge")
            return 2
        _, instance, x, y = worst
        drop = float(drops[rail])
        percent = 100 * drop / SUPPLY_VOLTS
        verdict = "PASS" if percent <= limit else "FAIL"
        failed |= verdict == "FAIL"
        print(f"grid_drop: {verdict} {rail} {drop * 1e3:.2f} mV ({percent:.2f}%), limit {limit}%,"
              f" worst at {instance} ({x}, {y})")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
