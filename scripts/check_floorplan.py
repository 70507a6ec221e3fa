#!/usr/bin/env python3
"""Holds a placed DEF and the flow's settings to the floorplan and scan targets."""

import argparse
import fnmatch
import re
import sys


def tokens_of(text):
    return re.findall(r'\(|\)|;|[^\s();]+', text)


class Lef:
    def __init__(self):
        self.macros = {}
        self.sites = {}

    def read(self, path):
        macro = None
        pin = None
        site = None
        with open(path) as source:
            for line in source:
                words = line.split()
                if not words:
                    continue
                if words[0] == 'SITE' and macro is None:
                    site = words[1]
                elif words[0] == 'SIZE' and macro is None and site is not None:
                    self.sites[site] = (float(words[1]), float(words[3]))
                    site = None
                if words[0] == 'MACRO':
                    name = words[1]
                    macro = {'class': '', 'size': (0.0, 0.0), 'pins': {}}
                    self.macros[name] = macro
                elif macro is None:
                    continue
                elif words[0] == 'CLASS' and pin is None:
                    macro['class'] = words[1]
                elif words[0] == 'SIZE':
                    macro['size'] = (float(words[1]), float(words[3]))
                elif words[0] == 'PIN':
                    pin = words[1]
                    macro['pins'][pin] = {'direction': 'INPUT', 'use': 'SIGNAL'}
                elif words[0] == 'DIRECTION' and pin is not None:
                    macro['pins'][pin]['direction'] = words[1]
                elif words[0] == 'USE' and pin is not None:
                    macro['pins'][pin]['use'] = words[1]
                elif words[0] == 'END' and len(words) > 1:
                    if pin is not None and words[1] == pin:
                        pin = None
                    elif words[1] == name:
                        macro = None


class Def:
    def __init__(self, path):
        with open(path) as source:
            text = source.read()
        self.units = 1000.0
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.special_layers = {}
        self._parse(text)

    def _section(self, text, name):
        found = re.search(r'^\s*%s\s+\d+\s*;(.*?)^\s*END\s+%s' % (name, name), text, re.S | re.M)
        if not found:
            return []
        return [entry.strip() for entry in re.split(r'(?:^|\s)-\s', found.group(1)) if entry.strip()]

    def _parse(self, text):
        units = re.search(r'UNITS\s+DISTANCE\s+MICRONS\s+(\d+)', text)
        if units:
            self.units = float(units.group(1))
        die = re.search(r'DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)', text)
        if not die:
            raise ValueError('no DIEAREA box')
        self.die = tuple(int(value) / self.units for value in die.groups())

        for row in re.finditer(r'^\s*ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)', text, re.M):
            site, x, y, count_x, count_y, step_x, step_y = row.groups()
            self.rows.append({'site': site, 'x': int(x) / self.units, 'y': int(y) / self.units,
                              'count': int(count_x) * int(count_y), 'step': int(step_x) / self.units})

        for entry in self._section(text, 'COMPONENTS'):
            words = tokens_of(entry)
            name, master = words[0], words[1]
            status, x, y, orient = 'UNPLACED', 0.0, 0.0, 'N'
            for index, word in enumerate(words):
                if word in ('PLACED', 'FIXED', 'COVER'):
                    status = word
                    x = int(words[index + 2]) / self.units
                    y = int(words[index + 3]) / self.units
                    orient = words[index + 5]
            self.components[name] = {'master': master, 'status': status, 'x': x, 'y': y, 'orient': orient}

        for entry in self._section(text, 'PINS'):
            words = tokens_of(entry)
            pin = {'name': words[0], 'net': None, 'layer': None, 'rect': None, 'place': None, 'direction': None,
                   'use': 'SIGNAL'}
            for index, word in enumerate(words):
                if word == 'USE':
                    pin['use'] = words[index + 1]
                elif word == 'NET':
                    pin['net'] = words[index + 1]
                elif word == 'DIRECTION':
                    pin['direction'] = words[index + 1]
                elif word == 'LAYER' and pin['layer'] is None:
                    pin['layer'] = words[index + 1]
                    numbers = [int(value) / self.units for value in words[index + 2:index + 10]
                               if re.fullmatch(r'-?\d+', value)]
                    pin['rect'] = numbers[:4]
                elif word in ('PLACED', 'FIXED', 'COVER'):
                    pin['place'] = (int(words[index + 2]) / self.units, int(words[index + 3]) / self.units,
                                    words[index + 5])
            self.pins[pin['name']] = pin

        for entry in self._section(text, 'NETS'):
            words = tokens_of(entry)
            members = []
            for index, word in enumerate(words):
                if word == '(' and index + 3 < len(words) and words[index + 3] == ')':
                    members.append((words[index + 1], words[index + 2]))
            self.nets[words[0]] = members

        for entry in self._section(text, 'SPECIALNETS'):
            words = tokens_of(entry)
            layers = set()
            for index, word in enumerate(words[:-1]):
                if word in ('ROUTED', 'FIXED', 'COVER', 'NEW', 'SHIELD'):
                    layers.add(words[index + 1])
            self.special_layers[words[0]] = layers


def rotate_size(size, orient):
    width, height = size
    if orient in ('E', 'W', 'FE', 'FW', 'R90', 'R270', 'MXR90', 'MYR90'):
        return height, width
    return width, height


DEF_ORIENT = {'N': 'R0', 'S': 'R180', 'E': 'R270', 'W': 'R90', 'FN': 'MY', 'FS': 'MX', 'FE': 'MYR90', 'FW': 'MXR90'}


def turn(x, y, orient):
    return {'N': (x, y), 'S': (-x, -y), 'W': (-y, x), 'E': (y, -x),
            'FN': (-x, y), 'FS': (x, -y), 'FW': (y, x), 'FE': (-y, -x)}[orient]


def layer_number(name):
    found = re.search(r'(\d+)$', name or '')
    return int(found.group(1)) if found else -1


class Checker:
    def __init__(self, design, lef, settings, tolerance):
        self.design = design
        self.lef = lef
        self.settings = settings
        self.tolerance = tolerance
        self.faults = []
        self.notes = []
        self.boxes = {}
        for name, component in design.components.items():
            macro = lef.macros.get(component['master'])
            if macro is None:
                self.fault('%s: master %s is in no LEF given' % (name, component['master']))
                continue
            width, height = rotate_size(macro['size'], component['orient'])
            self.boxes[name] = (component['x'], component['y'], component['x'] + width, component['y'] + height)

    def fault(self, text):
        self.faults.append(text)

    def instances_of(self, master):
        return sorted(name for name, component in self.design.components.items()
                      if component['master'] == master)

    def blocks(self):
        return [name for name, component in self.design.components.items()
                if self.lef.macros.get(component['master'], {}).get('class') == 'BLOCK']

    def check_placed(self):
        unplaced = [name for name, component in self.design.components.items() if component['status'] == 'UNPLACED']
        if unplaced:
            self.fault('%d instances unplaced, such as %s' % (len(unplaced), unplaced[0]))
        lx, ly, ux, uy = self.design.die
        outside = [name for name, (x0, y0, x1, y1) in self.boxes.items()
                   if x0 < lx - 1e-6 or y0 < ly - 1e-6 or x1 > ux + 1e-6 or y1 > uy + 1e-6]
        if outside:
            self.fault('%d instances reach outside the die, such as %s' % (len(outside), outside[0]))

    def check_utilization(self, limit):
        row_area = 0.0
        for row in self.design.rows:
            site_height = self.site_height(row['site'])
            row_area += row['count'] * row['step'] * site_height
        cell_area = 0.0
        for name, component in self.design.components.items():
            macro = self.lef.macros.get(component['master'])
            # Fill is no logic: a final layout is checked as a placed one.
            if component['master'].startswith(('FILLER', 'DECAP')):
                continue
            if macro and macro['class'].startswith('CORE'):
                cell_area += macro['size'][0] * macro['size'][1]
        if row_area <= 0:
            self.fault('no rows')
            return
        share = 100.0 * cell_area / row_area
        self.notes.append('utilization %.1f%% (cells and taps %.1f um2 over rows %.1f um2)' % (share, cell_area, row_area))
        if share > limit:
            self.fault('utilization %.1f%% is over %.1f%%' % (share, limit))

    def site_height(self, site):
        if site not in self.lef.sites:
            raise ValueError('site %s is in no LEF given' % site)
        return self.lef.sites[site][1]

    def check_keepouts(self, halo_x, halo_y):
        blocks = [self.boxes[name] for name in self.blocks() if name in self.boxes]
        inside = []
        for name, component in self.design.components.items():
            macro = self.lef.macros.get(component['master'])
            if not macro or not macro['class'].startswith('CORE') or name not in self.boxes:
                continue
            x0, y0, x1, y1 = self.boxes[name]
            for bx0, by0, bx1, by1 in blocks:
                if (x0 < bx1 + halo_x - 1e-6 and bx0 - halo_x + 1e-6 < x1 and
                        y0 < by1 + halo_y - 1e-6 and by0 - halo_y + 1e-6 < y1):
                    inside.append(name)
                    break
        if inside:
            self.fault('%d cells inside a macro or its keep-out of %.2f x %.2f um, such as %s'
                       % (len(inside), halo_x, halo_y, inside[0]))
        rows_inside = 0
        for row in self.design.rows:
            height = self.site_height(row['site'])
            x0, y0 = row['x'], row['y']
            x1, y1 = x0 + row['count'] * row['step'], y0 + height
            for bx0, by0, bx1, by1 in blocks:
                if (x0 < bx1 + halo_x - 1e-6 and bx0 - halo_x + 1e-6 < x1 and
                        y0 < by1 + halo_y - 1e-6 and by0 - halo_y + 1e-6 < y1):
                    rows_inside += 1
                    break
        if rows_inside:
            self.fault('%d rows enter a macro keep-out' % rows_inside)
        overlaps = []
        names = sorted(self.blocks())
        for index, first in enumerate(names):
            for second in names[index + 1:]:
                a, b = self.boxes[first], self.boxes[second]
                if a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]:
                    overlaps.append('%s and %s' % (first, second))
        if overlaps:
            self.fault('macros overlap: %s' % ', '.join(overlaps))

    def check_orient(self, rule):
        parts = rule.split(':')
        master, orient = parts[0], parts[1]
        half = parts[2] if len(parts) > 2 else None
        centre = (self.design.die[0] + self.design.die[2]) / 2
        instances = self.instances_of(master)
        if not instances:
            self.fault('no instance of %s' % master)
        for name in instances:
            x0, _, x1, _ = self.boxes[name]
            middle = (x0 + x1) / 2
            if half == 'west' and middle > centre or half == 'east' and middle < centre:
                continue
            actual = DEF_ORIENT.get(self.design.components[name]['orient'], self.design.components[name]['orient'])
            if actual != orient:
                self.fault('%s (%s) is %s, not %s' % (name, master, actual, orient))

    def core(self):
        boxes = [(row['x'], row['y'], row['x'] + row['count'] * row['step'], row['y'] + self.site_height(row['site']))
                 for row in self.design.rows]
        if not boxes:
            return self.design.die
        return (min(box[0] for box in boxes), min(box[1] for box in boxes),
                max(box[2] for box in boxes), max(box[3] for box in boxes))

    def check_against(self, rule):
        master, edge = rule.split(':')
        lx, ly, ux, uy = self.core()
        for name in self.instances_of(master) or [None]:
            if name is None:
                self.fault('no instance of %s' % master)
                break
            x0, y0, x1, y1 = self.boxes[name]
            distance = {'west': x0 - lx, 'east': ux - x1, 'south': y0 - ly, 'north': uy - y1}[edge]
            if distance > self.tolerance:
                self.fault('%s stands %.2f um off the %s edge of the core' % (name, distance, edge))

    def check_row(self, master, channel_limit, middle_width):
        instances = self.instances_of(master)
        if len(instances) < 2:
            self.fault('fewer than two %s instances for a row' % master)
            return
        bottoms = {round(self.boxes[name][1], 3) for name in instances}
        tops = {round(self.boxes[name][3], 3) for name in instances}
        if len(bottoms) > 1 or len(tops) > 1:
            self.fault('%s instances are not in one row: bottoms %s' % (master, sorted(bottoms)))
        ordered = sorted(instances, key=lambda name: self.boxes[name][0])
        if ordered != sorted(instances, key=natural_key):
            self.fault('%s instances are not in name order from west to east: %s' % (master, ', '.join(ordered)))
        wide = 0
        for west, east in zip(ordered, ordered[1:]):
            gap = self.boxes[east][0] - self.boxes[west][2]
            if gap <= channel_limit + 1e-6:
                self.notes.append('channel %s to %s: %.3f um' % (west, east, gap))
                if gap < 0:
                    self.fault('%s and %s overlap' % (west, east))
                continue
            wide += 1
            if middle_width is None:
                self.fault('gap %s to %s of %.3f um is over %.1f um' % (west, east, gap, channel_limit))
                continue
            channel = (gap - middle_width) / 2
            self.notes.append('middle region %s to %s: %.3f um, channels %.3f um' % (west, east, gap, channel))
            if channel > channel_limit + 1e-6 or channel < 0:
                self.fault('channels beside the middle region are %.3f um, not within 0 to %.1f um'
                           % (channel, channel_limit))
        if wide > 1:
            self.fault('%d gaps in the %s row are wider than a channel' % (wide, master))

    def signal_pins(self):
        return [name for name, pin in self.design.pins.items() if pin['use'] not in ('POWER', 'GROUND')]

    def check_pins(self, rules):
        lx, ly, ux, uy = self.design.die
        assigned = set()
        for rule in rules:
            parts = rule.split(':')
            patterns, edge, layer = parts[0].split(','), parts[1], parts[2]
            span = tuple(float(value) for value in parts[3].split('-')) if len(parts) > 3 else (0.0, 1.0)
            names = [name for name in self.signal_pins()
                     if name not in assigned and any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)]
            if not names:
                self.fault('pins %s match nothing' % parts[0])
            for name in names:
                assigned.add(name)
                pin = self.design.pins[name]
                if pin['place'] is None or pin['rect'] is None:
                    self.fault('pin %s is not placed' % name)
                    continue
                x, y, orient = pin['place']
                rect = pin['rect']
                corners = [turn(rect[0], rect[1], orient), turn(rect[2], rect[3], orient)]
                box = (x + min(c[0] for c in corners), y + min(c[1] for c in corners),
                       x + max(c[0] for c in corners), y + max(c[1] for c in corners))
                touches = {'west': box[0] - lx, 'east': ux - box[2], 'south': box[1] - ly, 'north': uy - box[3]}
                if touches[edge] > self.tolerance:
                    self.fault('pin %s is not on the %s edge' % (name, edge))
                    continue
                if pin['layer'] != layer:
                    self.fault('pin %s is on %s, not %s' % (name, pin['layer'], layer))
                if edge in ('north', 'south'):
                    share = ((box[0] + box[2]) / 2 - lx) / (ux - lx)
                else:
                    share = ((box[1] + box[3]) / 2 - ly) / (uy - ly)
                if not span[0] - 1e-6 <= share <= span[1] + 1e-6:
                    self.fault('pin %s lies at %.3f of the %s edge, outside %.3f to %.3f'
                               % (name, share, edge, span[0], span[1]))
        left = sorted(set(self.signal_pins()) - assigned)
        if left:
            self.fault('%d pins under no rule, such as %s' % (len(left), left[0]))

    def check_layers(self, signal_top, supply_top):
        top = self.settings.get('signal_layers', '')
        if self.settings and not top:
            self.fault('the settings give no signal layers')
        elif top and layer_number(top.split('-')[-1]) != layer_number(signal_top):
            self.fault('signal routing ends on %s, not %s' % (top.split('-')[-1], signal_top))
        high = [name for name in self.signal_pins()
                if layer_number(self.design.pins[name]['layer']) > layer_number(signal_top)]
        if high:
            self.fault('%d signal pins above %s, such as %s' % (len(high), signal_top, high[0]))
        if supply_top:
            for net in ('VDD', 'VSS'):
                layers = self.design.special_layers.get(net, set())
                highest = max((layer_number(layer) for layer in layers), default=-1)
                if highest != layer_number(supply_top):
                    self.fault('%s grid ends on layer %d, not %s' % (net, highest, supply_top))

    def check_settings(self, channel_limit):
        if 'channel_width' in self.settings and float(self.settings['channel_width']) > channel_limit:
            self.fault('the flow sets channels of %s um, over %.1f um' % (self.settings['channel_width'], channel_limit))

    def check_scan(self, plain_pattern, scan_pattern, enable_port, unscanned=()):
        plain = [name for name, component in self.design.components.items()
                 if fnmatch.fnmatchcase(component['master'], plain_pattern)]
        # registers listed as off the chains, each of which must be found
        listed = [name for name in plain if any(fnmatch.fnmatchcase(name, pattern) for pattern in unscanned)]
        for pattern in unscanned:
            if not any(fnmatch.fnmatchcase(name, pattern) for name in listed):
                self.fault('no flop without scan matches %s' % pattern)
        if listed:
            self.notes.append('%d flops off the chains as listed, such as %s' % (len(listed), listed[0]))
        plain = [name for name in plain if name not in listed]
        if plain:
            self.fault('%d flops without scan, such as %s' % (len(plain), plain[0]))
        scan = [name for name, component in self.design.components.items()
                if fnmatch.fnmatchcase(component['master'], scan_pattern)]
        self.notes.append('%d scan flops' % len(scan))
        if not scan:
            self.fault('no %s flops' % scan_pattern)
            return
        driver_of = {}
        for net, members in self.design.nets.items():
            for instance, pin in members:
                if instance == 'PIN':
                    if self.design.pins.get(pin, {}).get('direction') == 'INPUT':
                        driver_of[net] = ('PIN', pin)
                    continue
                master = self.lef.macros.get(self.design.components.get(instance, {}).get('master'), {})
                if master.get('pins', {}).get(pin, {}).get('direction') == 'OUTPUT':
                    driver_of[net] = (instance, pin)
        net_of = {}
        for net, members in self.design.nets.items():
            for member in members:
                net_of[member] = net
        stray = []
        for flop in scan:
            net = net_of.get((flop, 'SE'))
            inverted = False
            for _ in range(64):
                if net is None or net not in driver_of:
                    break
                instance, pin = driver_of[net]
                if instance == 'PIN':
                    break
                master = self.design.components[instance]['master']
                if re.match(r'(BUF|HB|CKBUF)', master):
                    net = net_of.get((instance, 'A'))
                elif re.match(r'(INV|CKINV)', master):
                    inverted = not inverted
                    net = net_of.get((instance, 'A'))
                else:
                    break
            source = driver_of.get(net, (None, None))
            if source != ('PIN', enable_port) or inverted:
                stray.append(flop)
        if stray:
            self.fault('%d scan flops whose SE is not driven by port %s through buffers, such as %s'
                       % (len(stray), enable_port, stray[0]))


def natural_key(text):
    return [int(part) if part.isdigit() else part for part in re.split(r'(\d+)', text)]


def read_settings(path):
    settings = {}
    if not path:
        return settings
    with open(path) as source:
        for line in source:
            words = line.split(None, 1)
            if len(words) == 2:
                settings[words[0]] = words[1].strip()
    return settings


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--lef', action='append', required=True)
    parser.add_argument('--settings')
    parser.add_argument('--max-utilization', type=float)
    parser.add_argument('--keepout', help='X,Y in um kept free of rows and cells around every macro')
    parser.add_argument('--orient', action='append', default=[], help='MASTER:ORIENT[:west|east]')
    parser.add_argument('--against', action='append', default=[], help='MASTER:EDGE of the core')
    parser.add_argument('--row', help='master whose instances stand in one row')
    parser.add_argument('--channel-max', type=float, default=12.0)
    parser.add_argument('--pins', action='append', default=[], help='PATTERNS:EDGE:LAYER[:FROM-TO]')
    parser.add_argument('--signal-top')
    parser.add_argument('--supply-top')
    parser.add_argument('--scan-enable')
    parser.add_argument('--unscanned', action='append', default=[],
                        help='instance pattern of a register that is off the chains by design')
    parser.add_argument('--tolerance', type=float, default=0.5)
    options = parser.parse_args()

    lef = Lef()
    for path in options.lef:
        lef.read(path)
    design = Def(options.def_file)
    settings = read_settings(options.settings)
    checker = Checker(design, lef, settings, options.tolerance)

    checker.check_placed()
    if options.max_utilization is not None:
        checker.check_utilization(options.max_utilization)
    if options.keepout:
        halo_x, halo_y = (float(value) for value in options.keepout.split(','))
        checker.check_keepouts(halo_x, halo_y)
    for rule in options.orient:
        checker.check_orient(rule)
    for rule in options.against:
        checker.check_against(rule)
    if options.row:
        middle = float(settings['middle_width']) if 'middle_width' in settings else None
        checker.check_row(options.row, options.channel_max, middle)
    checker.check_settings(options.channel_max)
    if options.pins:
        checker.check_pins(options.pins)
    if options.signal_top:
        checker.check_layers(options.signal_top, options.supply_top)
    if options.scan_enable:
        checker.check_scan('DFF*', 'SDF*', options.scan_enable, options.unscanned)

    for note in checker.notes:
        print('note: ' + note)
    for fault in checker.faults:
        print('FAULT: ' + fault)
    print('floorplan check of %s: %s' % (options.def_file, 'failed' if checker.faults else 'passed'))
    return 1 if checker.faults else 0


if __name__ == '__main__':
    sys.exit(main())
