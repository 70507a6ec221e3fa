#!/usr/bin/env python3
"""Reads a spare-cell table back against the physical netlist handed off
with it: every row's instance there with its cell and tie net, and every
spare of the netlist in the table. A table written after a fix marks each
spare free or in use, and a spare in use has no tie net."""

import argparse
import csv
import re
import sys

INSTANCE = re.compile(r'^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);', re.S | re.M)
CONNECTION = re.compile(r'\.(\w+)\(([^()]*)\)')


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--table', required=True)
    parser.add_argument('--netlist', required=True)
    args = parser.parse_args()

    text = re.sub(r'//[^\n]*|/\*.*?\*/', '', open(args.netlist).read(), flags=re.S)
    cells = {}
    for cell, name, body in INSTANCE.findall(text):
        cells[name.lstrip('\\')] = (cell, {net.strip() for _, net in CONNECTION.findall(body)})
    spares = {name for name in cells if name.startswith('spare_')}

    faults = []
    with open(args.table) as source:
        rows = list(csv.DictReader(source))
    expected = ['instance', 'cell', 'x_um', 'y_um', 'cluster', 'tie_net']
    if not rows or list(rows[0].keys()) not in (expected, expected + ['use']):
        sys.exit('read_spare_table: %s is empty or its columns are not %s[,use]' % (args.table, ','.join(expected)))
    listed = set()
    for row in rows:
        name = row['instance']
        listed.add(name)
        if name not in cells:
            faults.append('%s is not in the netlist' % name)
            continue
        cell, nets = cells[name]
        if cell != row['cell']:
            faults.append('%s is %s in the netlist, %s in the table' % (name, cell, row['cell']))
        use = row.get('use', 'free')
        if use not in ('free', 'in use'):
            faults.append('%s is marked %r, not free or in use' % (name, use))
        if use == 'in use' and row['tie_net'].split():
            faults.append('%s is in use but listed on tie nets' % name)
        for net in row['tie_net'].split():
            if net not in nets:
                faults.append('%s is not on tie net %s' % (name, net))
        float(row['x_um'])
        float(row['y_um'])
        int(row['cluster'])
    for name in sorted(spares - listed):
        faults.append('%s is in the netlist but not in the table' % name)

    for fault in faults[:20]:
        print('read_spare_table: %s' % fault)
    if faults:
        sys.exit('read_spare_table: %d faults in %s' % (len(faults), args.table))
    in_use = sum(row.get('use') == 'in use' for row in rows)
    print('read_spare_table: %d spare cells of %s found in %s, %d of them in use'
          % (len(rows), args.table, args.netlist, in_use))


if __name__ == '__main__':
    main()
