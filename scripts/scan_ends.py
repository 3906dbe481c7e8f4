#!/usr/bin/env python3
"""Fail when a scan chain ends on a synchronizer stage."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import readers  # noqa: E402
from scan_flush import read_chains  # noqa: E402

# SYNCHRONIZER STAGES
# A two-flop synchronizer cell holds meta_q and sync_q, and a reset synchronizer a
# register chain_q whose first two bits are its stages. Synthesis adds a suffix after
# the register name ($_DFF_P_ and the like).
CELL_FIRST = re.compile(r"^(.*)\.meta_q(\[\d+\])?(\$.*)?$")
RESET_STAGE = re.compile(r"\.chain_q\[[01]\](\$.*)?$")


def stages(names):
    present = set(names)
    found = {}
    for name in names:
        match = CELL_FIRST.match(name)
        if match:
            second = f"{match.group(1)}.sync_q{match.group(2) or ''}{match.group(3) or ''}"
            if second in present:
                found[name] = "a synchronizer's first stage"
                found[second] = "a synchronizer's second stage"
        elif RESET_STAGE.search(name):
            found[name] = "a reset synchronizer's stage"
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("chains", help="chain description written by the flow")
    args = parser.parse_args()
    try:
        chains = read_chains(args.chains)
    except readers.InputError as error:
        print(f"scan_ends: {error}")
        return 2
    if not chains or any(not chain["members"] for chain in chains):
        print(f"scan_ends: {args.chains}: no chain, or a chain without registers")
        return 2

    found = stages([name for chain in chains for name in chain["members"]])
    if not found:
        print(f"scan_ends: {args.chains}: no synchronizer stage found in any chain")
        return 2

    # The last register drives scan_out, so it must not be a synchronizer stage.
    failures = 0
    for chain in chains:
        last = chain["members"][-1]
        if last in found:
            print(f"chain {chain['index']}: ends on {last}, {found[last]}")
            failures += 1
        else:
            print(f"chain {chain['index']}: ends on {last}")
    print(f"scan_ends: {len(found)} synchronizer stages in the chains, {failures} chain(s) ending on one")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
