#!/usr/bin/env python3
"""Nets of a flat netlist found by the function they carry, for the threshold change.

    eco_find_nets.py NETLIST [--change]

Simulates the netlist's logic on 4,096 random states of its registers, inputs and macro
outputs (bit-parallel, with the cells' functions from the kit's Liberty) and names every
net whose value equals, or is the complement of, one of:

    backlog[i]   bit i of the egress backlog, u_egress.write_ptr_q - u_egress.read_ptr_q
    lt           backlog < the snapshot's BACKLOG_THRESHOLD (u_regs.u_snapshot.dst_data[25:16])
    below400     backlog < 400

This is how eco/threshold/layout.tcl's net names were found on release 1.2's routed
netlists. With --change, the netlist must be the changed one: eco_thr_below400 must
carry below400 and eco_thr_room lt & below400, else the exit status is 1.
A match on random states is evidence, not a proof; the sign-off equivalence check is the
proof.
"""
import argparse
import collections
import glob
import gzip
import os
import re
import sys

import numpy as np

PLATFORM = os.path.join(os.environ.get('FLOW_HOME', '/opt/orfs/flow'), 'platforms/asap7/lib/NLDM')
POWER = {'VDD', 'VSS'}
WORDS = 64


def liberty_cells():
    """Cell name -> {pin: (direction, function)} from the kit's TT Liberty of every Vt."""
    cells = {}
    for path in sorted(glob.glob(PLATFORM + '/asap7sc7p5t_*_TT_*.lib*')):
        text = (gzip.open(path, 'rt') if path.endswith('.gz') else open(path)).read()
        starts = [m for m in re.finditer(r'\n\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)', text)]
        for k, m in enumerate(starts):
            body = text[m.end(): starts[k + 1].start() if k + 1 < len(starts) else len(text)]
            pins = {}
            for pm in re.finditer(r'\bpin\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)\s*\{', body):
                seg = body[pm.end():]
                head = seg[:seg.find('timing')] if 'timing' in seg[:4000] else seg[:2000]
                d = re.search(r'direction\s*:\s*"?(\w+)"?', head)
                f = re.search(r'function\s*:\s*"([^"]*)"', head)
                pins[pm.group(1)] = (d.group(1) if d else None, f.group(1) if f else None)
            cells[m.group(1)] = pins
    if not cells:
        raise SystemExit('eco_find_nets: no Liberty under ' + PLATFORM)
    return cells


def netlist(path):
    text = open(path).read()
    body = text[text.find(');') + 2:]
    insts = {}
    for m in re.finditer(r'^\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\]]*)\s*\((.*?)\);', body, re.S | re.M):
        cell, name, conns = m.groups()
        if cell in ('wire', 'input', 'output', 'assign', 'module', 'endmodule', 'inout'):
            continue
        insts[name.lstrip('\\')] = (cell, dict(re.findall(r'\.([A-Za-z0-9_]+)\s*\(\s*([^()]*?)\s*\)', conns)))
    if not insts:
        raise SystemExit('eco_find_nets: no cell in ' + path)
    return insts, re.findall(r'assign\s+(\S+)\s*=\s*(\S+)\s*;', body)


def expr(function):
    e = function.replace('!', '~').replace('*', '&').replace('+', '|')
    return compile(re.sub(r'\b([A-Z][A-Z0-9_]*)\b', lambda m: 'v["%s"]' % m.group(1), e), function, 'eval')


def simulate(insts, assigns, cells):
    rng = np.random.default_rng(1)
    rand = lambda: rng.integers(0, 2 ** 64 - 1, size=WORDS, dtype=np.uint64, endpoint=True)
    val, state, drivers, comb = {}, {}, {}, []
    for name, (cell, pins) in insts.items():
        lib = cells.get(cell)
        if lib is None:
            continue  # macro: its outputs are random
        outs = [p for p, (d, f) in lib.items() if d == 'output' and p not in POWER and p in pins]
        if cell.startswith(('SDF', 'DFF', 'ICG', 'DHL', 'DLL', 'ASYNC')):
            for p in outs:
                s = rand()
                state[name] = s
                val[pins[p]] = ~s if p == 'QN' else s
        elif cell.startswith('TIEHI'):
            val[pins['H']] = np.full(WORDS, ~np.uint64(0))
        elif cell.startswith('TIELO'):
            val[pins['L']] = np.zeros(WORDS, np.uint64)
        elif outs:
            for p in outs:
                drivers[pins[p]] = name
            comb.append(name)
    users = collections.defaultdict(list)
    waiting = {}
    for name in comb:
        cell, pins = insts[name]
        ins = [pins[p] for p, (d, f) in cells[cell].items() if d == 'input' and p not in POWER and p in pins]
        need = {n for n in ins if n in drivers}
        waiting[name] = len(need)
        for n in need:
            users[n].append(name)
    ready = collections.deque(n for n in comb if waiting[n] == 0)
    order = []
    while ready:
        name = ready.popleft()
        order.append(name)
        cell, pins = insts[name]
        for p, (d, f) in cells[cell].items():
            if d == 'output' and p in pins:
                for u in users.get(pins[p], []):
                    waiting[u] -= 1
                    if waiting[u] == 0:
                        ready.append(u)
    if len(order) != len(comb):
        raise SystemExit('eco_find_nets: %d cells lie on a loop or are not reached' % (len(comb) - len(order)))

    def get(net):
        if net not in val:
            val[net] = {"1'b0": np.zeros(WORDS, np.uint64), "1'b1": np.full(WORDS, ~np.uint64(0))}.get(net) if net in ("1'b0", "1'b1") else rand()
        return val[net]
    code = {}
    for name in order:
        cell, pins = insts[name]
        lib = cells[cell]
        v = {p: get(pins[p]) for p, (d, f) in lib.items() if d == 'input' and p not in POWER and p in pins}
        for p, (d, f) in lib.items():
            if d == 'output' and p in pins:
                if not f:
                    raise SystemExit('eco_find_nets: %s/%s has no function' % (cell, p))
                key = (cell, p)
                if key not in code:
                    code[key] = expr(f)
                val[pins[p]] = eval(code[key], {'v': v})
    for a, b in assigns:
        val[a] = get(b)
    return val, state


def bits(words):
    return np.unpackbits(words.view(np.uint8), bitorder='little').astype(bool)


def pack(flags):
    return np.packbits(flags.astype(np.uint8), bitorder='little').view(np.uint64)


def register(state, prefix, width):
    out = []
    for i in range(width):
        found = [k for k in state if k.startswith('%s[%d]' % (prefix, i))]
        if len(found) != 1:
            raise SystemExit('eco_find_nets: %d registers for %s[%d]' % (len(found), prefix, i))
        out.append(bits(state[found[0]]).astype(int) << i)
    return sum(out)


def main():
    ap = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    ap.add_argument('netlist')
    ap.add_argument('--change', action='store_true')
    args = ap.parse_args()
    insts, assigns = netlist(args.netlist)
    val, state = simulate(insts, assigns, liberty_cells())
    backlog = (register(state, 'u_egress.write_ptr_q', 10) - register(state, 'u_egress.read_ptr_q', 10)) & 1023
    threshold = register(state, 'u_regs.u_snapshot.dst_data', 26) >> 16
    targets = {'backlog[%d]' % i: (backlog >> i) & 1 == 1 for i in range(10)}
    targets['lt'] = backlog < threshold
    targets['below400'] = backlog < 400
    targets['lt & below400'] = (backlog < threshold) & (backlog < 400)
    by_value = {}
    for name, flags in targets.items():
        by_value[pack(flags).tobytes()] = (name, '')
        by_value[(~pack(flags)).tobytes()] = (name, '!')
    found = collections.defaultdict(list)
    for net, words in val.items():
        hit = by_value.get(words.tobytes())
        if hit:
            found[hit].append(net)
    for name in targets:
        for sign in ('', '!'):
            if (name, sign) in found:
                print('%-16s %s' % (sign + name, ' '.join(sorted(found[(name, sign)]))))
    if not args.change:
        return 0
    failed = 0
    for net, name in (('eco_thr_below400', 'below400'), ('eco_thr_room', 'lt & below400')):
        if net not in val:
            print('FAIL %s is not in %s' % (net, args.netlist))
            failed = 1
        elif val[net].tobytes() != pack(targets[name]).tobytes():
            print('FAIL %s does not carry %s' % (net, name))
            failed = 1
        else:
            print('PASS %s carries %s on 4096 random states' % (net, name))
    return failed


if __name__ == '__main__':
    sys.exit(main())
