#!/usr/bin/env python3
"""Check the partition's hand-off timing views against its own timing and against the layout flow's views."""
import argparse
import itertools
import math
import re
import sys

from model_splice import SIDES, groups

COMMENT = re.compile(r"/\*.*?\*/", re.S)
NUMBER = re.compile(r"[-+]?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?")


def fail(message):
    sys.exit(f"view_check: {message}")


def statements(group):
    """The group's own simple and complex attributes, without its subgroups and comments."""
    body = group.body()
    offset = group.open_brace + 1
    for child in reversed(group.children()):
        body = body[:child.start - offset] + body[child.end - offset:]
    body = COMMENT.sub("", body)
    return tuple(" ".join(part.split()) for part in body.split(";") if part.strip())


def attribute(owned, name):
    for statement in owned:
        match = re.fullmatch(rf'{name}\s*:\s*"?([^"]*?)"?', statement)
        if match:
            return match.group(1)
    return None


def numbers(text):
    return [float(value) for value in NUMBER.findall(text)]


def close(old, new, tolerance):
    """Whether two attribute lists or axes agree, numbers within the tolerance in the library's units."""
    if len(old) != len(new):
        return False
    for first, second in zip(old, new):
        if isinstance(first, tuple) and isinstance(second, tuple):
            if not close(first, second, tolerance):
                return False
        elif isinstance(first, float) and isinstance(second, float):
            if abs(first - second) > tolerance:
                return False
        elif isinstance(first, str) and isinstance(second, str):
            if NUMBER.sub("#", first) != NUMBER.sub("#", second) or \
                    not close(tuple(numbers(first)), tuple(numbers(second)), tolerance):
                return False
        elif first != second:
            return False
    return True


def read_view(path):
    """The library's attributes, and each table and attribute list of the cell by its place."""
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path} ({error.strerror})")
    libraries = groups(text, 0, len(text))
    if len(libraries) != 1 or libraries[0].kind != "library":
        fail(f"{path} does not hold exactly one library")
    library = libraries[0]
    templates = {group.name: statements(group) for group in library.children("lu_table_template")}
    cells = library.children("cell")
    if len(cells) != 1:
        fail(f"{path} holds {len(cells)} cells, one expected")

    # a table by its variables, indices and values, whatever its template is called
    def table(group, owned):
        if group.name != "scalar" and group.name not in templates:
            fail(f"template {group.name} is not defined in {path}")
        axes = {}
        for statement in templates.get(group.name, ()) + owned:
            match = re.fullmatch(r"(index|variable)_(\d)\s*(?::\s*(\w+)|\((.*)\))", statement)
            if match:
                axes[match.group(1), int(match.group(2))] = match.group(3) or tuple(numbers(match.group(4)))
        count = max((number for _, number in axes), default=0)
        variables = tuple(axes.get(("variable", number)) for number in range(1, count + 1))
        indices = tuple(axes.get(("index", number), ()) for number in range(1, count + 1))
        values = [statement for statement in owned if statement.startswith("values")]
        values = tuple(numbers(values[0].split("(", 1)[1]))
        if len(values) != math.prod(len(index) for index in indices) or any(len(index) < 1 for index in indices):
            fail(f"a table of {path} has {len(values)} values for indices of {[len(index) for index in indices]}")
        rest = tuple(statement for statement in owned if not re.match(r"(values|index_\d)\b", statement))
        return ("table", variables, indices, values, rest)

    items = {}

    def walk(group, place):
        seen = {}
        for child in group.children():
            owned = statements(child)
            is_table = any(statement.startswith("values") for statement in owned)
            if child.kind == "timing":
                label = ("timing",) + tuple(sorted(owned))
            else:
                label = (child.kind, "" if is_table else child.name)
            seen[label] = seen.get(label, 0) + 1
            key = place + (label + (seen[label],),)
            if is_table:
                items[key] = table(child, owned)
            else:
                items[key] = ("attributes", owned)
                walk(child, key)

    walk(cells[0], (("cell", cells[0].name, 1),))
    return statements(library), items


def value_at(indices, values, point):
    """A table's value at a point, linear between its indices and beyond the last two."""
    if not indices:
        return values[0]
    stride = len(values) // len(indices[0])

    def row(number):
        return value_at(indices[1:], values[number * stride:(number + 1) * stride], point[1:])

    index = indices[0]
    if len(index) == 1:
        return row(0)
    number = max(0, min(len(index) - 2, sum(1 for x in index[1:-1] if x <= point[0])))
    low, high = index[number], index[number + 1]
    return row(number) + (row(number + 1) - row(number)) * (point[0] - low) / (high - low)


def spliced(key, bounded):
    """Whether an item is a check of a bounded input or lies inside one."""
    pins = [label for label in key if label[0] == "pin"]
    timings = [label for label in key if label[0] == "timing"]
    if not pins or not timings:
        return False
    owned = timings[0][1:-1]
    kind = attribute(owned, "timing_type")
    clock = attribute(owned, "related_pin")
    return any(pins[-1][1] == port and clock == against and kind in SIDES[side] for side, port, against in bounded)


def compare_views(flow_path, handoff_path, bounded, tolerance):
    """Largest difference of the tables and the items that differ, outside the bounded inputs' checks."""
    flow_units, flow = read_view(flow_path)
    handoff_units, handoff = read_view(handoff_path)
    faults = []
    if flow_units != handoff_units:
        faults.append("library attributes differ")
    largest = 0.0
    tables = 0
    for key in sorted(set(flow) | set(handoff), key=repr):
        if spliced(key, bounded):
            continue
        place = "/".join(f"timing({', '.join(label[1:-1])})" if label[0] == "timing" else label[1] or label[0]
                         for label in key[1:])
        if key not in flow or key not in handoff:
            faults.append(f"{place} only in the {'hand-off' if key in handoff else 'flow'} view")
            continue
        old, new = flow[key], handoff[key]
        if old[0] != new[0]:
            faults.append(f"{place} is a table in one view only")
        elif old[0] == "attributes":
            if not close(sorted(old[1]), sorted(new[1]), tolerance / 1000.0):
                faults.append(f"{place}: {'; '.join(sorted(set(old[1]) ^ set(new[1])))}")
        elif old[1] != new[1] or old[4] != new[4]:
            faults.append(f"{place}: the tables have other variables or attributes")
        else:
            # the hand-off table is read at the flow table's indices, since a view written again may have others
            tables += 1
            difference = max(abs(value - value_at(new[2], new[3], point))
                             for point, value in zip(itertools.product(*old[2]), old[3])) * 1000.0
            largest = max(largest, difference)
            if difference > tolerance:
                faults.append(f"{place}: {difference:.1f} ps apart")
    if not tables:
        faults.append("no table compared")
    return tables, largest, faults


def read_figures(path):
    """{(side, port, clock): (value, ends, endpoint)} from the timing script."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path} ({error.strerror})")
    figures = {}
    for number, line in enumerate(lines, 1):
        cells = line.split("\t")
        try:
            value = float(cells[3])
        except (IndexError, ValueError):
            value = math.nan
        if len(cells) != 6 or cells[0] not in SIDES or not math.isfinite(value) or not cells[4].isdigit() \
                or tuple(cells[:3]) in figures:
            fail(f"line {number} of {path} not understood: {line!r}")
        figures[tuple(cells[:3])] = (value, int(cells[4]), cells[5])
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--case", nargs=7, action="append", required=True,
                        metavar=("MODE", "CORNER", "OWN", "FLOW", "HANDOFF", "FLOW_VIEW", "HANDOFF_VIEW"),
                        help="figures of the partition, of the flow's view and of the hand-off view, and both views")
    parser.add_argument("--tolerance-ps", type=float, required=True,
                        help="rounding allowed on a bound's figure and on a table value")
    arguments = parser.parse_args()

    rows = []
    faults = []
    compared = 0
    largest = 0.0
    for mode, corner, own_path, flow_path, handoff_path, flow_view, handoff_view in arguments.case:
        own = read_figures(own_path)
        flow = read_figures(flow_path)
        handoff = read_figures(handoff_path)
        if not own:
            faults.append(f"{mode} {corner}: the partition has no input bounded without clock latency")
        for key in sorted(set(handoff) - set(own)):
            faults.append(f"{mode} {corner}: {' '.join(key)} is bounded in the hand-off view only")
        for key in sorted(own):
            side, port, clock = key
            mark = ""
            if key not in handoff:
                faults.append(f"{mode} {corner}: {port} {side} against {clock} is not bounded in the hand-off view")
                mark = "missing"
            else:
                offset = (handoff[key][0] - own[key][0]) * 1000.0
                if offset < -arguments.tolerance_ps:
                    faults.append(f"{mode} {corner}: the hand-off view is {-offset:.1f} ps optimistic on {port} {side}")
                    mark = "OPTIMISTIC"
            rows.append((mode, corner, port, clock, side, own[key], flow.get(key), handoff.get(key), mark))
        tables, difference, differing = compare_views(flow_view, handoff_view, own, arguments.tolerance_ps)
        compared += tables
        largest = max(largest, difference)
        faults.extend(f"{mode} {corner}: {fault}" for fault in differing[:10])
        if len(differing) > 10:
            faults.append(f"{mode} {corner}: {len(differing) - 10} more tables or attributes differ")

    def shown(figure):
        return f"{figure[0]:.4f}" if figure else "-"

    def error(figure, reference):
        if not figure:
            return "-"
        value = (figure[0] - reference[0]) * 1000.0
        return f"{abs(value):.1f} {'optimistic' if value < 0 else 'pessimistic'}"

    print("Time that each bounded input needs from the port to its worst end, recovery or setup included (ns)")
    print("mode   corner  port          clock     side  own      flow view  hand-off view  flow view error (ps)  "
          "hand-off view error (ps)  worst end")
    for mode, corner, port, clock, side, own, flow, handoff, mark in rows:
        print(f"{mode:6} {corner:7} {port:13} {clock:9} {side:5} {own[0]:.4f}  {shown(flow):9}  {shown(handoff):13}  "
              f"{error(flow, own):20}  {error(handoff, own):24}  {own[2]} ({own[1]} ends) {mark}".rstrip())
    print(f"Other arcs of the hand-off views against the flow's views: {compared} tables, at most {largest:.2f} ps apart")
    if faults:
        print("\n".join(faults))
        print(f"view_check: FAIL, {len(faults)} faults")
        return 1
    print(f"view_check: PASS, {len(rows)} bounded checks in {len(arguments.case)} views, none optimistic by more than "
          f"{arguments.tolerance_ps:g} ps, every other table within {arguments.tolerance_ps:g} ps of the flow's view")
    return 0


if __name__ == "__main__":
    sys.exit(main())
