#!/usr/bin/env python3
"""Sum up the own checks' results against the open items in signoff/pending."""
import argparse
import sys


def read_results(path):
    results = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 2 or fields[1] not in ("pass", "fail"):
                sys.exit(f"{path}:{number}: cannot read '{line.rstrip()}'")
            results[fields[0]] = fields[1]
    if not results:
        sys.exit(f"{path}: no check result")
    return results


# Rows whose key has no colon are the project's own; the others are the sign-off command's.
def read_pending(path):
    rows = {}
    try:
        handle = open(path)
    except FileNotFoundError:
        return rows
    with handle:
        for line in handle:
            fields = line.split(None, 1)
            if not fields or fields[0].startswith("#") or ":" in fields[0]:
                continue
            rows[fields[0]] = fields[1].strip() if len(fields) > 1 else ""
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("results")
    parser.add_argument("pending")
    args = parser.parse_args()

    results = read_results(args.results)
    rows = read_pending(args.pending)
    problems = 0
    open_items = 0
    for name, verdict in results.items():
        if verdict == "pass" and name in rows:
            print(f"{name}: passes, so its row must leave {args.pending}")
            problems += 1
        elif verdict == "pass":
            print(f"{name}: pass")
        elif name in rows:
            print(f"{name}: FAIL, pending: {rows[name]}")
            open_items += 1
        else:
            print(f"{name}: FAIL")
            problems += 1
    for name in rows:
        if name not in results:
            print(f"{name}: listed in {args.pending}, but no such check ran")
            problems += 1

    if problems:
        print(f"CHECKS FAIL ({problems} not as listed, {open_items} pending)")
        return 1
    if open_items:
        print(f"CHECKS OPEN ({open_items} failed, each pending): not signed off")
        return 1
    print("CHECKS PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
