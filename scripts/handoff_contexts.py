#!/usr/bin/env python3
"""Table of the eight placed contexts for the hand-off notes (make handoff-contexts): origin and
orientation from the routed top (lines 'CTX name x y orient' of scripts/slice_contexts.tcl), and
flat setup and hold slack of each group from make flat-timing's summary, in both modes at SS and
FF. A missing group or session is an error."""
import sys
if len(sys.argv) != 3:
    sys.exit('usage: handoff_contexts.py CONTEXTS SUMMARY')
ctx_file, summary = sys.argv[1], sys.argv[2]
ctx = {}
for line in open(ctx_file):
    if line.startswith('CTX '):
        _, name, x, y, orient = line.split()
        ctx[name] = (float(x), float(y), orient)
flat = {}
for line in open(summary):
    f = line.split()
    if len(f) == 11 and (f[0].startswith('u_slice_') or f[0] == 'top'):
        flat[(f[0], f[1], f[2])] = (float(f[3]), float(f[7]))
if len(ctx) != 8:
    sys.exit('%d slice instances in %s, not 8' % (len(ctx), ctx_file))
keys = [('func', 'SS'), ('func', 'FF'), ('shift', 'SS'), ('shift', 'FF')]
groups = sorted(ctx) + [n + '>top' for n in sorted(ctx)] + ['top']
rows = []
for g in groups:
    base = g.split('>')[0]
    origin = '%.3f, %.3f' % ctx[base][:2] if g in ctx else ''
    orient = ctx[base][2] if g in ctx else ''
    cells = []
    for mode, corner in keys:
        if (g, mode, corner) not in flat:
            sys.exit('no %s %s %s in %s' % (g, mode, corner, summary))
        s, h = flat[(g, mode, corner)]
        cells.append('%.1f / %.1f' % (s, h))
    rows.append([g, origin, orient] + cells)
head = ['group', 'origin (um)', 'orient.', 'func SS', 'func FF', 'shift SS', 'shift FF']
w = [max(len(r[i]) for r in rows + [head]) for i in range(len(head))]
rule = '  '.join('=' * x for x in w)
print(rule); print('  '.join(h.ljust(x) for h, x in zip(head, w)).rstrip()); print(rule)
for r in rows:
    print('  '.join(c.ljust(x) for c, x in zip(r, w)).rstrip())
print(rule)
