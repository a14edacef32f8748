#!/usr/bin/env python3
"""Draw the cells that an ECO added among the old cells of a placed DEF."""
import argparse
import fnmatch
import re
import subprocess
import sys


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in open(path):
            match = re.match(r'\s*MACRO\s+(\S+)', line)
            if match:
                name = match.group(1)
            match = re.match(r'\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)', line)
            if match and name:
                sizes[name] = (float(match.group(1)), float(match.group(2)))
    return sizes


def components(path):
    text = open(path).read()
    units = int(re.search(r'UNITS DISTANCE MICRONS (\d+)', text).group(1))
    section = re.search(r'\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS', text, re.S).group(1)
    cells = []
    for entry in section.split(';'):
        match = re.search(r'-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)',
                          entry, re.S)
        if match:
            name, master, x, y, orient = match.groups()
            cells.append((name.replace('\\', ''), master, int(x) / units, int(y) / units, orient))
    return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--lef', action='append', required=True)
    parser.add_argument('--new', action='append', required=True, help='name pattern of the added cells')
    parser.add_argument('--margin', type=float, default=40.0)
    parser.add_argument('--scale', type=float, default=1.6, help='pixels a micron')
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    sizes = lef_sizes(args.lef)
    cells = components(args.def_file)
    added = [cell for cell in cells if any(fnmatch.fnmatchcase(cell[0], pattern) for pattern in args.new)]
    if not added:
        sys.exit('eco_map: no added cell in %s' % args.def_file)
    for cell in cells:
        if cell[1] not in sizes:
            sys.exit('eco_map: no LEF size for %s' % cell[1])

    left = min(cell[2] for cell in added) - args.margin
    bottom = min(cell[3] for cell in added) - args.margin
    right = max(cell[2] + sizes[cell[1]][0] for cell in added) + args.margin
    top = max(cell[3] + sizes[cell[1]][1] for cell in added) + args.margin
    width = int((right - left) * args.scale)
    height = int((top - bottom) * args.scale)
    pixels = bytearray([255] * (width * height * 3))

    def fill(cell, colour):
        cell_width, cell_height = sizes[cell[1]]
        if cell[4] in ('E', 'W', 'FE', 'FW'):
            cell_width, cell_height = cell_height, cell_width
        x0 = max(0, int((cell[2] - left) * args.scale))
        x1 = min(width, int((cell[2] + cell_width - left) * args.scale))
        y0 = max(0, int((top - cell[3] - cell_height) * args.scale))
        y1 = min(height, int((top - cell[3]) * args.scale))
        for row in range(y0, y1):
            for column in range(x0, x1):
                offset = 3 * (row * width + column)
                pixels[offset:offset + 3] = bytes(colour)

    names = {cell[0] for cell in added}
    for cell in cells:
        if cell[0] in names or cell[1].startswith('sg13g2_fill'):
            continue
        macro = not cell[1].startswith('sg13g2_')
        fill(cell, (120, 150, 190) if macro else (185, 185, 185))
    for cell in added:
        fill(cell, (220, 30, 30))

    image = f'P6 {width} {height} 255\n'.encode() + bytes(pixels)
    subprocess.run(['convert', 'ppm:-', '-colors', '16', 'PNG8:' + args.out], input=image, check=True)
    print('eco_map: %d added cells in %.0f..%.0f x %.0f..%.0f um, %s' % (len(added), left, right, bottom, top, args.out))
    return 0


if __name__ == '__main__':
    sys.exit(main())
