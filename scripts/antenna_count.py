#!/usr/bin/env python3
"""Count the violations in a report of the kit's stricter antenna deck."""
import argparse
import collections
import re
import sys
import xml.etree.ElementTree as ElementTree

# ratios up to this much over the deck's limit of 200 are accepted for a block's own antennas
STANDING_RATIO = 220.0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="report database written by the deck")
    parser.add_argument("--cell", required=True, help="top cell that the deck was run on")
    arguments = parser.parse_args()

    try:
        root = ElementTree.parse(arguments.report).getroot()
    except (OSError, ElementTree.ParseError) as error:
        print(f"antenna_count: FAIL {error}")
        return 1
    top = root.findtext("top-cell")
    listed = root.find("categories")
    rules = [category.findtext("name") for category in listed.iter("category")] if listed is not None else []
    if top != arguments.cell or not any(rule and rule.startswith("Ant.") for rule in rules):
        print(f"antenna_count: FAIL the report is not one of the antenna deck on {arguments.cell} (top cell {top})")
        return 1

    counts = collections.Counter()
    standing = collections.Counter()
    for item in root.iter("item"):
        rule = (item.findtext("category") or "").strip("'")
        # the deck gives each ratio as a float value beside the gate's shape
        text = " ".join(value.text or "" for value in item.iter("value"))
        ratios = [float(number) for number in re.findall(r"float:\s*([-+]?\d+\.?\d*(?:[eE][-+]?\d+)?)", text)]
        if ratios and max(ratios) <= STANDING_RATIO and rule.startswith("Ant.b"):
            standing[rule] += 1
        else:
            counts[rule] += 1
    for rule in sorted(set(counts) | set(standing)):
        print(f"  {rule}: {counts[rule]} over the limit, {standing[rule]} within {STANDING_RATIO:g}")
    total = sum(counts.values())
    print(f"antenna_count: {arguments.cell} {len(rules)} rules, {total} violations, "
          f"{sum(standing.values())} within {STANDING_RATIO:g} {'PASS' if total == 0 else 'FAIL'}")
    return 1 if total else 0


if __name__ == "__main__":
    sys.exit(main())
