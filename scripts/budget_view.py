#!/usr/bin/env python3
"""Budget view of the partition for the top's layout flow.

The partition's timing view gives the real arcs of its ports, so the top closes on whatever share of the
period the partition leaves unused. This view replaces each budgeted port's arcs by the partition's
budgets, counted from its reference clock latency, so that the top is placed, buffered and repaired to
meet them. Clock pins, the tree latency, capacitances, transitions and unbudgeted ports stay as written.
"""

import argparse
import re
import sys
from bisect import bisect_left
from pathlib import Path


def fail(message):
    sys.exit(f"budget_view: FAIL {message}")


def read_constraints(path):
    text = path.read_text()
    found = {}
    patterns = {
        "period": r"create_clock\s.*-period\s+([\d.]+)",
        "setup_uncertainty": r"set_clock_uncertainty\s+-setup\s+([\d.]+)",
        "hold_uncertainty": r"set_clock_uncertainty\s+-hold\s+([\d.]+)",
        "input_max": r"set_input_delay\s.*-max\s+([\d.]+)\s+\$partition_inputs",
        "input_min": r"set_input_delay\s.*-min\s+([\d.]+)\s+\$partition_inputs",
        "output_max": r"set_output_delay\s.*-max\s+([\d.]+)\s+\$partition_outputs",
        "output_min": r"set_output_delay\s.*-min\s+([\d.]+)\s+\$partition_outputs",
    }
    for name, pattern in patterns.items():
        values = re.findall(pattern, text)
        if len(values) != 1:
            fail(f"{path}: {len(values)} matches for {name}, one expected")
        found[name] = float(values[0])

    ports = {}
    for kind in ("inputs", "outputs"):
        match = re.search(r"set partition_%s \[get_ports \{([^}]*)\}\]" % kind, text)
        if not match:
            fail(f"{path}: no partition_{kind} list")
        ports[kind] = [re.escape(name).replace(r"\*", ".*") for name in match.group(1).split()]
    return found, ports


def numbers(text):
    return [float(value) for value in re.findall(r"-?[\d.]+(?:e-?\d+)?", text)]


def interpolate(xs, ys, x):
    if x <= xs[0]:
        return ys[0]
    if x >= xs[-1]:
        return ys[-1]
    k = bisect_left(xs, x)
    return ys[k - 1] + (ys[k] - ys[k - 1]) * (x - xs[k - 1]) / (xs[k] - xs[k - 1])


class Library:
    def __init__(self, text):
        self.text = text
        self.templates = {}
        for match in re.finditer(r"lu_table_template\((\w+)\)\s*\{(.*?)\}", text, re.S):
            body = match.group(2)
            variables = re.findall(r"variable_\d\s*:\s*(\w+)", body)
            indices = [numbers(index) for index in re.findall(r'index_\d\("([^"]*)"\)', body)]
            self.templates[match.group(1)] = (variables, indices)

    def clock_latency(self, kind):
        match = re.search(r'timing_type\s*:\s*%s_clock_tree_path;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]*)"\)' % kind,
                          self.text)
        if not match:
            fail(f"no {kind}_clock_tree_path arc on the clock pin")
        variables, indices = self.templates[match.group(1)]
        return lambda slew: interpolate(indices[0], numbers(match.group(2)), slew)


def rewrite_table(library, template, values_text, row_value, reference):
    """Table of row_value(first index) plus the table's own change from its value at the reference second index."""
    variables, indices = library.templates[template]
    table = numbers(values_text)
    if len(indices) != 2 or len(table) != len(indices[0]) * len(indices[1]):
        fail(f"table {template} is not two-dimensional as expected")
    width = len(indices[1])
    rows = []
    for i, first in enumerate(indices[0]):
        row = table[i * width:(i + 1) * width]
        base = interpolate(indices[1], row, reference)
        rows.append(",".join(f"{row_value(first) + value - base:.5f}" for value in row))
    return "values(" + ",\\\n ".join(f'"{row}"' for row in rows) + ");"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("view", type=Path, help="the partition's timing view of one corner")
    parser.add_argument("--constraints", type=Path, required=True, help="the partition's func constraints")
    parser.add_argument("--input-slew", type=float, default=0.05,
                        help="input transition of the budgets' driving cell, ns")
    parser.add_argument("--output-load", type=float, default=0.020, help="output load of the budgets, pF")
    parser.add_argument("-o", "--out", type=Path, required=True)
    args = parser.parse_args()

    budget, ports = read_constraints(args.constraints)
    library = Library(args.view.read_text())
    latest = library.clock_latency("max")
    earliest = library.clock_latency("min")
    period = budget["period"]

    def budgeted(name, kind):
        return any(re.fullmatch(pattern, name) for pattern in ports[kind])

    counts = {"setup": 0, "hold": 0, "late": 0, "early": 0}

    # The input must arrive by the earliest reference latency plus its budget, and not before the latest plus
    # its minimum. The output leaves at the latest plus its share and not before the earliest. Each side is the
    # stricter one for the top.
    def rewrite_group(group, pin, direction):
        type_match = re.search(r"timing_type\s*:\s*(\w+);", group)
        if not type_match or 'related_pin : "clk_core"' not in group:
            return group
        timing_type = type_match.group(1)
        if direction == "input" and timing_type == "setup_rising":
            kind, reference = "setup", args.input_slew
            value = lambda slew: period - budget["setup_uncertainty"] - budget["input_max"] - earliest(slew)
        elif direction == "input" and timing_type == "hold_rising":
            kind, reference = "hold", args.input_slew
            value = lambda slew: latest(slew) + budget["input_min"] - budget["hold_uncertainty"]
        elif direction == "output" and timing_type == "rising_edge" and "sdf_cond" in group:
            kind, reference = "early", args.output_load
            value = lambda slew: earliest(slew) + budget["hold_uncertainty"] - budget["output_min"]
        elif direction == "output" and timing_type == "rising_edge":
            kind, reference = "late", args.output_load
            value = lambda slew: latest(slew) + period - budget["setup_uncertainty"] - budget["output_max"]
        else:
            return group
        counts[kind] += 1
        names = ("rise_constraint", "fall_constraint") if direction == "input" else ("cell_rise", "cell_fall")

        def table(match):
            return f"{match.group(1)}({match.group(2)}) {{\n " + rewrite_table(
                library, match.group(2), match.group(3), value, reference)
        return re.sub(r"(%s)\((\w+)\)\s*\{\s*values\(((?:[^;])*?)\);" % "|".join(names), table, group)

    def rewrite_pin(match):
        pin, body = match.group(1), match.group(2)
        direction = re.search(r"direction\s*:\s*(\w+);", body).group(1)
        kind = "inputs" if direction == "input" else "outputs"
        if not budgeted(pin, kind):
            return match.group(0)
        body = re.sub(r"timing\(\)\s*\{.*?\n      \}", lambda group: rewrite_group(group.group(0), pin, direction),
                      body, flags=re.S)
        return f'pin("{pin}") {{{body}'

    text = re.sub(r'(?<!_)pin\("([^"]+)"\)\s*\{(.*?\n    \})', rewrite_pin, library.text, flags=re.S)
    text = re.sub(r"library \((\w+)\)", r"library (\1_budget)", text, count=1)
    if not counts["setup"] or not counts["hold"] or not counts["late"] or not counts["early"]:
        fail(f"arcs rewritten: {counts}; every kind expected")
    args.out.write_text(text)
    print(f"budget_view: {args.out}: {counts['setup']} setup and {counts['hold']} hold checks, "
          f"{counts['late']} late and {counts['early']} early output arcs on the budgets")


if __name__ == "__main__":
    main()
