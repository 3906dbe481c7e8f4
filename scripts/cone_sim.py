#!/usr/bin/env python3
"""Register cones of two netlists of one design, compared by random simulation.

    cone_sim.py NETLIST_A NETLIST_B --registers PATTERN [--work DIR] [--words N] [--abc ABC]

For each register whose instance name matches PATTERN (a shell pattern) in both
netlists, the logic in front of its D pin is traced back to register outputs, macro
outputs, ports and constants, which are paired by name (a register's output by its
instance name, a macro's by instance and pin, a port by its name). Every cell's
function comes from the kit's Liberty, and scan_en is held at 0. Both cones of each
register go into one BLIF miter, which ABC simulates on N words of 64 random input
patterns (16,384 by default, about a million patterns).

This is evidence, not a proof: it stands in where the sign-off equivalence check leaves
XOR trees that two syntheses built differently undecided, and global BDDs of the same
cones did not finish in 10 minutes. Exit status 0 when no pattern tells the cones apart,
1 when one does or a register is missing from either netlist, 2 when the simulation
could not be run.
"""
import argparse
import fnmatch
import itertools
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eco_find_nets as nets  # noqa: E402

SEQUENTIAL = ('SDF', 'DFF', 'ICG', 'DHL', 'DLL', 'ASYNC')
HELD = {'scan_en': False}


def index(path, cells):
    insts, assigns = nets.netlist(path)
    driver = {}
    for name, (cell, pins) in insts.items():
        lib = cells.get(cell)
        for pin, net in pins.items():
            if lib is None:
                driver[net] = ('macro', name, pin)
            elif lib.get(pin, (None,))[0] == 'output' and pin not in nets.POWER:
                driver[net] = ('cell', name, pin)
    alias = dict(assigns)
    return insts, driver, alias


def cone(tag, insts, driver, alias, cells, start_net, out):
    """BLIF lines of the logic behind start_net; inputs are named by what they stand for."""
    names = {}
    lines = []
    inputs = set()

    def visit(net):
        while net in alias:
            net = alias[net]
        if net in names:
            return names[net]
        if net in ("1'b0", "1'b1"):
            sig = 'const%s' % net[-1]
            inputs.add(sig)
            names[net] = sig
            return sig
        if net in HELD:
            sig = 'held_%s' % net
            inputs.add(sig)
            names[net] = sig
            return sig
        d = driver.get(net)
        if d is None:
            sig = 'port:%s' % net
            inputs.add(sig)
        elif d[0] == 'macro':
            sig = 'macro:%s/%s' % (d[1], d[2])
            inputs.add(sig)
        else:
            cell, pins = insts[d[1]]
            if cell.startswith(SEQUENTIAL):
                sig = 'reg:%s/%s' % (d[1], d[2])
                inputs.add(sig)
            elif cell.startswith('TIEHI'):
                sig = 'const1'
                inputs.add(sig)
            elif cell.startswith('TIELO'):
                sig = 'const0'
                inputs.add(sig)
            else:
                lib = cells[cell]
                fn = lib[d[2]][1]
                if not fn:
                    raise SystemExit(2)
                ins = [p for p, (dr, f) in lib.items() if dr == 'input' and p not in nets.POWER]
                sigs = [visit(pins[p]) for p in ins]
                sig = '%s:n%d' % (tag, len(names))
                code = nets.expr(fn)
                rows = []
                for values in itertools.product((0, 1), repeat=len(ins)):
                    v = dict(zip(ins, [(-1 if b else 0) for b in values]))
                    if eval(code, {'v': v}) & 1:
                        rows.append(''.join(str(b) for b in values) + ' 1')
                lines.append('.names %s %s' % (' '.join(sigs), sig))
                lines.extend(rows)
        names[net] = sig
        return sig
    top = visit(start_net)
    lines.append('.names %s %s' % (top, out))
    lines.append('1 1')
    return lines, inputs


def registers(insts, pattern):
    return {n: pins for n, (cell, pins) in insts.items() if cell.startswith(('SDF', 'DFF')) and fnmatch.fnmatchcase(n, pattern)}


def main():
    ap = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    ap.add_argument('netlist_a')
    ap.add_argument('netlist_b')
    ap.add_argument('--registers', required=True)
    ap.add_argument('--work', default='build/cone_sim')
    ap.add_argument('--words', type=int, default=16384)
    ap.add_argument('--abc', default='yosys-abc')
    args = ap.parse_args()
    cells = nets.liberty_cells()
    a = index(args.netlist_a, cells)
    b = index(args.netlist_b, cells)
    ra, rb = registers(a[0], args.registers), registers(b[0], args.registers)
    if not ra:
        print('FAIL no register matches %s in %s' % (args.registers, args.netlist_a))
        return 1
    if set(ra) != set(rb):
        print('FAIL registers in one netlist only: %s' % ' '.join(sorted(set(ra) ^ set(rb))[:10]))
        return 1
    blif = ['.model cones']
    body = []
    inputs = set()
    outputs = []
    for k, reg in enumerate(sorted(ra)):
        la, ia = cone('a%d' % k, *a, cells, ra[reg]['D'], 'a%d:out' % k)
        lb, ib = cone('b%d' % k, *b, cells, rb[reg]['D'], 'b%d:out' % k)
        body += la + lb
        body += ['.names a%d:out b%d:out diff%d' % (k, k, k), '10 1', '01 1']
        inputs |= ia | ib
        outputs.append('diff%d' % k)
    consts = sorted(i for i in inputs if i.startswith(('const', 'held_')))
    free = sorted(inputs - set(consts))
    blif.append('.inputs ' + ' '.join(free))
    blif.append('.outputs ' + ' '.join(outputs))
    for c in consts:
        blif.append('.names %s' % c + ('\n1' if c == 'const1' else ''))
    blif += body
    blif.append('.end')
    os.makedirs(args.work, exist_ok=True)
    path = os.path.join(args.work, 'cones.blif')
    with open(path, 'w') as f:
        f.write('\n'.join(blif) + '\n')
    print('%d registers, %d shared inputs, miter in %s' % (len(ra), len(free), path))
    command = 'read_blif %s; strash; orpos; sim -F 1 -W %d -v' % (path, args.words)
    try:
        run = subprocess.run([args.abc, '-c', command], capture_output=True, text=True, timeout=1800)
    except (OSError, subprocess.TimeoutExpired) as err:
        print('ERROR the simulation did not run: %s' % err)
        return 2
    with open(os.path.join(args.work, 'abc.log'), 'w') as f:
        f.write(run.stdout + run.stderr)
    if run.returncode == 0 and re.search(r'did not assert the outputs', run.stdout):
        print('PASS %d registers %s: no difference on %d random patterns (not a proof)' % (len(ra), args.registers, 64 * args.words))
        return 0
    if re.search(r'asserted', run.stdout) or re.search(r'[Oo]utput .* was asserted', run.stdout):
        print('FAIL the cones differ on a random pattern (%s)' % os.path.join(args.work, 'abc.log'))
        return 1
    print('ERROR the simulation gave no answer (%s)' % os.path.join(args.work, 'abc.log'))
    return 2


if __name__ == '__main__':
    sys.exit(main())
