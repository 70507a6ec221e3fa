#!/usr/bin/env python3
"""Holds a final DEF to the spare-cell targets: complete clusters, their
share of the instances, their reach, and every spare input tied. After a
metal-only fix, --used N counts the spares in use as logic, lists them by
cluster, and reports the free share and each kind's reach."""

import argparse
import collections
import re
import sys

from check_floorplan import Def, Lef

OTHER_CELLS = re.compile(r'^(FILLER|TAPCELL|DECAP)')
SPARE = re.compile(r'^spare_c(\d+)_')
FLOP = re.compile(r'^S?DFF?H')


def parse_mix(text):
    mix = {}
    for item in text.split(','):
        master, count = item.split(':')
        mix[master] = int(count)
    return mix


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--lef', action='append', required=True)
    parser.add_argument('--mix', required=True, help='master:count,... of one cluster, tie cells left out')
    parser.add_argument('--tie', required=True, help='master of the tie cells')
    parser.add_argument('--tie-loads', type=int, required=True, help='most inputs on one tie cell')
    parser.add_argument('--tie-reach', type=float, required=True, help='farthest load of a tie cell, um')
    parser.add_argument('--reach', type=float, required=True, help='farthest cell from a complete cluster, um')
    parser.add_argument('--share', required=True, help='lowest and highest share of spares, percent, as LOW,HIGH')
    parser.add_argument('--free-pins', default='CLK,SE', help='flop inputs that are not tied')
    parser.add_argument('--table', help='write the spare cells as a CSV table')
    parser.add_argument('--used', type=int, help='spares that a fix has put to use, counted as logic')
    args = parser.parse_args()

    lef = Lef()
    for path in args.lef:
        lef.read(path)
    design = Def(args.def_file)
    mix = parse_mix(args.mix)
    low, high = (float(value) for value in args.share.split(','))
    free_pins = set(args.free_pins.split(','))
    faults = []

    def size_of(master):
        if master not in lef.macros:
            faults.append('no LEF for %s' % master)
            lef.macros[master] = {'class': '', 'size': (0.0, 0.0), 'pins': {}}
        return lef.macros[master]['size']

    def centre(component):
        width, height = size_of(component['master'])
        if component['orient'] in ('E', 'W', 'FE', 'FW'):
            width, height = height, width
        return component['x'] + width / 2, component['y'] + height / 2

    # nets, their drivers and their loads
    net_of = {}
    for net, members in design.nets.items():
        for member in members:
            net_of[member] = net
    driver_of = {}
    loads_of = collections.defaultdict(list)
    for net, members in design.nets.items():
        for instance, pin in members:
            if instance == 'PIN':
                if design.pins.get(pin, {}).get('direction') == 'INPUT':
                    driver_of[net] = 'PIN'
                continue
            component = design.components.get(instance)
            if component is None:
                continue
            direction = lef.macros.get(component['master'], {}).get('pins', {}).get(pin, {}).get('direction')
            if direction == 'OUTPUT':
                driver_of[net] = instance
            else:
                loads_of[net].append(instance)
    # spares in use: a gate or flop whose output drives a load
    def drives_load(name):
        component = design.components[name]
        if component['master'] == args.tie:
            return False
        for pin, kind in lef.macros.get(component['master'], {}).get('pins', {}).items():
            if kind['direction'] == 'OUTPUT' and loads_of.get(net_of.get((name, pin))):
                return True
        return False

    used = set()
    if args.used is not None:
        used = {name for name in design.components if SPARE.match(name) and drives_load(name)}
        if len(used) != args.used:
            faults.append('%d spares are in use, not %d' % (len(used), args.used))

    # clusters and the rest
    clusters = collections.defaultdict(list)
    cells = []
    counted = 0
    for name, component in design.components.items():
        found = SPARE.match(name)
        if found and name not in used:
            clusters[int(found.group(1))].append(name)
            continue
        if OTHER_CELLS.match(component['master']):
            continue
        counted += 1
        if lef.macros.get(component['master'], {}).get('class') == 'CORE':
            cells.append(name)
    if not clusters:
        faults.append('no spare cells (spare_c*)')
    spares = sum(len(members) for members in clusters.values())

    complete = []
    for number in sorted(clusters):
        kinds = collections.Counter(design.components[name]['master'] for name in clusters[number])
        ties = kinds.pop(args.tie, 0)
        missing = {master: count - kinds.get(master, 0) for master, count in mix.items() if kinds.get(master, 0) < count}
        if missing or not ties:
            # After a fix the clusters that gave cells to it are reported, not
            # judged: the base's targets were met before the fix.
            lack = 'cluster %02d lacks %s' % (number, ', '.join(
                ['%d %s' % (count, master) for master, count in missing.items()] + ([] if ties else ['a tie cell'])))
            if args.used is None:
                faults.append(lack)
            else:
                print('spare check: %s' % lack)
        else:
            complete.append(number)

    # share of the instances, spares and fill, decap and tap cells not counted
    share = 100.0 * spares / counted if counted else 0.0
    if not low <= share <= high and args.used is None:
        faults.append('spares are %.2f%% of %d instances, not within %s%% to %s%%' % (share, counted, low, high))

    # reach: every standard cell to the nearest cell of a complete cluster
    points = [centre(design.components[name]) for number in complete for name in clusters[number]]
    worst = (0.0, None)
    far = 0
    if points:
        grid = collections.defaultdict(list)
        step = args.reach
        for x, y in points:
            grid[(int(x // step), int(y // step))].append((x, y))
        for name in cells:
            x, y = centre(design.components[name])
            column, row = int(x // step), int(y // step)
            nearest = min((abs(x - px) + abs(y - py) for dx in (-1, 0, 1) for dy in (-1, 0, 1)
                           for px, py in grid.get((column + dx, row + dy), [])), default=float('inf'))
            if nearest > args.reach:
                nearest = min(abs(x - px) + abs(y - py) for px, py in points)
            if nearest > worst[0]:
                worst = (nearest, name)
            if nearest > args.reach:
                far += 1
    if far and args.used is None:
        faults.append('%d standard cells are farther than %.0f um from a complete cluster, the worst %s at %.1f um'
                      % (far, args.reach, worst[1], worst[0]))

    # ties: every spare input on a tie cell's net, except the flops' free pins
    untied = []
    in_use = []
    table = []
    for name in sorted(used):
        pins = lef.macros.get(design.components[name]['master'], {}).get('pins', {})
        for pin, kind in sorted(pins.items()):
            if kind['use'] in ('SIGNAL', 'CLOCK') and kind['direction'] != 'OUTPUT':
                net = net_of.get((name, pin))
                if net is None or driver_of.get(net) is None:
                    untied.append('%s/%s (spare in use, input on no driven net)' % (name, pin))
    for number in sorted(clusters):
        for name in sorted(clusters[number]):
            component = design.components[name]
            master = component['master']
            pins = lef.macros.get(master, {}).get('pins', {})
            tie_nets = set()
            for pin, kind in sorted(pins.items()):
                if kind['use'] not in ('SIGNAL', 'CLOCK'):
                    continue
                net = net_of.get((name, pin))
                if kind['direction'] == 'OUTPUT':
                    if master != args.tie and net is not None and loads_of.get(net):
                        in_use.append('%s/%s' % (name, pin))
                    continue
                if FLOP.match(master) and pin in free_pins:
                    if net is None or driver_of.get(net) is None:
                        untied.append('%s/%s (flop pin on no driven net)' % (name, pin))
                    elif driver_of[net] != 'PIN' and design.components[driver_of[net]]['master'] == args.tie:
                        untied.append('%s/%s (flop pin on a tie cell)' % (name, pin))
                    continue
                driver = driver_of.get(net) if net else None
                if driver in (None, 'PIN') or design.components[driver]['master'] != args.tie:
                    untied.append('%s/%s' % (name, pin))
                else:
                    tie_nets.add(net)
            x, y = centre(component)
            table.append((name, master, x, y, number, ' '.join(sorted(tie_nets))))
    for pin in untied:
        print('spare check: input not tied: %s' % pin)
    if untied:
        faults.append('%d spare inputs not tied, such as %s' % (len(untied), ', '.join(untied[:5])))
    if in_use:
        faults.append('%d spare outputs drive a load, such as %s' % (len(in_use), ', '.join(in_use[:5])))

    most_loads = 0
    farthest = 0.0
    for name, component in design.components.items():
        if not SPARE.match(name) or component['master'] != args.tie:
            continue
        net = net_of.get((name, next((pin for pin, kind in lef.macros[args.tie]['pins'].items()
                                      if kind['direction'] == 'OUTPUT'), None)))
        loads = loads_of.get(net, [])
        most_loads = max(most_loads, len(loads))
        tx, ty = centre(component)
        for load in loads:
            lx, ly = centre(design.components[load])
            farthest = max(farthest, abs(tx - lx) + abs(ty - ly))
        strangers = [load for load in loads if not SPARE.match(load)]
        if strangers:
            faults.append('tie cell %s also holds %s' % (name, strangers[0]))
    if most_loads > args.tie_loads:
        faults.append('a spare tie cell holds %d inputs, over %d' % (most_loads, args.tie_loads))
    if farthest > args.tie_reach:
        faults.append('a spare tie cell reaches %.1f um, over %.1f um' % (farthest, args.tie_reach))

    # After a fix the table marks each spare free or in use, the used ones
    # without a tie net.
    if args.table:
        with open(args.table, 'w') as out:
            if args.used is None:
                out.write('instance,cell,x_um,y_um,cluster,tie_net\n')
                for name, master, x, y, number, nets in table:
                    out.write('%s,%s,%.3f,%.3f,%d,%s\n' % (name, master, x, y, number, nets))
            else:
                for name in used:
                    x, y = centre(design.components[name])
                    table.append((name, design.components[name]['master'], x, y, int(SPARE.match(name).group(1)), ''))
                out.write('instance,cell,x_um,y_um,cluster,tie_net,use\n')
                for name, master, x, y, number, nets in sorted(table, key=lambda row: (row[4], row[0])):
                    out.write('%s,%s,%.3f,%.3f,%d,%s,%s\n' % (name, master, x, y, number, nets,
                                                             'in use' if name in used else 'free'))

    print('spare check: %d clusters, %d complete, %d spare cells, %.2f%% of %d instances'
          % (len(clusters), len(complete), spares, share, counted))
    print('spare check: farthest of %d standard cells from a complete cluster %.1f um (%s), limit %.0f um'
          % (len(cells), worst[0], worst[1], args.reach))
    if clusters and len(complete) < len(clusters):
        anywhere = [centre(design.components[name]) for members in clusters.values() for name in members]
        reach_any = max((min(abs(x - px) + abs(y - py) for px, py in anywhere)
                         for x, y in (centre(design.components[name]) for name in cells)), default=0.0)
        print('spare check: farthest of %d standard cells from any cluster, complete or not, %.1f um'
              % (len(cells), reach_any))
    if args.used is not None:
        by_cluster = collections.defaultdict(list)
        for name in sorted(used):
            by_cluster[int(SPARE.match(name).group(1))].append('%s (%s)' % (name, design.components[name]['master']))
        for number in sorted(by_cluster):
            print('spare check: in use in cluster %02d: %s' % (number, ', '.join(by_cluster[number])))
        for master in mix:
            free = [centre(design.components[name]) for members in clusters.values() for name in members
                    if design.components[name]['master'] == master]
            reach = max((min((abs(x - px) + abs(y - py) for px, py in free), default=float('inf'))
                         for x, y in (centre(design.components[name]) for name in cells)), default=0.0)
            print('spare check: %-22s %3d free, farthest standard cell %.1f um from one' % (master, len(free), reach))
    print('spare check: %d untied spare inputs, %d spare outputs in use, tie cells hold at most %d inputs'
          ' and reach %.1f um' % (len(untied), len(in_use), most_loads, farthest))
    for fault in faults:
        print('spare check FAILED: %s' % fault)
    if faults:
        sys.exit(1)
    print('spare check: passed')


if __name__ == '__main__':
    main()
