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
        section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
        for entry in section.split(";"):
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)", entry)
            if not match:
                continue
            name, master = match.groups()
            place = re.search(r"\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry)
            if place:
                x, y, orient = place.groups()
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


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--settings", required=True)
    parser.add_argument("--floorplan", required=True, help="DEF after the floorplan stage")
    parser.add_argument("--placed", required=True, help="DEF after placement")
    parser.add_argument("--lef", action="append", required=True, help="cell, macro and block LEF")
    parser.add_argument("--pin-table", action="append", default=[], help="pin table of the top (CSV or rst)")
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
    whole = not broken and covered == sorted(flops)
    check.report("scan chains", whole, f"{len(chains)} chains through all {len(flops)} scan flops"
                 if whole else f"chains from {broken} do not reach their outputs, or flops are left out "
                 f"({len(covered)} of {len(flops)} on chains)")
    if design == "rbf_lanes":
        lengths = [len(members) for members in chains.values()]
        spread = (max(lengths) - min(lengths)) / max(1, max(lengths))
        check.report("scan balance", spread <= CHAIN_SPREAD, f"chain lengths {lengths}")
    else:
        passing = []
        for index, name in enumerate(sorted(partitions)):
            for local in range(2):
                chain = 2 * index + local
                into = (name, f"scan_in[{local}]") in reached(driver_net.get(("PIN", f"scan_in[{chain}]"), ""))
                out = ("PIN", f"scan_out[{chain}]") in reached(driver_net.get((name, f"scan_out[{local}]"), ""))
                passing.append(into and out)
        check.report("partition chains", len(passing) == 8 and all(passing),
                     f"{sum(passing)} of 8 partition chains joined to the top's scan ports")

    # routing layers and tracks
    layers = [f"Metal{index}" for index in range(1, 6)]
    on_grid = all(placed.tracks[layer] == {("X", 0.48), ("Y", 0.42)} for layer in layers)
    check.report("routing layers", settings["signal_layers"] == "Metal1-Metal5" and on_grid,
                 f"signal layers {settings['signal_layers']}, tracks 0.48 x 0.42 on Metal1 to Metal5")

    print(f"{check.failures} failed")
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
