#!/usr/bin/env python3
"""Utilization of both levels over the area that each owns, and the plain channels between partitions."""

import argparse
import re
import sys

PARTITION = "rbf_lanes"
PLANNED_UTILIZATION = 0.52
TOLERANCE = 0.02
MAX_CHANNEL = 30.0
PHYSICAL_ONLY = re.compile(r"sg13g2_(fill|decap)_")


class CheckError(Exception):
    pass


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    sizes[macro] = (float(words[1]), float(words[3]))
    if not sizes:
        raise CheckError(f"no cell sizes in {paths}")
    return sizes


class Layout:
    def __init__(self, path, sizes):
        with open(path) as handle:
            text = handle.read()
        units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
        die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
        section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.M | re.S)
        if not units or not die or not section:
            raise CheckError(f"{path}: no units, die area or components")
        dbu = float(units.group(1))
        self.path = path
        self.die = tuple(int(value) / dbu for value in die.groups())

        self.rows = []
        for x, y, count, step in re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0 ;", text, re.M):
            left, bottom = int(x) / dbu, int(y) / dbu
            self.rows.append((left, bottom, left + int(count) * int(step) / dbu))
        if not self.rows:
            raise CheckError(f"{path}: no rows")
        row_height = min((b - a for a, b in zip(sorted({row[1] for row in self.rows}),
                                                  sorted({row[1] for row in self.rows})[1:])), default=None)
        if not row_height:
            raise CheckError(f"{path}: too few rows to find their height")
        self.row_height = row_height
        self.core = (min(row[0] for row in self.rows), min(row[1] for row in self.rows),
                     max(row[2] for row in self.rows), max(row[1] for row in self.rows) + row_height)

        self.cells = []
        entries = [entry for entry in section.group(2).split(";") if entry.strip()]
        if len(entries) != int(section.group(1)):
            raise CheckError(f"{path}: {len(entries)} components read, {section.group(1)} declared")
        for entry in entries:
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)", entry)
            if not match:
                raise CheckError(f"{path}: component not understood: {entry.strip()[:80]}")
            name, master = match.groups()
            if master not in sizes:
                raise CheckError(f"{path}: no LEF size for {master}")
            width, height = sizes[master]
            place = re.search(r"\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry)
            box = None
            if place:
                x, y = int(place.group(1)) / dbu, int(place.group(2)) / dbu
                if place.group(3) in ("E", "W", "FE", "FW"):
                    width, height = height, width
                box = (x, y, x + width, y + height)
            self.cells.append((name.replace("\\", ""), master, width * height, box))


def area(box):
    return (box[2] - box[0]) * (box[3] - box[1])


def overlap(low_a, high_a, low_b, high_b):
    return min(high_a, high_b) - max(low_a, low_b)


def gaps(boxes):
    """Facing pairs of boxes with nothing between them: (names, width, region)."""
    found = []
    names = sorted(boxes)
    for i, first in enumerate(names):
        for second in names[i + 1:]:
            a, b = boxes[first], boxes[second]
            for axis in (0, 1):
                other = 1 - axis
                span = overlap(a[other], a[other + 2], b[other], b[other + 2])
                if span <= 0:
                    continue
                low, high = (a, b) if a[axis] < b[axis] else (b, a)
                width = high[axis] - low[axis + 2]
                if width < 0:
                    continue
                start = max(a[other], b[other])
                region = [0.0] * 4
                region[axis], region[axis + 2] = low[axis + 2], high[axis]
                region[other], region[other + 2] = start, start + span
                between = any(overlap(region[0], region[2], c[0], c[2]) > 0 and overlap(region[1], region[3], c[1], c[3]) > 0
                              for name, c in boxes.items() if name not in (first, second))
                if not between:
                    found.append(((first, second), width, tuple(region)))
    return found


def has_rows(layout, region):
    for left, bottom, right in layout.rows:
        if overlap(left, right, region[0], region[2]) > 1e-6 and overlap(bottom, bottom + layout.row_height, region[1], region[3]) > 1e-6:
            return True
    return False


def utilization(layout, owned):
    cells = sum(cell_area for name, master, cell_area, box in layout.cells
                if master != PARTITION and not PHYSICAL_ONLY.match(master))
    return cells, cells / owned


def top_figures(layout):
    partitions = {name: box for name, master, _, box in layout.cells if master == PARTITION}
    if len(partitions) != 4 or any(box is None for box in partitions.values()):
        raise CheckError(f"{layout.path}: {len(partitions)} placed partitions, 4 expected")
    channels = []
    spines = []
    for pair, width, region in gaps(partitions):
        (spines if has_rows(layout, region) else channels).append((pair, width, region))
    owned = area(layout.core) - sum(area(box) for box in partitions.values()) - sum(area(region) for _, _, region in channels)
    return partitions, channels, spines, owned


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, help="DEF of the top")
    parser.add_argument("--partition", required=True, help="DEF of the partition")
    parser.add_argument("--top-start", help="DEF of the top after the floorplan")
    parser.add_argument("--partition-start", help="DEF of the partition after the floorplan")
    parser.add_argument("--lef", action="append", required=True, help="cell, macro and partition LEF")
    arguments = parser.parse_args()

    failures = 0

    def judge(passed, text):
        nonlocal failures
        print(f"{'PASS' if passed else 'FAIL'} {text}")
        failures += not passed

    sizes = lef_sizes(arguments.lef)
    top = Layout(arguments.top, sizes)
    partition = Layout(arguments.partition, sizes)

    # top: the core less the partitions and the plain channels
    partitions, channels, spines, owned = top_figures(top)
    die_width, die_height = top.die[2] - top.die[0], top.die[3] - top.die[1]
    print(f"top die {die_width:.2f} x {die_height:.2f} um, {len(partitions)} partitions, owned area {owned:.0f} um2")
    if not channels:
        judge(False, "no plain channel between partitions")
    for (first, second), width, _ in channels:
        judge(width <= MAX_CHANNEL, f"plain channel {first} to {second}: {width:.2f} um (at most {MAX_CHANNEL:g})")
    for (first, second), width, _ in spines:
        print(f"     spine {first} to {second}: {width:.2f} um, owned by the top")
    cells, figure = utilization(top, owned)
    print(f"     top utilization {figure:.3f} ({cells:.0f} um2 of cells and tables over {owned:.0f} um2)")

    # partition: its core
    core = area(partition.core)
    cells, figure = utilization(partition, core)
    print(f"     partition utilization {figure:.3f} ({cells:.0f} um2 of cells and rings over a core of {core:.0f} um2)")

    # the planned utilization holds at the start
    for label, path in (("top", arguments.top_start), ("partition", arguments.partition_start)):
        if not path:
            continue
        start = Layout(path, sizes)
        owned = top_figures(start)[3] if label == "top" else area(start.core)
        cells, figure = utilization(start, owned)
        judge(abs(figure - PLANNED_UTILIZATION) <= TOLERANCE,
              f"{label} utilization at the floorplan {figure:.3f} (planned {PLANNED_UTILIZATION} within {TOLERANCE})")

    print(f"area_check: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, OSError, ValueError, KeyError) as error:
        print(f"area_check: FAIL {error}")
        sys.exit(1)
