#!/usr/bin/env python3
"""Splice a metal-only ECO's routed nets into its base layout.

    eco_splice.py BASE.def ROUTED.def TOUCHED.txt OUT.def [--nets-only NETS.def]

BASE.def is the layout that the change starts from, ROUTED.def the ECO session's DEF (in
which every other net was held as special wiring) and TOUCHED.txt the change's list of
touched nets (name, old|new, pin count). OUT.def is BASE.def with the NETS entry of each
old touched net replaced by its entry in ROUTED.def and the new nets added at the end of
NETS; every other line is BASE.def's own. --nets-only also writes a DEF that holds
only the touched nets, for reading into a database incrementally.

Stops when a touched net is missing or unrouted in ROUTED.def, when an old one is
not in BASE.def or a new one is, or when the components of the two DEFs differ.
"""
import argparse
import re
import sys

ENTRY = re.compile(r'^\s*- (\S+)')


def sections(lines):
    """Line ranges of each DEF section (NAME count ; ... END NAME)."""
    found = {}
    for i, line in enumerate(lines):
        m = re.match(r'^([A-Z]+) (\d+) ;', line)
        if m and m.group(1) in ('COMPONENTS', 'PINS', 'SPECIALNETS', 'NETS'):
            start = i
            name = m.group(1)
        m = re.match(r'^END ([A-Z]+)', line)
        if m and m.group(1) in ('COMPONENTS', 'PINS', 'SPECIALNETS', 'NETS'):
            found[m.group(1)] = (start, i)
    return found


def entries(lines, start, end):
    """Net name -> list of lines, in order, for the lines strictly inside a section."""
    out = {}
    order = []
    name = None
    for line in lines[start + 1:end]:
        m = ENTRY.match(line)
        if m and name is None:
            name = m.group(1)
            out[name] = []
            order.append(name)
        if name is None:
            raise SystemExit('eco_splice: line outside a net entry: ' + line.rstrip())
        out[name].append(line)
        if line.rstrip().endswith(';'):
            name = None
    if name is not None:
        raise SystemExit('eco_splice: net entry %s does not end' % name)
    return out, order


def main():
    ap = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    ap.add_argument('base')
    ap.add_argument('routed')
    ap.add_argument('touched')
    ap.add_argument('out')
    ap.add_argument('--nets-only')
    args = ap.parse_args()

    touched = {}
    for line in open(args.touched):
        fields = line.split()
        if not fields:
            continue
        if len(fields) != 3 or fields[1] not in ('old', 'new'):
            raise SystemExit('eco_splice: %s: unreadable line: %s' % (args.touched, line.rstrip()))
        touched[fields[0]] = fields[1]
    if not touched:
        raise SystemExit('eco_splice: %s lists no net' % args.touched)

    base = open(args.base).readlines()
    routed = open(args.routed).readlines()
    bsec, rsec = sections(base), sections(routed)
    for name in ('COMPONENTS', 'NETS'):
        if name not in bsec or name not in rsec:
            raise SystemExit('eco_splice: %s section missing' % name)
    bcomp = base[bsec['COMPONENTS'][0]:bsec['COMPONENTS'][1] + 1]
    rcomp = routed[rsec['COMPONENTS'][0]:rsec['COMPONENTS'][1] + 1]
    if bcomp != rcomp:
        raise SystemExit('eco_splice: the components of %s differ from the base' % args.routed)

    bnets, border = entries(base, *bsec['NETS'])
    rnets, _ = entries(routed, *rsec['NETS'])
    for name, kind in touched.items():
        if name not in rnets:
            raise SystemExit('eco_splice: touched net %s is not among the routed nets' % name)
        if not any('+ ROUTED' in line for line in rnets[name]):
            raise SystemExit('eco_splice: touched net %s has no wiring in %s' % (name, args.routed))
        if (name in bnets) != (kind == 'old'):
            raise SystemExit('eco_splice: net %s is listed as %s but is %sin the base' % (name, kind, '' if name in bnets else 'not '))

    new = [name for name in touched if touched[name] == 'new']
    start, end = bsec['NETS']
    count = int(re.match(r'^NETS (\d+) ;', base[start]).group(1))
    if count != len(border):
        raise SystemExit('eco_splice: the base counts %d nets and holds %d' % (count, len(border)))
    out = base[:start] + ['NETS %d ;\n' % (count + len(new))]
    replaced = 0
    for name in border:
        if name in touched:
            out += rnets[name]
            replaced += 1
        else:
            out += bnets[name]
    for name in sorted(new):
        out += rnets[name]
    out += base[end:]
    with open(args.out, 'w') as f:
        f.writelines(out)

    if args.nets_only:
        head = [line for line in base[:bsec['COMPONENTS'][0]] if not line.startswith(('ROW ', 'TRACKS ', 'GCELLGRID '))]
        with open(args.nets_only, 'w') as f:
            f.writelines(head)
            f.write('NETS %d ;\n' % len(touched))
            for name in sorted(touched):
                f.writelines(rnets[name])
            f.write('END NETS\nEND DESIGN\n')
    print('eco_splice: %d nets rerouted in place, %d new, %d kept as in the base' % (replaced, len(new), len(border) - replaced))


if __name__ == '__main__':
    sys.exit(main())
