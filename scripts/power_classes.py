#!/usr/bin/env python3
"""Power of a sign-off run by class: sequential, clock, combinational and macro.

Reads the run's power/instances.tsv and the groups of power/clocks.log. Macros are the SRAMs and the
partitions; the groups give the clock network and the registers; fill cells and antenna diodes stand
apart, and every other cell is combinational.
The slot registers behind the clock gates are also given apart, by the names of their flops, and so are the
spare cells with the clock buffers below their gates.
"""

import argparse
import csv
import re
import sys
from pathlib import Path

SLOT_GROUPS = [
    ("window", r"u_window\.u_slot\[\d+\]\.window_r|u_window\.window_q"),
    ("slot state", r"u_step\.u_state\[\d+\]\.state_r|u_step\.state_q"),
    ("next values", r"u_step\.u_next\[\d+\]\.next_r|u_step\.next_q"),
]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", type=Path, help="folder of a sign-off run")
    args = parser.parse_args()

    instances = args.run / "power" / "instances.tsv"
    clocks = args.run / "power" / "clocks.log"
    for path in (instances, clocks):
        if not path.is_file():
            sys.exit(f"power_classes: FAIL {path} is missing")

    groups = {}
    for line in clocks.read_text().splitlines():
        fields = line.split()
        if len(fields) == 3 and fields[0] == "GROUP":
            groups[fields[2]] = fields[1]
    if not groups:
        sys.exit(f"power_classes: FAIL no GROUP line in {clocks}")

    totals = {name: [0, 0.0] for name in ("sequential", "clock", "combinational", "macro", "fill")}
    slots = {name: [0, 0.0] for name, _ in SLOT_GROUPS}
    spares = {"spare cells": [0, 0.0], "spare clock buffers": [0, 0.0]}
    with instances.open() as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            power = float(row["total_w"]) * 1e3
            cell = row["cell"]
            if cell.startswith("RM_") or cell == "rbf_lanes":
                kind = "macro"
            elif re.match(r"sg13g2_(fill|decap|antennanp)", cell):
                kind = "fill"
            elif groups.get(row["instance"]) in ("sequential", "clock"):
                kind = groups[row["instance"]]
            else:
                kind = "combinational"
            totals[kind][0] += 1
            totals[kind][1] += power
            if re.match(r"(.*/)?spare_", row["instance"]):
                spares["spare cells"][0] += 1
                spares["spare cells"][1] += power
            elif re.search(r"spare_clock_\w+_clock", row["instance"]):
                spares["spare clock buffers"][0] += 1
                spares["spare clock buffers"][1] += power
            if kind == "sequential":
                for name, pattern in SLOT_GROUPS:
                    if re.search(pattern, row["instance"]):
                        slots[name][0] += 1
                        slots[name][1] += power

    total = sum(power for _, power in totals.values())
    print(f"{'class':<16} {'instances':>9} {'mW':>8} {'share':>6}")
    for name, (count, power) in totals.items():
        print(f"{name:<16} {count:>9} {power:>8.3f} {100 * power / total:>5.1f}%")
    print(f"{'total':<16} {sum(count for count, _ in totals.values()):>9} {total:>8.3f}")
    if any(count for count, _ in spares.values()):
        print(f"{'spare':<20} {'instances':>9} {'mW':>8} {'share':>7}")
        for name, (count, power) in spares.items():
            print(f"{name:<20} {count:>9} {power:>8.4f} {100 * power / total:>6.3f}%")
    if any(count for count, _ in slots.values()):
        print(f"{'slot registers':<16} {'flops':>9} {'mW':>8}")
        for name, (count, power) in slots.items():
            print(f"{name:<16} {count:>9} {power:>8.3f}")


if __name__ == "__main__":
    main()
