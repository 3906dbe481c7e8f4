#!/usr/bin/env python3
"""The design description of a late change's patched copy, as seen from the project root.

    eco_design.py TREE OUT.json

TREE is the patched copy (build/eco/CHANGE/tree), whose own design.json names its files
relative to the copy. OUT.json names the same files under TREE, so that a sign-off
configuration at the project root can check the patched design; each bench run also gets
+cases=TREE/tests/cases, since the bench reads its case files relative to the root.
Stops on a named file that the copy lacks.
"""
import json
import os
import sys


def main():
    if len(sys.argv) != 3:
        raise SystemExit(__doc__)
    tree, out = sys.argv[1].rstrip('/'), sys.argv[2]
    d = json.load(open(os.path.join(tree, 'design.json')))
    missing = []

    def under(path):
        full = os.path.join(tree, path)
        if not os.path.exists(full):
            missing.append(full)
        return full

    d['files'] = [under(p) for p in d['files']]
    d['inc'] = [under(p) for p in d.get('inc') or []]
    bench = d['bench']
    for key in ('files', 'inc', 'data'):
        bench[key] = [under(p) for p in bench.get(key) or []]
    if any('+cases=' in args for args in bench['plusargs']):
        raise SystemExit('eco_design: a bench run of %s already names +cases' % tree)
    bench['plusargs'] = [args + ' +cases=%s/tests/cases' % tree for args in bench['plusargs']]
    for key in ('spec', 'model'):
        if d.get(key):
            d[key] = under(d[key])
    d['flow']['config'] = under(d['flow']['config'])
    d['flow']['sdc'] = [under(p) for p in d['flow']['sdc']]
    if missing:
        raise SystemExit('eco_design: the copy lacks ' + ' '.join(missing))
    with open(out, 'w') as f:
        json.dump(d, f, indent=1)
        f.write('\n')


if __name__ == '__main__':
    main()
