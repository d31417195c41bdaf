#!/usr/bin/env python3
# Cells, registers and inverters of a synthesized netlist by top-level unit
import collections
import re
import sys

instance_pattern = re.compile(r'^\s*([A-Za-z0-9_]+)\s+(\\\S+|\S+)\s*\((.*?)\);', re.M | re.S)
pin_pattern = re.compile(r'\.(\w+)\(\s*(\\\S+\s|[^()]*?)\s*\)')
fanout_limit = 200


def unit_of(name):
    name = re.sub(r'\[\d+\]$', '', name)
    if '.' not in name:
        return None
    return re.sub(r'\[\d+\]', '[*]', name.split('.')[0])


def main(netlist):
    text = open(netlist).read()
    cells = {}
    for cell, name, body in instance_pattern.findall(text):
        if not (cell.endswith(('_L', '_SL', '_R')) or cell.startswith('fakeregfile')):
            continue
        nets = [net.strip().lstrip('\\') for pin, net in pin_pattern.findall(body)]
        cells[name.lstrip('\\')] = (cell, nets)
    if not cells:
        sys.exit(f'FAIL cells_by_unit: no cells read from {netlist}')

    # Named cells first, then cells with a named net, then by connection
    owner = {}
    loads = collections.defaultdict(list)
    for name, (cell, nets) in cells.items():
        for net in nets:
            loads[net].append(name)
        if unit_of(name):
            owner[name] = unit_of(name)
    for name, (cell, nets) in cells.items():
        if name not in owner:
            units = [unit_of(net) for net in nets if unit_of(net)]
            if units:
                owner[name] = collections.Counter(units).most_common(1)[0][0]
    queue = collections.deque(owner)
    while queue:
        name = queue.popleft()
        for net in cells[name][1]:
            if len(loads[net]) > fanout_limit:
                continue
            for other in loads[net]:
                if other not in owner:
                    owner[other] = owner[name]
                    queue.append(other)

    totals = collections.Counter()
    registers = collections.Counter()
    inverters = collections.Counter()
    for name, (cell, nets) in cells.items():
        unit = owner.get(name, 'unattributed')
        totals[unit] += 1
        registers[unit] += cell.startswith(('DFF', 'SDF'))
        inverters[unit] += cell.startswith('INV')
    print(f'{"unit":32s} {"cells":>8s} {"registers":>10s} {"inverters":>10s}')
    for unit, count in totals.most_common():
        print(f'{unit:32s} {count:8d} {registers[unit]:10d} {inverters[unit]:10d}')
    print(f'{"all":32s} {len(cells):8d} {sum(registers.values()):10d} {sum(inverters.values()):10d}')


if __name__ == '__main__':
    main(sys.argv[1])
