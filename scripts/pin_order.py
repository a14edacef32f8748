#!/usr/bin/env python3
"""Write the signal pins of one edge of a placed DEF in order, as CSV for the hand-off."""
import argparse
import re
import sys


def read_pins(path):
    text = open(path).read()
    units = re.search(r'UNITS DISTANCE MICRONS (\d+)', text)
    if not units:
        sys.exit('pin_order: no UNITS in %s' % path)
    units = int(units.group(1))
    die = re.search(r'DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)', text)
    if not die:
        sys.exit('pin_order: no DIEAREA in %s' % path)
    x0, y0, x1, y1 = map(int, die.groups())
    section = re.search(r'\nPINS (\d+) ;(.*?)\nEND PINS', text, re.S)
    if not section:
        sys.exit('pin_order: no PINS section in %s' % path)
    pins = []
    for entry in section.group(2).split('\n    - ')[1:]:
        name = entry.split()[0]
        if '+ SPECIAL' in entry:
            continue
        place = re.search(r'\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)', entry)
        layer = re.search(r'\+ LAYER (\w+)', entry)
        if not place or not layer:
            sys.exit('pin_order: pin %s has no placement or layer' % name)
        x, y = int(place.group(1)), int(place.group(2))
        distance, edge = min((y - y0, 'south'), (y1 - y, 'north'), (x - x0, 'west'), (x1 - x, 'east'))
        if distance > 2 * units:
            sys.exit('pin_order: pin %s at (%d, %d) is on no edge' % (name, x, y))
        pins.append((edge, x / units, y / units, layer.group(1), name))
    return pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('def_file')
    parser.add_argument('--edge', default='south', choices=['south', 'north', 'west', 'east'])
    args = parser.parse_args()
    pins = [pin for pin in read_pins(args.def_file) if pin[0] == args.edge]
    if not pins:
        sys.exit('pin_order: no pin on the %s edge' % args.edge)
    horizontal = args.edge in ('south', 'north')
    pins.sort(key=lambda pin: pin[1] if horizontal else pin[2])
    print('index,pin,x_um,y_um,layer')
    for index, (_, x, y, layer, name) in enumerate(pins):
        print('%d,%s,%.3f,%.3f,%s' % (index, name.replace('\\', ''), x, y, layer))


main()
