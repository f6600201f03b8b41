#!/usr/bin/env python3
"""Area breakdown by unit from the synthesis cell report of a hierarchy-kept run.

Reads the per-module cell report that tools/synth.tcl writes when KEEP_HIERARCHY=1
and prints, per instance below the top, cells, flip-flops, area and area with every
flip-flop swapped to its scan flop (the swap that the scan stage makes).
Usage: breakdown.py REPORT TOP SCAN_AREA_FILE
"""
import re
import sys

report, top = sys.argv[1], sys.argv[2]
# scan flop area of each flop master, as the scan stage swaps them
swap = {}
for line in open(sys.argv[3]):
    if line.strip() and not line.startswith('#'):
        flop, scan_area = line.split()
        swap[flop] = float(scan_area)

modules = {}
current = None
in_sub = False
for line in open(report):
    if line.startswith('=== design hierarchy ==='):
        break
    m = re.match(r'^=== (\S+) ===', line)
    if m:
        current = {'cells': 0, 'area': 0.0, 'flops': 0, 'scan_extra': 0.0, 'subs': {}}
        modules[m.group(1)] = current
        in_sub = False
        continue
    if current is None:
        continue
    m = re.match(r'^\s+(\d+)\s+([\d.]+)\s+(sg13g2_\S+|RM_\S+|dsb_partition)\s*$', line)
    if m and not in_sub:
        count, area, cell = int(m.group(1)), float(m.group(2)), m.group(3)
        if cell.startswith('RM_') or cell == 'dsb_partition':
            continue  # macros and hardened partitions stand apart from the cell area
        current['cells'] += count
        current['area'] += area
        if cell in swap:
            current['flops'] += count
            current['scan_extra'] += count * swap[cell] - area
        continue
    if re.match(r'^\s+\d+\s+-\s+submodules', line):
        in_sub = True
        continue
    m = re.match(r'^\s+(\d+)\s+-\s+(\S+)\s*$', line)
    if m and in_sub:
        current['subs'][m.group(2)] = int(m.group(1))
        continue
    if re.match(r'^\s+\d+\s+-\s+ports|^\s+\d+\s+-\s+port bits|^\s+\d+\s+[\d.]+\s+cells\s*$', line):
        continue
    if line.strip().startswith('Chip area') or line.strip().startswith('of which') or not line.strip():
        in_sub = False if not line.strip() else in_sub
        continue
    raise SystemExit(f'breakdown: unparsed line in {report}: {line.rstrip()}')

if top not in modules:
    raise SystemExit(f'breakdown: no module {top} in {report}')


def total(name):
    mod = modules[name]
    t = {k: mod[k] for k in ('cells', 'area', 'flops', 'scan_extra')}
    for sub, n in mod['subs'].items():
        if sub not in modules:
            raise SystemExit(f'breakdown: submodule {sub} has no entry')
        s = total(sub)
        for k in t:
            t[k] += n * s[k]
    return t


rows = []
for sub, n in modules[top]['subs'].items():
    rows.append((sub, n, total(sub)))
own = {k: modules[top][k] for k in ('cells', 'area', 'flops', 'scan_extra')}
rows.append((top + ' (own logic)', 1, own))
whole = total(top)
print(f"{'unit':32s} {'n':>3s} {'cells':>8s} {'flops':>7s} {'area um2':>11s} {'with scan':>11s} {'share':>6s}")
for name, n, t in sorted(rows, key=lambda r: -r[1] * (r[2]['area'] + r[2]['scan_extra'])):
    a = n * t['area']
    s = n * (t['area'] + t['scan_extra'])
    print(f"{name:32s} {n:3d} {n * t['cells']:8d} {n * t['flops']:7d} {a:11.0f} {s:11.0f} "
          f"{100 * s / (whole['area'] + whole['scan_extra']):5.1f}%")
print(f"{'total':32s} {'':3s} {whole['cells']:8d} {whole['flops']:7d} {whole['area']:11.0f} "
      f"{whole['area'] + whole['scan_extra']:11.0f}")

# register groups of each module, from the hierarchy-kept netlist beside the report
netlist = report.replace('synth_cells.rpt', 'synth.v')
groups = {}
module = None
for line in open(netlist):
    m = re.match(r'\s*module\s+\\?([^\s(]+)', line)
    if m:
        module = m.group(1)
        continue
    m = re.match(r'\s*(\S+)\s+\\?(\S+)\s*\(', line)
    if m and m.group(1) in swap and module:
        name = re.sub(r'\[\d+\]', '', m.group(2))
        name = re.sub(r'\$.*', '', re.sub(r'_reg.*', '', name))
        name = re.sub(r'\.\d+$', '', name)
        groups.setdefault(module, {}).setdefault(name, 0)
        groups[module][name] += 1
print()
print('register groups of each module (flops, largest first)')
seen = set()
for module, count in sorted(groups.items()):
    base = re.sub(r'(\$\d+|__[0-9a-f]+)$', '', module)
    if base in seen:
        continue
    seen.add(base)
    top_groups = sorted(count.items(), key=lambda g: -g[1])[:6]
    print(f"{base:28s} {sum(count.values()):5d}  " + ', '.join(f'{n} {c}' for n, c in top_groups))
