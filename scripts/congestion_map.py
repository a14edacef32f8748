#!/usr/bin/env python3
"""Picture of the global route's use of the tracks across each gcell edge, from its route segments."""
import argparse
import re
import subprocess
import sys

VERTICAL = {"Metal2": 0.48, "Metal4": 0.48}
HORIZONTAL = {"Metal3": 0.42, "Metal5": 0.42}


def colour(ratio):
    # dark blue for unused, through green and yellow to red at the reduced capacity and above
    stops = [(0.0, (20, 20, 80)), (0.4, (30, 140, 60)), (0.75, (230, 210, 40)), (1.0, (220, 30, 30))]
    if ratio >= 1.0:
        return stops[-1][1]
    for (low, first), (high, second) in zip(stops, stops[1:]):
        if ratio <= high:
            share = (ratio - low) / (high - low)
            return tuple(round(a + (b - a) * share) for a, b in zip(first, second))
    return stops[-1][1]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF, for the die and the blocks")
    parser.add_argument("--segments", required=True, help="segments written by the global route")
    parser.add_argument("--lef", action="append", required=True, help="LEF with the block and macro sizes")
    parser.add_argument("--settings", required=True, help="the level's flow settings, for its layer adjustments")
    parser.add_argument("--gcell", type=float, default=7.2, help="gcell size in um")
    parser.add_argument("--scale", type=int, default=2, help="pixels per gcell")
    parser.add_argument("--out", required=True, help="PNG file")
    arguments = parser.parse_args()

    found = re.search(r"^set layer_adjustments \{(.*)\}", open(arguments.settings).read(), re.M)
    if not found:
        sys.exit(f"congestion_map: no layer_adjustments in {arguments.settings}")
    words = found.group(1).split()
    adjustment = {layer: float(value) for layer, value in zip(words[::2], words[1::2])}
    text = open(arguments.def_file).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    sizes = {}
    for path in arguments.lef:
        for name, width, height in re.findall(r"MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", open(path).read(), re.S):
            sizes[name] = (float(width), float(height))
    blocks = []
    for name, master, x, y, orient in re.findall(r"^\s+- (\S+) (\S+) .*?(?:FIXED|FIRM|PLACED) \( (\S+) (\S+) \) (\S+)", text, re.M):
        if master.startswith("RM_IHPSG13") or master == "rbf_lanes":
            width, height = sizes[master]
            if orient in ("W", "E", "FW", "FE"):
                width, height = height, width
            blocks.append((float(x) / units, float(y) / units, float(x) / units + width, float(y) / units + height))

    columns = int(die[2] // arguments.gcell) + 1
    rows = int(die[3] // arguments.gcell) + 1
    # a wire on a layer between two gcell centres uses one track on every gcell edge that it crosses
    demand = {"V": [[0] * columns for _ in range(rows)], "H": [[0] * columns for _ in range(rows)]}
    segments = 0
    pattern = r"^(-?\d+) (-?\d+) (Metal\d) (-?\d+) (-?\d+) (Metal\d)$"
    for match in re.finditer(pattern, open(arguments.segments).read(), re.M):
        x1, y1, x2, y2 = (float(match.group(index)) / units for index in (1, 2, 4, 5))
        layer = match.group(3)
        if layer != match.group(6) or (x1 == x2 and y1 == y2):
            continue
        if layer in VERTICAL and x1 == x2:
            column = int(x1 // arguments.gcell)
            for row in range(int(min(y1, y2) // arguments.gcell), int(max(y1, y2) // arguments.gcell)):
                demand["V"][row][column] += 1
        elif layer in HORIZONTAL and y1 == y2:
            row = int(y1 // arguments.gcell)
            for column in range(int(min(x1, x2) // arguments.gcell), int(max(x1, x2) // arguments.gcell)):
                demand["H"][row][column] += 1
        else:
            continue
        segments += 1
    if not segments:
        sys.exit("congestion_map: no route segment on Metal2 to Metal5")

    capacity = {
        "V": sum(arguments.gcell / pitch * (1 - adjustment.get(layer, 0.0)) for layer, pitch in VERTICAL.items()),
        "H": sum(arguments.gcell / pitch * (1 - adjustment.get(layer, 0.0)) for layer, pitch in HORIZONTAL.items()),
    }
    width, height = columns * arguments.scale, rows * arguments.scale
    pixels = bytearray()
    worst = 0.0
    for pixel_row in range(height):
        row = rows - 1 - pixel_row // arguments.scale
        for pixel_column in range(width):
            column = pixel_column // arguments.scale
            x, y = (column + 0.5) * arguments.gcell, (row + 0.5) * arguments.gcell
            ratio = max(demand["V"][row][column] / capacity["V"], demand["H"][row][column] / capacity["H"])
            worst = max(worst, ratio)
            inside = any(b[0] <= x <= b[2] and b[1] <= y <= b[3] for b in blocks)
            pixels += bytes((110, 110, 110) if inside and not ratio else colour(ratio))
    ppm = f"P6 {width} {height} 255\n".encode() + bytes(pixels)
    subprocess.run(["convert", "ppm:-", "-colors", "32", "PNG8:" + arguments.out], input=ppm, check=True)
    print(f"congestion_map: {segments} segments, highest use {worst:.2f} of the reduced tracks across a gcell edge, "
          f"{arguments.out}")


if __name__ == "__main__":
    main()
