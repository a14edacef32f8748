#!/usr/bin/env python3
"""Splices the routed wires of a change's touched nets into the start's DEF.

The routing session holds every other net as special wires, so only the touched nets' entries are taken
from its DEF; every other line of the start stays as it is. Exits 1 on a touched net that either file
lacks, and on a count that does not add up.
"""

import argparse
import re
import sys
from pathlib import Path


def net_entries(text, path):
    match = re.search(r"^NETS (\d+) ;\n(.*?)^END NETS$", text, re.S | re.M)
    if not match:
        raise SystemExit(f"eco_splice: {path} has no NETS section")
    entries = {}
    for entry in re.split(r"(?m)^(?=    - )", match.group(2)):
        if entry.strip():
            entries[entry.split()[1]] = entry
    if len(entries) != int(match.group(1)):
        raise SystemExit(f"eco_splice: {path} gives {match.group(1)} nets and holds {len(entries)}")
    return match, entries


def pins(entry):
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.split("+ ROUTED")[0]))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("start", type=Path, help="DEF of the changed netlist with the start's wires")
    parser.add_argument("routed", type=Path, help="DEF of the routing session")
    parser.add_argument("--nets", type=Path, required=True)
    parser.add_argument("-o", "--output", type=Path, required=True)
    args = parser.parse_args()

    start_text = args.start.read_text()
    start_match, start_nets = net_entries(start_text, args.start)
    _, routed_nets = net_entries(args.routed.read_text(), args.routed)
    touched = args.nets.read_text().split()

    for name in touched:
        if name not in start_nets or name not in routed_nets:
            print(f"eco_splice: FAIL {name} is missing from {args.start if name not in start_nets else args.routed}")
            return 1
        if pins(routed_nets[name]) != pins(start_nets[name]):
            print(f"eco_splice: FAIL {name} has other pins in the routing session")
            return 1
        start_nets[name] = routed_nets[name]

    body = "".join(start_nets.values())
    output = start_text[:start_match.start(2)] + body + start_text[start_match.end(2):]
    args.output.write_text(output)
    print(f"eco_splice: {len(touched)} nets spliced into {len(start_nets)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
