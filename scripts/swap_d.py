#!/usr/bin/env python3
"""Copy of a netlist with the D inputs of two registers swapped, as a bad input.

    swap_d.py NETLIST REGISTER_A REGISTER_B OUT
"""
import re
import sys


def main():
    if len(sys.argv) != 5:
        raise SystemExit(__doc__)
    path, first, second, out = sys.argv[1:]
    text = open(path).read()
    found = {}
    for name in (first, second):
        m = re.search(r'\\' + re.escape(name) + r'\s*\((.*?)\);', text, re.S)
        d = m and re.search(r'\.D\(([^)]*)\)', m.group(1))
        if not d:
            raise SystemExit('swap_d: no register %s with a D pin in %s' % (name, path))
        found[name] = (m.start(1) + d.start(1), m.start(1) + d.end(1), d.group(1))
    (a0, a1, an), (b0, b1, bn) = sorted(found.values())
    text = text[:a0] + bn + text[a1:b0] + an + text[b1:]
    open(out, 'w').write(text)


if __name__ == '__main__':
    main()
