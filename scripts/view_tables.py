#!/usr/bin/env python3
"""The tables of one set of timing views against another: for each kind of arc and corner, the range of the second
view's values less the first's, read at the first view's indices, and of the input pin capacitances. A report for the
runs records; a view that can't be read, or two views whose arcs differ, stop it."""
import argparse
import itertools
import math
import re
import sys

from model_splice import groups

COMMENT = re.compile(r"/\*.*?\*/", re.S)
NUMBER = re.compile(r"[-+]?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?")


def fail(message):
    sys.exit(f"view_tables: {message}")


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


def kind_of(key):
    """The kind of an item: the timing type of its arc, or the attribute group it belongs to."""
    for label in key:
        if label[0] == "timing":
            return attribute(label[1:-1], "timing_type") or "combinational"
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--pair", nargs=3, action="append", required=True, metavar=("LABEL", "FIRST", "SECOND"))
    parser.add_argument("--skip-pin", action="append", default=[], help="a pin whose arcs are left out")
    arguments = parser.parse_args()

    for label, first_path, second_path in arguments.pair:
        _, first = read_view(first_path)
        _, second = read_view(second_path)
        ranges = {}
        one_sided = {}
        for key in sorted(set(first) | set(second), key=repr):
            pins = [entry[1] for entry in key if entry[0] == "pin"]
            if pins and pins[-1] in arguments.skip_pin:
                continue
            if key not in first or key not in second:
                one_sided.setdefault("first" if key in first else "second", set()).add(pins[-1] if pins else "cell")
                continue
            old, new = first[key], second[key]
            if old[0] != new[0]:
                fail(f"{label}: an item is a table in one view only")
            if old[0] == "attributes":
                caps = [(attribute(old[1], "rise_capacitance"), attribute(new[1], "rise_capacitance"))]
                if caps[0][0] and caps[0][1] and key[-1][0] == "pin" and attribute(old[1], "direction") == "input":
                    ratio = float(caps[0][1]) / float(caps[0][0]) - 1
                    low, high = ranges.get("input pin capacitance (%)", (ratio * 100, ratio * 100))
                    ranges["input pin capacitance (%)"] = (min(low, ratio * 100), max(high, ratio * 100))
                continue
            if old[1] != new[1]:
                fail(f"{label}: a table has other variables in the two views")
            differences = [(value_at(new[2], new[3], point) - value) * 1000.0
                           for point, value in zip(itertools.product(*old[2]), old[3])]
            kind = f"{kind_of(key)} {key[-1][0]} (ps)"
            low, high = ranges.get(kind, (min(differences), max(differences)))
            ranges[kind] = (min(low, min(differences)), max(high, max(differences)))
        if not ranges:
            fail(f"{label}: nothing compared")
        for kind in sorted(ranges):
            low, high = ranges[kind]
            print(f"{label}\t{kind}\t{low:+.1f}\t{high:+.1f}")
        for side, pins in sorted(one_sided.items()):
            print(f"{label}\tarcs only in the {side} view\t{' '.join(sorted(pins))}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
