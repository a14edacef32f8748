#!/usr/bin/env python3
"""Wiring of a metal-only change against its start, from the two DEF files.

Every cell and every net outside the change must be as in the start, wires included. The layers
that the changed nets' old and new wires use are the masks that change; all other routing and cut
layers of the technology are held. Exits 1 on a difference outside the change, 2 if it can't run.
"""

import argparse
import re
import sys
from pathlib import Path


class ReadError(Exception):
    pass


def section(text, name, path):
    match = re.search(rf"^{name} (\d+) ;\n(.*?)^END {name}$", text, re.S | re.M)
    if not match:
        raise ReadError(f"{path}: no {name} section")
    entries = {}
    for entry in re.split(r"^\s*- ", match.group(2), flags=re.M)[1:]:
        entry = entry.strip().rstrip(";").strip()
        entries[entry.split()[0]] = entry
    if len(entries) != int(match.group(1)):
        raise ReadError(f"{path}: {name} gives {match.group(1)} entries and holds {len(entries)}")
    return entries


def split_net(entry):
    """Pins and the set of routing statements of one net."""
    head, _, routing = entry.partition("+ ROUTED")
    pins = sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))
    statements = set()
    for statement in re.split(r"\s+NEW\s+", routing.strip()):
        statement = re.sub(r"\s*\+ USE \w+.*$", "", statement.strip())
        if statement:
            statements.add(" ".join(statement.split()))
    return pins, statements


def via_layers(lef_paths):
    layers = {}
    for path in lef_paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^VIA\s+(\S+).*?^\s*END\s+\1", text, re.S | re.M | re.I):
            layers[match.group(1)] = set(re.findall(r"^\s*LAYER (\S+)", match.group(0), re.M))
    return layers


def stack(tech_lef):
    text = Path(tech_lef).read_text()
    return [name for name, kind in re.findall(r"^LAYER (\S+)\s+TYPE\s+(ROUTING|CUT)", text, re.M)]


def used_layers(statements, vias, def_vias):
    used = set()
    for statement in statements:
        words = statement.split()
        used.add(words[0])
        last = words[-1]
        if not last.endswith(")") and last != "*" and not re.fullmatch(r"-?\d+", last):
            if last in vias:
                used |= vias[last]
            elif last in def_vias:
                used |= def_vias[last]
            else:
                raise ReadError(f"unknown via {last}")
    return used


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("start", type=Path)
    parser.add_argument("changed", type=Path)
    parser.add_argument("--nets", type=Path, required=True, help="the nets that the change touched, one a line")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--held", default="", help="layers that must not change, comma-separated")
    args = parser.parse_args()

    try:
        start_text = args.start.read_text()
        changed_text = args.changed.read_text()
        touched = set(args.nets.read_text().split())
        vias = via_layers([args.tech_lef])
        for text in (start_text, changed_text):
            for name, entry in section(text, "VIAS", args.start).items() if "\nVIAS " in text else []:
                vias[name] = set(re.findall(r"\+ LAYERS (\S+) (\S+) (\S+)", entry)[0]) if "+ LAYERS" in entry else \
                    set(re.findall(r"\+ RECT (\S+)", entry))
        layers = stack(args.tech_lef)
        start_cells = section(start_text, "COMPONENTS", args.start)
        changed_cells = section(changed_text, "COMPONENTS", args.changed)
        start_nets = section(start_text, "NETS", args.start)
        changed_nets = section(changed_text, "NETS", args.changed)
        start_special = section(start_text, "SPECIALNETS", args.start)
        changed_special = section(changed_text, "SPECIALNETS", args.changed)
    except (OSError, ReadError, IndexError) as error:
        print(f"eco_wires: can't run: {error}")
        return 2

    faults = []
    if start_cells != changed_cells:
        moved = [name for name in start_cells.keys() | changed_cells.keys()
                 if start_cells.get(name) != changed_cells.get(name)]
        faults.append(f"{len(moved)} cells differ, such as {sorted(moved)[:5]}")
    if start_special != changed_special:
        faults.append("the supply nets' wiring differs")

    rerouted = []
    changed_layers = set()
    try:
        for name in sorted(start_nets.keys() | changed_nets.keys()):
            old_pins, old_wires = split_net(start_nets[name]) if name in start_nets else ([], set())
            new_pins, new_wires = split_net(changed_nets[name]) if name in changed_nets else ([], set())
            if name in touched:
                changed_layers |= used_layers(old_wires ^ new_wires, vias, {})
                if old_wires != new_wires:
                    rerouted.append(name)
            elif old_pins != new_pins or old_wires != new_wires:
                faults.append(f"net {name} changed outside the change")
    except ReadError as error:
        print(f"eco_wires: can't run: {error}")
        return 2
    missing = touched - start_nets.keys() - changed_nets.keys()
    if missing:
        faults.append(f"touched nets in neither layout: {sorted(missing)}")

    held = [layer for layer in layers if layer not in changed_layers]
    for layer in filter(None, args.held.split(",")):
        if layer not in layers:
            faults.append(f"{layer} is no layer of the technology")
        elif layer in changed_layers:
            faults.append(f"{layer} is to be held and changes")
    print(f"eco_wires: {len(start_cells)} cells, {len(start_nets)} nets in the start; {len(touched)} nets touched, "
          f"{len(rerouted)} rerouted")
    print(f"eco_wires: layers changed {' '.join(layer for layer in layers if layer in changed_layers)}")
    print(f"eco_wires: layers held {' '.join(held)}")
    for fault in faults[:20]:
        print(f"eco_wires: {fault}")
    print(f"eco_wires: {'FAIL' if faults else 'PASS'}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
