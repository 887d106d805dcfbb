#!/usr/bin/env python3
"""Ground and coupling capacitance of the clock nets of clock_wire.tcl.

usage: clock_wire_caps.py SPEF FOLDER

Reads FOLDER/nets.tsv and FOLDER/layers.tsv from scripts/clock_wire.tcl and
an extracted SPEF, and writes FOLDER/caps.tsv (one row a net) and
FOLDER/summary.txt (length by layer and capacitance by level). A coupling
capacitor counts for each clock net at either end. Every clock net must have
a D_NET in the SPEF, or the script fails.
"""
import collections
import sys


def norm(name):
    return name.replace('\\', '')


def main():
    spef, folder = sys.argv[1], sys.argv[2]
    rows = [line.rstrip('\n').split('\t') for line in open(f'{folder}/nets.tsv')][1:]
    level = {norm(r[0]): r[1] for r in rows}
    length = {norm(r[0]): float(r[4]) for r in rows}
    names, unit, cur, section = {}, None, None, None
    ground = collections.Counter()
    coupling = collections.Counter()
    seen = set()

    def net_of(node):
        base = node.rsplit(':', 1)[0]
        return norm(names.get(base, base))

    for line in open(spef):
        if line.startswith('*C_UNIT'):
            value, name = line.split()[1:3]
            unit = float(value) * {'PF': 1e-12, 'FF': 1e-15}[name.upper()]
        elif line.startswith('*NAME_MAP'):
            section = 'map'
        elif section == 'map' and line[:1] == '*' and line[1:2].isdigit():
            key, value = line.split(None, 1)
            names[key] = value.strip()
        elif line.startswith('*D_NET'):
            key = line.split()[1]
            cur = norm(names.get(key, key))
            section = 'net'
            if cur in level:
                seen.add(cur)
        elif line.startswith('*CAP'):
            section = 'cap'
        elif line.startswith('*RES') or line.startswith('*CONN'):
            section = 'net'
        elif line.startswith('*END'):
            section = None
        elif section == 'cap':
            fields = line.split()
            if len(fields) == 3 and cur in level:
                ground[cur] += float(fields[2]) * unit
            elif len(fields) == 4:
                a, b = net_of(fields[1]), net_of(fields[2])
                value = float(fields[3]) * unit
                if a in level:
                    coupling[a] += value
                if b in level and b != a:
                    coupling[b] += value
    if unit is None:
        sys.exit('clock_wire_caps: no *C_UNIT in the SPEF')
    missing = sorted(set(level) - seen)
    if missing:
        sys.exit(f'clock_wire_caps: {len(missing)} clock nets have no D_NET, for example {missing[0]}')

    with open(f'{folder}/caps.tsv', 'w') as out:
        out.write('net\tlevel\tlength_um\tground_ff\tcoupling_ff\n')
        for name in sorted(level):
            out.write(f'{name}\t{level[name]}\t{length[name]:.1f}\t'
                      f'{ground[name] * 1e15:.2f}\t{coupling[name] * 1e15:.2f}\n')

    layers = [line.rstrip('\n').split('\t') for line in open(f'{folder}/layers.tsv')][1:]
    lines = ['Clock wire by layer (um)', '']
    lines.append(f"{'Layer':12s}{'upper':>12s}{'leaf':>12s}{'total':>12s}")
    by_layer = collections.defaultdict(dict)
    for lvl, layer, value in layers:
        by_layer[layer][lvl] = float(value)
    for layer, values in by_layer.items():
        up, leaf = values.get('upper', 0.0), values.get('leaf', 0.0)
        if up + leaf > 0:
            lines.append(f'{layer:12s}{up:12.0f}{leaf:12.0f}{up + leaf:12.0f}')
    lines += ['', 'Clock wire capacitance (pF)', '']
    lines.append(f"{'Level':12s}{'nets':>8s}{'length mm':>12s}{'ground':>10s}{'coupling':>10s}{'total':>10s}")
    for lvl in ('upper', 'leaf', 'all'):
        names_here = [n for n in level if lvl == 'all' or level[n] == lvl]
        g = sum(ground[n] for n in names_here) * 1e12
        c = sum(coupling[n] for n in names_here) * 1e12
        mm = sum(length[n] for n in names_here) / 1000
        lines.append(f'{lvl:12s}{len(names_here):8d}{mm:12.1f}{g:10.2f}{c:10.2f}{g + c:10.2f}')
    text = '\n'.join(lines) + '\n'
    open(f'{folder}/summary.txt', 'w').write(text)
    print(text, end='')


if __name__ == '__main__':
    main()
