#!/usr/bin/env python3
"""Hold a placed level to its floorplan and scan plan."""

import argparse
import re
import sys
from collections import defaultdict

TOLERANCE = 0.02
MAX_CHANNEL = 30.0
CHAIN_SPREAD = 0.10
SOUTH_ORDER_LANES = 8
# a spare group's cells by kind, and the inputs of each logic cell, all tied low
SPARE_GROUP = {"nand2_1": 2, "nor2_1": 2, "inv_1": 2, "mux2_1": 1, "buf_4": 1, "a21o_1": 1, "sdfrbpq_1": 2,
               "tielo": 3, "tiehi": 1}
SPARE_INPUTS = {"nand2_1": 2, "nor2_1": 2, "inv_1": 1, "mux2_1": 3, "buf_4": 1, "a21o_1": 3}
TIE_FANOUT = 8
SPARE_GRID_TOLERANCE = 50.0
REVISION_BITS = 24


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"set (\w+) (.+)$", line.strip())
        if match:
            settings[match.group(1)] = match.group(2).strip().strip("{}")
    return settings


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def clean(name):
    return name.replace("\\", "")


def read_pin_table(path):
    """Pins by edge in the order that a pin table lists them, from its CSV or reStructuredText form."""
    order = defaultdict(list)
    for line in open(path):
        cells = line.strip().split(",") if path.endswith(".csv") else line.split()
        if len(cells) != 5 or not cells[0].isdigit():
            continue
        order[cells[2]].append((int(cells[0]), cells[1].strip("`")))
    return {edge: [name for index, name in sorted(rows)] for edge, rows in order.items()}


class Def:
    def __init__(self, path):
        text = open(path).read()
        self.dbu = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        self.die = [int(value) / self.dbu for value in die.groups()]
        self.rows = [
            (int(x) / self.dbu, int(y) / self.dbu, int(count), int(step) / self.dbu)
            for x, y, count, step in re.findall(
                r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0", text, re.M)]
        self.tracks = defaultdict(set)
        for axis, step, layer in re.findall(r"^TRACKS ([XY]) -?\d+ DO \d+ STEP (\d+) LAYER (\S+)", text, re.M):
            self.tracks[layer].add((axis, int(step) / self.dbu))
        self.components = {}
        self.status = {}
        section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
        for entry in section.split(";"):
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)", entry)
            if not match:
                continue
            name, master = match.groups()
            place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry)
            if place:
                status, x, y, orient = place.groups()
                self.status[clean(name)] = status
                self.components[clean(name)] = (master, int(x) / self.dbu, int(y) / self.dbu, orient)
            else:
                self.components[clean(name)] = (master, None, None, None)
        self.pins = {}
        section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S).group(1)
        for entry in section.split(";"):
            if re.search(r"\+\s+USE\s+(POWER|GROUND)", entry):
                continue
            match = re.search(r"-\s+(\S+)\s+\+\s+NET.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry, re.S)
            if match:
                self.pins[clean(match.group(1))] = (int(match.group(2)) / self.dbu, int(match.group(3)) / self.dbu)
        self.nets = {}
        section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
        if section:
            for entry in section.group(1).split(";"):
                match = re.match(r"\s*-\s+(\S+)(.*)", entry, re.S)
                if match:
                    self.nets[clean(match.group(1))] = [
                        (clean(inst), clean(pin)) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", match.group(2))]


class Checker:
    def __init__(self):
        self.failures = 0

    def report(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
        if not passed:
            self.failures += 1


def box(component, sizes):
    master, x, y, orient = component
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x, y, x + width, y + height


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def centre(component, sizes):
    left, bottom, right, top = box(component, sizes)
    return (left + right) / 2, (bottom + top) / 2


def kind_of(master):
    return master.replace("sg13g2_", "").replace("sdfrbpq", "sdfrbpq")


def check_spares(check, placed, settings, design, core, blocks, partitions, sizes, driver_net, reached):
    """Spare groups: count, grid, fixed status, contents, tie and clear connections, clock gates."""
    groups = defaultdict(dict)
    for name, component in placed.components.items():
        match = re.match(r"spare_(\d\d)_", name)
        if match:
            groups[match.group(1)][name] = component
    loads = defaultdict(list)
    for net, connections in placed.nets.items():
        loads[net] = connections

    def tie_kind(inst, pin):
        """The kind of tie cell that drives a pin, or None."""
        net = driver_net.get((inst, pin))
        for other, other_pin in loads.get(net, []):
            if other_pin in ("L_LO", "L_HI"):
                return placed.components[other][0].replace("sg13g2_", ""), other
        return None, None

    # contents and fixed status
    wrong = []
    loose = []
    for number, members in sorted(groups.items()):
        kinds = defaultdict(int)
        for name, component in members.items():
            kinds[component[0].replace("sg13g2_", "")] += 1
            if placed.status.get(name) != "FIXED":
                loose.append(name)
        if dict(kinds) != SPARE_GROUP:
            wrong.append(f"spare_{number}: {dict(kinds)}")
    check.report("spare contents", groups and not wrong,
                 f"{len(groups)} groups of {sum(SPARE_GROUP.values())} cells" if groups and not wrong
                 else f"groups differ from the plan: {wrong[:3]}" if groups else "no spare groups")
    check.report("spare fixed", groups and not loose,
                 "every spare cell fixed" if not loose else f"{len(loose)} spare cells not fixed, such as {loose[:3]}")

    # grid: a partition has a group at each grid point outside the keep-outs; the top has two beside the
    # register port, and two each in the north band, the spine and the south band
    halo = float(settings["macro_halo"])
    centres = {number: (sum(centre(c, sizes)[0] for c in members.values()) / len(members),
                        sum(centre(c, sizes)[1] for c in members.values()) / len(members))
               for number, members in groups.items()}
    if design == "rbf_lanes":
        pitch = float(settings["spare_pitch"])
        columns = max(1, int((core[2] - core[0]) / pitch))
        lines = max(1, int((core[3] - core[1]) / pitch))
        keepouts = [box(c, sizes) for c in blocks.values()]
        points = []
        for line in range(lines):
            for column in range(columns):
                x = core[0] + (column + 0.5) * (core[2] - core[0]) / columns
                y = core[1] + (line + 0.5) * (core[3] - core[1]) / lines
                if not any(k[0] - halo <= x <= k[2] + halo and k[1] - halo <= y <= k[3] + halo for k in keepouts):
                    points.append((x, y))
        unserved = [point for point in points
                    if not any(abs(point[0] - x) + abs(point[1] - y) <= SPARE_GRID_TOLERANCE for x, y in centres.values())]
        check.report("spare grid", len(centres) == len(points) and not unserved,
                     f"{len(centres)} groups at {len(points)} grid points of {pitch:.0f} um"
                     if len(centres) == len(points) and not unserved else
                     f"{len(centres)} groups for {len(points)} grid points, {len(unserved)} points without a group")
    else:
        boxes = [box(c, sizes) for c in partitions.values()]
        south_top = min(b[1] for b in boxes)
        north_bottom = max(b[1] for b in boxes)
        north_top = max(b[3] for b in boxes)
        west_right = min(b[2] for b in boxes)
        east_left = max(b[0] for b in boxes)
        register_x = [x for name, (x, y) in placed.pins.items() if name.startswith("reg_")]
        middle = (min(register_x) + max(register_x)) / 2 if register_x else None
        places = defaultdict(int)
        for number, (x, y) in centres.items():
            if middle is not None and abs(x - middle) <= 200.0 and y >= core[3] - 4 * 3.78:
                places["register"] += 1
            elif y >= north_top:
                places["north"] += 1
            elif west_right <= x <= east_left and north_bottom <= y <= north_top:
                places["spine"] += 1
            elif y <= south_top:
                places["south"] += 1
            else:
                places["elsewhere"] += 1
        planned = {"register": 2, "north": 2, "spine": 2, "south": 2}
        check.report("spare grid", dict(places) == planned, f"groups by place {dict(places)}, planned {planned}")

    # ties: every logic input and flop data pin on a tie-low of its group, every clear on a tie-high,
    # and no tie over its fanout
    untied = []
    for number, members in sorted(groups.items()):
        for name, component in members.items():
            kind = component[0].replace("sg13g2_", "")
            if kind in SPARE_INPUTS:
                pins = [pin for (inst, pin) in driver_net if inst == name]
                tied = [pin for pin in pins if tie_kind(name, pin)[0] == "tielo" and tie_kind(name, pin)[1] in members]
                if len(tied) != SPARE_INPUTS[kind] or len(pins) != len(tied):
                    untied.append(f"{name} ({len(tied)} of {SPARE_INPUTS[kind]} inputs tied low, {len(pins)} pins wired)")
            elif kind.startswith("sdf"):
                if tie_kind(name, "D") != ("tielo", tie_kind(name, "D")[1]) or tie_kind(name, "D")[1] not in members:
                    untied.append(f"{name}/D")
                if tie_kind(name, "RESET_B")[0] != "tiehi" or tie_kind(name, "RESET_B")[1] not in members:
                    untied.append(f"{name}/RESET_B")
    check.report("spare ties", groups and not untied,
                 "logic inputs and flop data tied low and every flop's RESET_B tied high, each in its group"
                 if not untied else f"{len(untied)} pins not tied as planned, such as {untied[:3]}")
    over = []
    for name, component in placed.components.items():
        if name.startswith("spare_") and component[0] in ("sg13g2_tielo", "sg13g2_tiehi"):
            pin = "L_LO" if component[0] == "sg13g2_tielo" else "L_HI"
            fanout = len(loads.get(driver_net.get((name, pin)), [])) - 1
            if fanout > TIE_FANOUT or fanout < 1:
                over.append(f"{name} ({fanout})")
    check.report("spare tie fanout", not over, f"every spare tie drives 1 to {TIE_FANOUT} inputs" if not over
                 else f"{len(over)} ties out of range, such as {over[:3]}")

    # clock gates: enable tied low, test enable from test_mode, and their flops on the gate's output
    gate_names = settings.get("spare_gates", "").split()[0::2]
    faults = []
    flops_on = defaultdict(int)
    for gate in gate_names:
        if placed.components.get(gate, ("",))[0] != "sg13g2_slgcp_1":
            faults.append(f"{gate} missing")
            continue
        if tie_kind(gate, "GATE")[0] != "tielo":
            faults.append(f"{gate}/GATE not tied low")
        net = driver_net.get((gate, "SCE"))
        seen = 0
        while net is not None and ("PIN", "test_mode") not in loads.get(net, []) and seen < 8:
            drivers = [inst for inst, pin in loads.get(net, []) if pin in ("X", "Y")]
            net = driver_net.get((drivers[0], "A")) if drivers else None
            seen += 1
        if net is None or ("PIN", "test_mode") not in loads.get(net, []):
            faults.append(f"{gate}/SCE not on test_mode")
        clock = driver_net.get((gate, "GCLK"))
        for inst, pin in loads.get(clock, []):
            if pin == "CLK" and inst.startswith("spare_"):
                flops_on[gate] += 1
    spare_flops = [name for members in groups.values() for name, c in members.items() if c[0].startswith("sg13g2_sdf")]
    register_flops = 0
    for name in spare_flops:
        if ("PIN", "clk_reg") in loads.get(driver_net.get((name, "CLK")), []):
            register_flops += 1
    planned_register = 0 if design == "rbf_lanes" else 4
    clocked = sum(flops_on.values()) + register_flops == len(spare_flops) and register_flops == planned_register
    check.report("spare clocks", not faults and clocked,
                 f"{len(gate_names)} spare clock gates, enable tied low and test enable on test_mode, clocking "
                 f"{dict(flops_on)}, {register_flops} flops on clk_reg" if not faults and clocked else
                 f"{faults[:3]}, {dict(flops_on)} and {register_flops} on clk_reg of {len(spare_flops)} spare flops")


def check_revision(check, placed, package, driver_net):
    """The revision row: both cells of every bit, one output open, the value of the package, one fixed row."""
    if not package:
        check.report("revision", False, "no --revision-package given")
        return
    match = re.search(r"localparam logic \[23:0\] REVISION = 24'h([0-9a-fA-F_]+);", open(package).read())
    if not match:
        check.report("revision", False, f"no REVISION in {package}")
        return
    expected = int(match.group(1).replace("_", ""), 16)
    loads = {net: connections for net, connections in placed.nets.items()}
    value = 0
    faults = []
    cells = []
    for bit in range(REVISION_BITS):
        used = []
        for kind, master, pin in (("high", "sg13g2_tiehi", "L_HI"), ("low", "sg13g2_tielo", "L_LO")):
            name = f"u_reg_core.g_revision[{bit}].u_bit.u_{kind}"
            component = placed.components.get(name)
            if component is None or component[0] != master:
                faults.append(f"{name} missing")
                continue
            cells.append((name, component))
            if placed.status.get(name) != "FIXED":
                faults.append(f"{name} not fixed")
            if len(loads.get(driver_net.get((name, pin)), [])) > 1:
                used.append(kind)
        if len(used) != 1:
            faults.append(f"bit {bit} drives from {used or 'neither cell'}")
        elif used[0] == "high":
            value |= 1 << bit
    rows = {round(component[2], 3) for name, component in cells}
    check.report("revision", not faults and value == expected and len(rows) == 1,
                 f"{REVISION_BITS} bits of both cells with one output open, value 0x{value:06x}, one fixed row"
                 if not faults and value == expected and len(rows) == 1 else
                 f"{faults[:3]}, value 0x{value:06x} for 0x{expected:06x}, {len(rows)} rows")


def check_kept(check, floorplan, routed):
    """The spare and revision cells of the floorplan, unmoved, unresized and fixed in the routed layout."""
    kept = [name for name in floorplan.components if name.startswith("spare_") or ".g_revision[" in name]
    fixed = [name for name in kept if floorplan.status.get(name) == "FIXED"]
    changed = [name for name in fixed if routed.components.get(name) != floorplan.components[name]
               or routed.status.get(name) != "FIXED"]
    check.report("spare cells kept", fixed and not changed,
                 f"{len(fixed)} fixed spare and revision cells of the floorplan unchanged in the routed layout"
                 if fixed and not changed else f"{len(changed)} of {len(fixed)} changed, such as {changed[:3]}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--settings", required=True)
    parser.add_argument("--floorplan", required=True, help="DEF after the floorplan stage")
    parser.add_argument("--placed", required=True, help="DEF after placement")
    parser.add_argument("--lef", action="append", required=True, help="cell, macro and block LEF")
    parser.add_argument("--pin-table", action="append", default=[], help="pin table of the top (CSV or rst)")
    parser.add_argument("--revision-package", help="package that gives the top's REVISION value")
    parser.add_argument("--routed", help="DEF of the routed level, whose spare and revision cells must be those of the floorplan")
    arguments = parser.parse_args()

    settings = read_settings(arguments.settings)
    sizes = read_lef_sizes(arguments.lef)
    floorplan = Def(arguments.floorplan)
    placed = Def(arguments.placed)
    design = settings["design"]
    check = Checker()

    bottom, top, left, right = (float(value) for value in settings["core_margin"].split())
    die = floorplan.die
    core = (die[0] + left, die[1] + bottom, die[2] - right, die[3] - top)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    halo = float(settings["macro_halo"])
    row_height = 3.78

    blocks = {name: c for name, c in placed.components.items() if c[0].startswith("RM_IHPSG13") or c[0] == "rbf_lanes"}
    partitions = {name: c for name, c in blocks.items() if c[0] == "rbf_lanes"}
    memories = {name: c for name, c in blocks.items() if c[0].startswith("RM_IHPSG13")}

    # utilization at the start, over the area that the level owns
    missing = sorted({c[0] for c in floorplan.components.values() if c[0] not in sizes})
    check.report("lef", not missing, "every master has a size" if not missing else f"no size for {missing[:5]}")
    cell_area = sum(sizes[c[0]][0] * sizes[c[0]][1] for c in floorplan.components.values()
                    if c[0] in sizes and c[0] != "rbf_lanes")
    owned = core_area
    if partitions:
        boxes = [box(c, sizes) for c in partitions.values()]
        owned -= sum((b[2] - b[0]) * (b[3] - b[1]) for b in boxes)
        for column in (min(b[0] for b in boxes), max(b[0] for b in boxes)):
            stack = sorted((b for b in boxes if b[0] == column), key=lambda b: b[1])
            for lower, upper in zip(stack, stack[1:]):
                owned -= (upper[1] - lower[3]) * (lower[2] - lower[0])
    utilization = cell_area / owned
    target = float(settings["utilization"])
    check.report("utilization", abs(utilization - target) <= TOLERANCE,
                 f"{utilization:.3f} of {owned:.0f} um2 at the start, planned {target}")

    # macros: inside the core and apart
    inside = all(box(c, sizes)[0] >= core[0] - 1e-6 and box(c, sizes)[1] >= core[1] - 1e-6 and
                 box(c, sizes)[2] <= core[2] + 1e-6 and box(c, sizes)[3] <= core[3] + 1e-6 for c in blocks.values())
    apart = not any(overlaps(box(a, sizes), box(b, sizes))
                    for i, a in enumerate(blocks.values()) for b in list(blocks.values())[i + 1:])
    check.report("macros", inside and apart, f"{len(blocks)} macros inside the core and apart" if inside and apart
                 else "a macro lies outside the core or on another")

    # keep-outs: no row and no cell within the halo of an SRAM
    rows_clear = True
    for x, y, count, step in floorplan.rows:
        row = (x, y, x + count * step, y + row_height)
        for component in memories.values():
            b = box(component, sizes)
            if overlaps(row, (b[0] - halo + 1e-3, b[1] - halo + 1e-3, b[2] + halo - 1e-3, b[3] + halo - 1e-3)):
                rows_clear = False
    cells = [c for name, c in placed.components.items() if name not in blocks and c[0] in sizes and c[1] is not None]
    legal = all(abs((c[1] - core[0]) / 0.48 - round((c[1] - core[0]) / 0.48)) < 1e-3 and
                abs((c[2] - core[1]) / row_height - round((c[2] - core[1]) / row_height)) < 1e-3 for c in cells)
    cells_clear = True
    for name, component in placed.components.items():
        if not legal:
            break
        if name in blocks or component[0] not in sizes:
            continue
        cell = box(component, sizes)
        for memory in memories.values():
            b = box(memory, sizes)
            if overlaps(cell, (b[0] - halo + 1e-3, b[1] - halo + 1e-3, b[2] + halo - 1e-3, b[3] + halo - 1e-3)):
                cells_clear = False
    check.report("keep-outs", rows_clear and cells_clear,
                 f"{halo} um around {len(memories)} SRAMs free of rows" + (" and cells" if legal else ", cells not yet legalized")
                 if rows_clear and cells_clear else "a row or a cell lies within an SRAM halo")

    # macro orientation and position
    if design == "rbf_lanes":
        for name, component in memories.items():
            b = box(component, sizes)
            if name.startswith("u_lane0"):
                good = component[3] == "FS" and abs(b[1] - core[1]) < row_height
                plan = "MX flush with the south edge"
            else:
                good = component[3] == "N" and abs(core[3] - b[3]) < row_height
                plan = "R0 flush with the north edge"
            check.report("orientation", good, f"{name} {component[3]}, planned {plan}")
    else:
        slots = {"u_lanes0": ("N", "west", "south"), "u_lanes1": ("N", "west", "north"),
                 "u_lanes2": ("FN", "east", "north"), "u_lanes3": ("FN", "east", "south")}
        boxes = {name: box(c, sizes) for name, c in partitions.items()}
        for name, (orient, column, row) in slots.items():
            if name not in partitions:
                check.report("orientation", False, f"no partition {name}")
                continue
            b = boxes[name]
            good_column = abs(b[0] - core[0]) < 1e-3 if column == "west" else abs(b[2] - core[2]) < 1e-3
            partner = {"u_lanes0": "u_lanes1", "u_lanes1": "u_lanes0", "u_lanes2": "u_lanes3", "u_lanes3": "u_lanes2"}[name]
            good_row = (b[1] < boxes[partner][1]) == (row == "south")
            check.report("orientation", partitions[name][3] == orient and good_column and good_row,
                         f"{name} {partitions[name][3]} in the {column} column, {row} row")
        for lower, upper in (("u_lanes0", "u_lanes1"), ("u_lanes3", "u_lanes2")):
            channel = boxes[upper][1] - boxes[lower][3]
            check.report("channel", 0 <= channel <= MAX_CHANNEL, f"{lower} to {upper}: {channel:.2f} um")
        for name, component in memories.items():
            b = box(component, sizes)
            check.report("orientation", component[3] == "N" and abs(core[3] - b[3]) < row_height,
                         f"{name} {component[3]}, planned R0 flush with the north edge")

    # pin sides and order
    pins = placed.pins
    die = placed.die
    if design == "rbf_lanes":
        data = [name for name in pins if re.match(r"(lane_in_data|lane_in_valid|lane_out_data|lane_out_valid|cfg_lane_en|frame_in|zone_tick)$", name.split("[")[0])]
        middle = ["clk_core", "rst_core_n", "scan_en", "test_mode"]
        control = [name for name in pins if name not in data and name not in middle]
        height = die[3] - die[1]
        south_corner = all(abs(y - die[1]) < 1.0 and x > die[2] - 0.25 * (die[2] - die[0]) for x, y in (pins[n] for n in data))
        east_middle = all(abs(pins[n][0] - die[2]) < 1.0 and abs(pins[n][1] - (die[1] + die[3]) / 2) < 0.05 * height for n in middle)
        east_north = all(abs(x - die[2]) < 1.0 and y > die[1] + 0.75 * height for x, y in (pins[n] for n in control))
        check.report("pins", south_corner and east_middle and east_north,
                     f"{len(data)} data pins on the south edge at the east corner, {len(middle)} at the middle "
                     f"and {len(control)} at the north end of the east edge")
    else:
        order = []
        for lane in range(SOUTH_ORDER_LANES):
            if lane == SOUTH_ORDER_LANES // 2:
                order += ["in_frame", "clk_core", "rst_core_n"]
            order += [f"in_data[{12 * lane + bit}]" for bit in range(12)] + [f"in_valid[{lane}]"]
            order += [f"out_data[{16 * lane + bit}]" for bit in range(16)] + [f"out_valid[{lane}]"]
        south = [name for name, (x, y) in pins.items() if abs(y - die[1]) < 1.0]
        by_x = sorted(south, key=lambda name: pins[name][0])
        check.report("south pins", by_x == order, f"{len(by_x)} pins on the south edge in the link block's order"
                     if by_x == order else f"south edge order differs from the plan at {next((a, b) for a, b in zip(by_x + [''] * len(order), order) if a != b)}")
        north_names = [name for name in pins if re.match(r"(clk_reg|rst_reg_n|reg_.*|scan_.*|test_mode)$", name.split("[")[0])]
        north = all(abs(pins[name][1] - die[3]) < 1.0 for name in north_names)
        check.report("north pins", north and len(north_names) + len(order) == len(pins),
                     f"{len(north_names)} register port and test pins on the north edge")
        placed_order = {"south": by_x, "north": sorted((name for name, (x, y) in pins.items() if abs(y - die[3]) < 1.0),
                                                       key=lambda name: pins[name][0])}
        for table in arguments.pin_table:
            listed_by_edge = read_pin_table(table)
            if not listed_by_edge:
                check.report("pin table", False, f"no pins listed in {table}")
            for edge, listed in listed_by_edge.items():
                placed_edge = placed_order.get(edge, [])
                padded = zip(placed_edge + [""] * len(listed), listed + [""] * len(placed_edge))
                differs = next(((placed_name, listed_name) for placed_name, listed_name in padded
                                if placed_name != listed_name), None)
                check.report("pin table", differs is None,
                             f"{len(listed)} {edge} pins placed in the order of {table}" if differs is None
                             else f"{edge} edge order differs from {table} at {differs} (placed, listed)")

    # scan chains
    driver_net = {}
    for net, connections in placed.nets.items():
        for inst, pin in connections:
            driver_net[(inst, pin)] = net
    flops = {name for name, c in placed.components.items() if c[0].startswith("sg13g2_sdf")}
    # a chain link may pass through buffers that repair put on it
    def reached(net, depth=0):
        found = []
        for inst, pin in placed.nets.get(net, []):
            if pin == "A" and re.match(r"sg13g2_(buf|dlygate|inv)", placed.components.get(inst, ("",))[0]) and depth < 8:
                output = driver_net.get((inst, "X")) or driver_net.get((inst, "Y"))
                if output:
                    found += reached(output, depth + 1)
            else:
                found.append((inst, pin))
        return found

    # the scan stages of the partition chains at the top, between a port and a partition pin
    def through_stage(net):
        found = reached(net)
        for inst, pin in list(found):
            if inst in flops and pin in ("D", "SCD"):
                found += reached(driver_net.get((inst, "Q"), ""))
        return found

    stages = set()
    if design != "rbf_lanes":
        for (inst, pin), net in driver_net.items():
            if inst in flops and pin == "Q" and any(c[0] in partitions and c[1].startswith("scan_in")
                                                    for c in reached(net)):
                stages.add(inst)
            if inst in partitions and pin.startswith("scan_out"):
                stages.update(other for other, other_pin in reached(net) if other in flops and other_pin == "D")

    chains = {}
    if design == "rbf_lanes":
        chain_ports = [(f"scan_in[{index}]", f"scan_out[{index}]") for index in range(2)]
    else:
        chain_ports = [("scan_in[8]", "scan_out[8]"), ("scan_in[9]", "scan_out[9]")]
    broken = []
    for scan_in, scan_out in chain_ports:
        net = driver_net.get(("PIN", scan_in))
        seen = []
        while net is not None and ("PIN", scan_out) not in reached(net):
            following = [inst for inst, pin in reached(net) if pin == "SCD"]
            if len(following) != 1 or following[0] in seen:
                net = None
                break
            seen.append(following[0])
            net = driver_net.get((following[0], "Q"))
        if net is None:
            broken.append(scan_in)
        chains[scan_in] = seen
    covered = sorted(sum(chains.values(), []))
    whole = not broken and covered == sorted(flops - stages)
    check.report("scan chains", whole, f"{len(chains)} chains through all {len(flops) - len(stages)} scan flops"
                 + (f" ({len(stages)} scan stages of the partition chains apart)" if stages else "")
                 if whole else f"chains from {broken} do not reach their outputs, or flops are left out "
                 f"({len(covered)} of {len(flops) - len(stages)} on chains)")
    if design == "rbf_lanes":
        lengths = [len(members) for members in chains.values()]
        spread = (max(lengths) - min(lengths)) / max(1, max(lengths))
        check.report("scan balance", spread <= CHAIN_SPREAD, f"chain lengths {lengths}")
    else:
        passing = []
        for index, name in enumerate(sorted(partitions)):
            for local in range(2):
                chain = 2 * index + local
                into = (name, f"scan_in[{local}]") in through_stage(driver_net.get(("PIN", f"scan_in[{chain}]"), ""))
                out = ("PIN", f"scan_out[{chain}]") in through_stage(driver_net.get((name, f"scan_out[{local}]"), ""))
                passing.append(into and out)
        check.report("partition chains", len(passing) == 8 and all(passing),
                     f"{sum(passing)} of 8 partition chains joined to the top's scan ports")

    check_spares(check, placed, settings, design, core, blocks, partitions, sizes, driver_net, reached)
    if design != "rbf_lanes":
        check_revision(check, placed, arguments.revision_package, driver_net)

    if arguments.routed:
        check_kept(check, floorplan, Def(arguments.routed))

    # routing layers and tracks
    layers = [f"Metal{index}" for index in range(1, 6)]
    on_grid = all(placed.tracks[layer] == {("X", 0.48), ("Y", 0.42)} for layer in layers)
    check.report("routing layers", settings["signal_layers"] == "Metal1-Metal5" and on_grid,
                 f"signal layers {settings['signal_layers']}, tracks 0.48 x 0.42 on Metal1 to Metal5")

    print(f"{check.failures} failed")
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
