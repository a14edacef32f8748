#!/usr/bin/env python3
"""Put the checks of inputs bounded without clock latency into a timing model from an ideal-clock model."""
import argparse
import re
import sys

# check arcs of each side of a bounded input
SIDES = {
    "max": ("setup_rising", "setup_falling", "recovery_rising", "recovery_falling"),
    "min": ("hold_rising", "hold_falling", "removal_rising", "removal_falling"),
}
TOKEN = re.compile(r'/\*.*?\*/|"(?:\\.|[^"\\])*"|[{}]', re.S)
HEADER = re.compile(r'\s*(\w+)\s*\(\s*"?([^")]*?)"?\s*\)\s*')
RELATED_PIN = re.compile(r'^\s*related_pin\s*:\s*"?([^";]+?)"?\s*;', re.M)
TIMING_TYPE = re.compile(r"^\s*timing_type\s*:\s*(\w+)\s*;", re.M)
TABLE = re.compile(r"\b(\w+_constraint)\(\s*(\w+)\s*\)")
UNITS = re.compile(r"^\s*(time_unit|capacitive_load_unit|voltage_unit)\b.*$", re.M)


def fail(message):
    sys.exit(f"model_splice: {message}")


class Group:
    def __init__(self, text, kind, name, start, open_brace, close_brace, end):
        self.text = text
        self.kind = kind
        self.name = name
        self.start = start
        self.open_brace = open_brace
        self.close_brace = close_brace
        self.end = end

    def whole(self):
        return self.text[self.start:self.end]

    def body(self):
        return self.text[self.open_brace + 1:self.close_brace]

    def children(self, kind=None):
        return [group for group in groups(self.text, self.open_brace + 1, self.close_brace)
                if kind is None or group.kind == kind]


def groups(text, start, end):
    found = []
    depth = 0
    for match in TOKEN.finditer(text, start, end):
        token = match.group()
        if token == "{":
            if depth == 0:
                line_start = max(start, text.rfind("\n", start, match.start()) + 1)
                header = HEADER.fullmatch(text, line_start, match.start())
                if not header:
                    fail(f"group header not understood: {text[line_start:match.start()]!r}")
                opened = (header.group(1), header.group(2), line_start, match.start())
            depth += 1
        elif token == "}":
            depth -= 1
            if depth < 0:
                fail(f"unmatched closing brace at offset {match.start()}")
            if depth == 0:
                line_end = text.find("\n", match.end(), end)
                found.append(Group(text, *opened, match.start(), end if line_end < 0 else line_end + 1))
    if depth:
        fail("unclosed group")
    return found


def read_library(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path} ({error.strerror})")
    libraries = groups(text, 0, len(text))
    if len(libraries) != 1 or libraries[0].kind != "library":
        fail(f"{path} does not hold exactly one library")
    cells = libraries[0].children("cell")
    if len(cells) != 1:
        fail(f"{path} holds {len(cells)} cells, one expected")
    return libraries[0], cells[0]


def find_pin(parent, name):
    for group in parent.children():
        if group.kind == "pin" and group.name == name:
            return group
        if group.kind == "bus":
            pin = find_pin(group, name)
            if pin:
                return pin
    return None


def timing_type(group):
    kinds = TIMING_TYPE.findall(group.body())
    if len(kinds) > 1:
        fail(f"timing group of {len(kinds)} timing types")
    return kinds[0] if kinds else "combinational"


def related_pin(group):
    pins = RELATED_PIN.findall(group.body())
    if len(pins) != 1:
        fail(f"timing group with {len(pins)} related pins")
    return pins[0]


def template_key(group):
    return " ".join(group.body().split())


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("model", help="model with propagated clocks")
    parser.add_argument("--ideal", required=True, help="model of the same design, mode and corner with ideal clocks")
    parser.add_argument("--bounded", required=True, metavar="TSV",
                        help="port, clock pin, side (max or min) and ends of each")
    parser.add_argument("--library-name", help="name of the written library; default the model's")
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()

    library, cell = read_library(arguments.model)
    ideal_library, ideal_cell = read_library(arguments.ideal)
    text = library.text
    if cell.name != ideal_cell.name:
        fail(f"the models describe {cell.name} and {ideal_cell.name}")
    if UNITS.findall(library.body()) != UNITS.findall(ideal_library.body()):
        fail("the models differ in their units")

    try:
        lines = open(arguments.bounded).read().splitlines()
    except OSError as error:
        fail(f"cannot read {arguments.bounded} ({error.strerror})")
    bounded = []
    for number, line in enumerate(lines, 1):
        cells = line.split("\t")
        if len(cells) != 4 or cells[2] not in SIDES or not cells[3].isdigit() or tuple(cells[:3]) in bounded:
            fail(f"line {number} of {arguments.bounded} not understood: {line!r}")
        bounded.append(tuple(cells[:3]))

    # templates of the model, by content
    templates = {template_key(group): group.name for group in library.children("lu_table_template")}
    ideal_templates = {group.name: group for group in ideal_library.children("lu_table_template")}
    last_template = max((group.end for group in library.children("lu_table_template")), default=None)
    if last_template is None:
        fail(f"no lu_table_template in {arguments.model}")
    numbers = [int(name.rsplit("_", 1)[1]) for name in templates.values() if re.fullmatch(r"\w+_\d+", name)]
    next_number = max(numbers, default=0) + 1
    added_templates = []

    def own_template(match):
        nonlocal next_number
        kind, name = match.groups()
        if name == "scalar":
            return match.group()
        if name not in ideal_templates:
            fail(f"template {name} is not defined in {arguments.ideal}")
        key = template_key(ideal_templates[name])
        if key not in templates:
            templates[key] = f"template_{next_number}"
            next_number += 1
            added_templates.append(re.sub(r"lu_table_template\(\s*\w+\s*\)", f"lu_table_template({templates[key]})",
                                          ideal_templates[name].whole(), count=1))
        return f"{kind}({templates[key]})"

    # replace the check arcs of each bounded side, pin by pin
    edits = []
    summary = []
    for port in dict.fromkeys(port for port, _, _ in bounded):
        pin = find_pin(cell, port)
        ideal_pin = find_pin(ideal_cell, port)
        if pin is None or ideal_pin is None:
            fail(f"no pin {port} in {arguments.model if pin is None else arguments.ideal}")
        checks = {(clock, kind) for name, clock, side in bounded if name == port for kind in SIDES[side]}
        arcs = [group for group in ideal_pin.children("timing") if (related_pin(group), timing_type(group)) in checks]
        for clock, side in {(clock, side) for name, clock, side in bounded if name == port}:
            if not any(related_pin(group) == clock and timing_type(group) in SIDES[side] for group in arcs):
                fail(f"the ideal-clock model has no {side} check of {port} against {clock}")
        for group in pin.children("timing"):
            if (related_pin(group), timing_type(group)) in checks:
                edits.append((group.start, group.end, ""))
        indent = re.match(r"\s*", arcs[0].whole()).group()
        note = f"{indent}/* checks of an input bounded without clock latency, with ideal clocks */\n"
        spliced = note + "".join(TABLE.sub(own_template, group.whole()) for group in arcs)
        closing = text.rfind("\n", pin.start, pin.close_brace) + 1
        edits.append((closing, closing, spliced))
        summary.append(f"{port} ({len(arcs)} arcs against {'/'.join(sorted({related_pin(group) for group in arcs}))})")
    if added_templates:
        edits.append((last_template, last_template, "".join(added_templates)))
    if arguments.library_name:
        if not re.fullmatch(r"\w+", arguments.library_name):
            fail(f"library name {arguments.library_name!r} is not a plain name")
        edits.append((library.start, library.open_brace, f"library ({arguments.library_name}) "))

    for start, end, replacement in sorted(edits, key=lambda edit: (edit[0], edit[1]), reverse=True):
        text = text[:start] + replacement + text[end:]
    with open(arguments.output, "w") as file:
        file.write(text)
    print(f"model_splice: {', '.join(summary) if summary else 'no bounded input'} from the ideal-clock model, "
          f"{len(added_templates)} templates added")
    return 0


if __name__ == "__main__":
    sys.exit(main())
