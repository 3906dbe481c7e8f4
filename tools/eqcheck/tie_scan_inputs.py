#!/usr/bin/env python3
"""Copy a flat netlist from stdin to stdout with every scan flop's SI pin tied low.

For a comparison in functional mode, with scan_en held at 0, where no flop takes its
scan input. Fails on a netlist without any SI pin.
"""

import re
import sys


def main():
    text = sys.stdin.read()
    text, count = re.subn(r"\.SI\(\s*[^()]*?\s*\)", ".SI(1'b0)", text)
    if count == 0:
        sys.exit("tie_scan_inputs: the netlist has no SI pin")
    sys.stdout.write(text)
    print(f"tie_scan_inputs: {count} SI pins tied low", file=sys.stderr)


if __name__ == "__main__":
    main()
