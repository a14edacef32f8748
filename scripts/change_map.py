#!/usr/bin/env python3
"""Picture of a metal-only change: the cells of a window of the routed DEF in grey, the cells that the change
uses in black, and the touched nets' wires in red."""

import argparse
import re
import struct
import sys
import zlib

import numpy


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in open(path):
            match = re.match(r"\s*MACRO\s+(\S+)", line)
            if match:
                name = match.group(1)
            match = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
            if match and name:
                sizes[name] = (float(match.group(1)), float(match.group(2)))
    return sizes


def write_png(path, image):
    height, width, _ = image.shape
    rows = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as output:
        output.write(b"\x89PNG\r\n\x1a\n")
        output.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        output.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        output.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--nets", required=True, help="the touched nets, one a line")
    parser.add_argument("--pins", required=True, help="the moved pins of the change stage")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--window", nargs=4, type=float, required=True, metavar=("X0", "Y0", "X1", "Y1"))
    parser.add_argument("--scale", type=float, default=1.5, help="pixels a micron")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = open(args.def_file).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    sizes = lef_sizes(args.lef)
    touched = set(open(args.nets).read().split())
    used = {line.split("\t")[0].split("/")[0] for line in open(args.pins).read().splitlines()[1:] if line}
    x0, y0, x1, y1 = args.window
    width = int((x1 - x0) * args.scale)
    height = int((y1 - y0) * args.scale)
    image = numpy.full((height, width, 3), 255, dtype=numpy.uint8)

    def box(xa, ya, xb, yb, color):
        ca = int(max(0, (min(xa, xb) - x0) * args.scale))
        cb = int(min(width, (max(xa, xb) - x0) * args.scale) + 1)
        ra = int(max(0, (y1 - max(ya, yb)) * args.scale))
        rb = int(min(height, (y1 - min(ya, yb)) * args.scale) + 1)
        if ca < cb and ra < rb:
            image[ra:rb, ca:cb] = color

    components = re.search(r"\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS", text, re.S).group(1)
    placed = 0
    for entry in components.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry, re.S)
        if not match:
            continue
        name, master, x, y = match.group(1), match.group(2), int(match.group(3)) / units, int(match.group(4)) / units
        if master not in sizes:
            print(f"change_map: no size for {master}")
            return 2
        if master.startswith("sg13g2_fill"):
            continue
        w, h = sizes[master]
        if name in used:
            box(x, y, x + w, y + h, (0, 0, 0))
        elif master.startswith("sg13g2_"):
            box(x + 0.1, y + 0.1, x + w - 0.1, y + h - 0.1, (205, 205, 205))
        else:
            box(x, y, x + w, y + h, (170, 200, 235))
        placed += 1

    nets = re.search(r"\nNETS \d+ ;(.*?)\nEND NETS", text, re.S).group(1)
    drawn = 0
    for entry in re.split(r"(?m)^\s*- ", nets)[1:]:
        if entry.split()[0] not in touched:
            continue
        for layer, xa, ya, xb, yb in re.findall(r"(Metal\d) \( (\d+) (\d+)(?: \d+)? \) \( (\*|\d+) (\*|\d+)", entry):
            xa, ya = int(xa) / units, int(ya) / units
            xb = xa if xb == "*" else int(xb) / units
            yb = ya if yb == "*" else int(yb) / units
            half = 1.0 / args.scale
            box(xa - half, ya - half, xb + half, yb + half, (220, 0, 0))
            drawn += 1
    write_png(args.out, image)
    print(f"change_map: {placed} cells and {drawn} wire segments of {len(touched)} nets in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
