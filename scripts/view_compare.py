#!/usr/bin/env python3
"""Hand-off views of a changed layout against those of its base.

    view_compare.py BASE_DIR BASE_NAME NEW_DIR NEW_NAME [--may-differ PIN ...]

Compares the abstract LEF and the Liberty of each corner (SS, TT, FF) group by group (a
pin, the LEF's obstructions as OBS, the rest as the header), in any order, with the
generated-by comments and the library and macro names left out. Lines must match word
for word, but numbers may differ by 0.5 (ps, fF) or 1%, as two extractions of wiring
that the change runs beside differ. Exit status 1 if any group not named under
--may-differ (shell patterns) differs beyond that, or a view is missing. Groups that
differ within the tolerance are listed too.
"""
import argparse
import fnmatch
import os
import re
import sys


def lines(path, name):
    out = []
    for line in open(path):
        if 'generated-by' in line:
            continue
        out.append(line.replace(name, 'NAME'))
    return out


def liberty_groups(text):
    """For each line, the innermost pin (or bus) group that holds it, else 'header'."""
    owner = []
    stack = []
    depth = 0
    for line in text:
        m = re.match(r'\s*(pin|bus)\s*\(\s*"?([^")]+)"?\s*\)\s*\{', line)
        if m:
            stack.append((m.group(2), depth))
        owner.append(stack[-1][0] if stack else 'header')
        depth += line.count('{') - line.count('}')
        while stack and depth <= stack[-1][1]:
            stack.pop()
    return owner


def lef_groups(text):
    owner = []
    current = 'header'
    for line in text:
        m = re.match(r'\s*PIN\s+(\S+)', line)
        if m:
            current = m.group(1)
        elif re.match(r'\s*OBS\b', line):
            current = 'OBS'
        owner.append(current)
        if re.match(r'\s*END\s+(\S+)', line) and current != 'OBS' and line.split()[1] == current:
            current = 'header'
        elif current == 'OBS' and re.match(r'\s*END\s*$', line):
            current = 'header'
    return owner


NUMBER = re.compile(r'-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?')


def close(a, b):
    """Lines equal but for numbers within 0.5 or 1%."""
    if NUMBER.sub('#', a) != NUMBER.sub('#', b):
        return False
    for x, y in zip(NUMBER.findall(a), NUMBER.findall(b)):
        x, y = float(x), float(y)
        if abs(x - y) > max(0.5, 0.01 * max(abs(x), abs(y))):
            return False
    return True


def differing(base, new, groups):
    """Groups that differ beyond the tolerance, and groups that differ within it."""
    bg, ng = {}, {}
    for line, g in zip(base, groups(base)):
        bg.setdefault(g, []).append(line)
    for line, g in zip(new, groups(new)):
        ng.setdefault(g, []).append(line)
    beyond, within = [], []
    for g in sorted(set(bg) | set(ng)):
        a, b = bg.get(g), ng.get(g)
        if a == b:
            continue
        if a is None or b is None or len(a) != len(b) or not all(close(x, y) for x, y in zip(a, b)):
            beyond.append(g)
        else:
            within.append(g)
    return beyond, within


def main():
    ap = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    ap.add_argument('base_dir')
    ap.add_argument('base_name')
    ap.add_argument('new_dir')
    ap.add_argument('new_name')
    ap.add_argument('--may-differ', nargs='*', default=[])
    args = ap.parse_args()
    failed = 0
    views = [('LEF', '.lef', lef_groups)] + [('Liberty %s' % c, '.%s.lib' % c, liberty_groups) for c in ('SS', 'TT', 'FF')]
    for label, suffix, groups in views:
        bpath = os.path.join(args.base_dir, args.base_name + suffix)
        npath = os.path.join(args.new_dir, args.new_name + suffix)
        missing = [p for p in (bpath, npath) if not os.path.exists(p)]
        if missing:
            print('FAIL %s: missing %s' % (label, ' '.join(missing)))
            failed = 1
            continue
        diff, within = differing(lines(bpath, args.base_name), lines(npath, args.new_name), groups)
        unexpected = [g for g in diff if not any(fnmatch.fnmatchcase(g, p) for p in args.may_differ)]
        verdict = 'FAIL' if unexpected else 'PASS'
        failed |= bool(unexpected)
        print('%s %s: %d groups differ%s%s' % (verdict, label, len(diff), ': ' if diff else '', ' '.join(diff[:40])))
        if within:
            print('     %d groups differ within the tolerance: %s' % (len(within), ' '.join(within[:40])))
        if unexpected:
            print('     not allowed to differ: ' + ' '.join(unexpected[:40]))
    return failed


if __name__ == '__main__':
    sys.exit(main())
