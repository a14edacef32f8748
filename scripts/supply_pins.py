#!/usr/bin/env python3
"""Check that a LEF abstract carries its supply pins on the level's top supply layer."""
import argparse
import re
import sys
import tomllib

USES = {"VDD": "POWER", "VSS": "GROUND"}


def pin_blocks(text):
    blocks = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        blocks[match.group(1)] = match.group(2)
    return blocks


def shapes_by_layer(block):
    shapes = {}
    layer = None
    for line in block.splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "LAYER":
            layer = words[1]
        elif words[0] in ("RECT", "POLYGON") and layer:
            shapes[layer] = shapes.get(layer, 0) + 1
    return shapes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef")
    parser.add_argument("--limits", required=True, help="the level's limits, whose [routing] names the layer")
    arguments = parser.parse_args()

    with open(arguments.limits, "rb") as file:
        layer = tomllib.load(file).get("routing", {}).get("top_supply_layer")
    if not layer:
        sys.exit(f"supply_pins: FAIL no [routing] top_supply_layer in {arguments.limits}")
    text = open(arguments.lef).read()
    macro = re.search(r"^\s*MACRO\s+(\S+)", text, re.M)
    if not macro:
        sys.exit(f"supply_pins: FAIL no MACRO in {arguments.lef}")

    blocks = pin_blocks(text)
    failed = False
    for name, use in USES.items():
        block = blocks.get(name)
        if block is None:
            print(f"supply_pins: FAIL {macro.group(1)} has no pin {name}")
            failed = True
            continue
        shapes = shapes_by_layer(block)
        declared = re.search(r"^\s*USE\s+(\w+)", block, re.M)
        if not declared or declared.group(1) != use or not shapes.get(layer):
            print(f"supply_pins: FAIL {macro.group(1)} pin {name} is USE {declared.group(1) if declared else 'none'}"
                  f" with shapes on {sorted(shapes) or 'no layer'}, USE {use} on {layer} expected")
            failed = True
            continue
        print(f"supply_pins: {macro.group(1)} pin {name} USE {use}, {shapes[layer]} shapes on {layer}")
    print(f"supply_pins: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
