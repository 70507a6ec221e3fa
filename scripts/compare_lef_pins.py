#!/usr/bin/env python3
"""Compares the pins of one macro in two LEF abstracts: the same names,
directions, uses, layers and shapes, and the same size."""

import argparse
import re
import sys


def read_macro(path, name):
    text = open(path).read()
    found = re.search(r'^MACRO %s\s*$(.*?)^END %s\s*$' % (re.escape(name), re.escape(name)), text, re.S | re.M)
    if not found:
        sys.exit('compare_lef_pins: no macro %s in %s' % (name, path))
    body = found.group(1)
    size = re.search(r'^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;', body, re.M)
    pins = {}
    for pin, pin_body in re.findall(r'^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$', body, re.S | re.M):
        direction = re.search(r'DIRECTION\s+(\S+)\s*;', pin_body)
        use = re.search(r'USE\s+(\S+)\s*;', pin_body)
        shapes = []
        layer = None
        for line in pin_body.splitlines():
            words = line.split()
            if words[:1] == ['LAYER']:
                layer = words[1]
            elif words[:1] == ['RECT']:
                shapes.append((layer, tuple(round(float(value), 4) for value in words[1:5])))
        pins[pin] = (direction.group(1) if direction else None, use.group(1) if use else None, sorted(shapes))
    if not pins:
        sys.exit('compare_lef_pins: macro %s in %s has no pins' % (name, path))
    return (size.group(1), size.group(2)) if size else None, pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--macro', required=True)
    parser.add_argument('--reference', required=True, help='the abstract whose pins must be kept')
    parser.add_argument('lef')
    args = parser.parse_args()

    size, pins = read_macro(args.lef, args.macro)
    reference_size, reference_pins = read_macro(args.reference, args.macro)
    faults = []
    if size != reference_size:
        faults.append('size %s, not %s' % (size, reference_size))
    for pin in sorted(set(pins) | set(reference_pins)):
        if pin not in pins:
            faults.append('pin %s is missing' % pin)
        elif pin not in reference_pins:
            faults.append('pin %s is new' % pin)
        elif pins[pin] != reference_pins[pin]:
            faults.append('pin %s differs: %s against %s' % (pin, pins[pin], reference_pins[pin]))
    for fault in faults[:20]:
        print('compare_lef_pins: %s' % fault)
    if faults:
        sys.exit('compare_lef_pins: %d differences between %s and %s' % (len(faults), args.lef, args.reference))
    print('compare_lef_pins: %d pins of %s in %s equal those in %s' % (len(pins), args.macro, args.lef, args.reference))


if __name__ == '__main__':
    main()
