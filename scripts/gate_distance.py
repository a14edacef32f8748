#!/usr/bin/env python3
"""Distance from each clock gate to the flops that it clocks, on a placed layout before the clock tree."""

import argparse
import re
import statistics
import sys
from collections import defaultdict

GROUPS = [
    (r"u_step\.u_state\[", "slot state"),
    (r"u_step\.u_next\[", "next values"),
    (r"u_window\.u_slot\[", "window"),
    (r"u_lane\d+\.u_gate\.", "lane"),
    (r"u_gate_shared\.", "shared"),
]


def clean(name):
    return name.replace("\\", "")


def group_of(name):
    for pattern, group in GROUPS:
        if re.search(pattern, name):
            return group
    return "other"


def read_def(path):
    text = open(path).read()
    dbu = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    places = {}
    masters = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    for entry in section.split(";"):
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)", entry)
        if not match:
            continue
        name, master = clean(match.group(1)), match.group(2)
        masters[name] = master
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        if place:
            places[name] = (int(place.group(1)) / dbu, int(place.group(2)) / dbu)
    nets = []
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if not section:
        sys.exit(f"gate_distance: FAIL {path} has no NETS section")
    for entry in section.group(1).split(";"):
        pins = [(clean(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry)]
        if pins:
            nets.append(pins)
    return places, masters, nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--gate", default="sg13g2_slgcp_1", help="master of the clock gates")
    parser.add_argument("--limit-um", type=float, help="farthest a gate may stand from the centre of its flops")
    args = parser.parse_args()

    places, masters, nets = read_def(args.def_file)
    gates = {name for name, master in masters.items() if master == args.gate}
    if not gates:
        sys.exit(f"gate_distance: FAIL no instance of {args.gate} in {args.def_file}")

    rows = defaultdict(list)
    failures = 0
    for pins in nets:
        drivers = [inst for inst, pin in pins if inst in gates and pin == "GCLK"]
        if not drivers:
            continue
        gate = drivers[0]
        flops = [inst for inst, pin in pins if pin == "CLK" and inst not in gates and inst in places]
        gates_below = [inst for inst, pin in pins if pin == "CLK" and inst in gates]
        if not flops and not gates_below:
            print(f"gate_distance: {gate} clocks nothing placed")
            failures += 1
            continue
        if gate not in places:
            print(f"gate_distance: {gate} is not placed")
            failures += 1
            continue
        gate_x, gate_y = places[gate]
        distances = [abs(places[flop][0] - gate_x) + abs(places[flop][1] - gate_y) for flop in flops]
        if flops:
            centre_x = statistics.fmean(places[flop][0] for flop in flops)
            centre_y = statistics.fmean(places[flop][1] for flop in flops)
            offset = abs(centre_x - gate_x) + abs(centre_y - gate_y)
            rows[group_of(gate)].append((gate, len(flops), offset, max(distances)))

    print(f"{'group':<12} {'gates':>5} {'flops':>6} {'to centre um':>21} {'to farthest flop um':>21}")
    print(f"{'':<12} {'':>5} {'':>6} {'median':>10} {'worst':>10} {'median':>10} {'worst':>10}")
    for group in [group for _, group in GROUPS] + ["other"]:
        if group not in rows:
            continue
        entries = rows[group]
        offsets = [entry[2] for entry in entries]
        farthest = [entry[3] for entry in entries]
        print(f"{group:<12} {len(entries):>5} {sum(entry[1] for entry in entries):>6} "
              f"{statistics.median(offsets):>10.1f} {max(offsets):>10.1f} "
              f"{statistics.median(farthest):>10.1f} {max(farthest):>10.1f}")
    if not rows:
        sys.exit("gate_distance: FAIL no gate clocks a placed flop")
    worst = max((entry for entries in rows.values() for entry in entries), key=lambda entry: entry[2])
    print(f"farthest gate from its flops' centre: {worst[0]}, {worst[2]:.1f} um")
    if args.limit_um is not None and worst[2] > args.limit_um:
        print(f"gate_distance: {worst[0]} stands over {args.limit_um:g} um from the centre of its flops")
        failures += 1
    if failures:
        sys.exit(f"gate_distance: FAIL, {failures} of the gates above")
    print("gate_distance: PASS")


if __name__ == "__main__":
    main()
