#!/usr/bin/env python3
"""Compare the top timed with the partition's views against flat timing at every partition pin."""
import argparse
import math
import re
import sys

HEADER = ["pin", "direction", "check", "slack_ns", "startpoint", "endpoint"]
CHECKS = ("setup", "hold")
PIN = re.compile(r"(u_\w+)/(\w+)(\[\d+\])?")
END = re.compile(r"end\t(\d+) pins")
PLACEMENTS = 4


class TableError(Exception):
    pass


def number_of(text):
    try:
        value = float(text)
    except ValueError:
        return None
    return value if math.isfinite(value) else None


def read_table(path):
    """{(pin, check): (direction, slack or None, start or reason, end)} of one session's table."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise TableError(f"cannot read {path} ({error.strerror})")
    if not lines or lines[0].split("\t") != HEADER:
        raise TableError(f"{path} has no header line")
    match = END.fullmatch(lines[-1]) if len(lines) > 1 else None
    if not match:
        raise TableError(f"{path} ends without its pin count, so the session did not finish it")

    rows = {}
    for number, line in enumerate(lines[1:-1], 2):
        cells = line.split("\t")
        if len(cells) != 6 or not PIN.fullmatch(cells[0]) or cells[1] not in ("input", "output") \
                or cells[2] not in CHECKS or not cells[4]:
            raise TableError(f"line {number} of {path} not understood: {line!r}")
        pin, direction, check, text, start, end = cells
        slack = None if text == "none" else number_of(text)
        if text != "none" and slack is None:
            raise TableError(f"line {number} of {path} not understood: {line!r}")
        if (pin, check) in rows:
            raise TableError(f"line {number} of {path} repeats the {check} of {pin}")
        rows[(pin, check)] = (direction, slack, start, end)

    pins = {pin for pin, _ in rows}
    if len(pins) != int(match.group(1)):
        raise TableError(f"{path} holds {len(pins)} pins but counts {match.group(1)}")
    for pin in pins:
        for check in CHECKS:
            if (pin, check) not in rows:
                raise TableError(f"{path} gives no {check} line for {pin}")
    placements = {}
    for pin in pins:
        instance, name, index = PIN.fullmatch(pin).groups()
        placements.setdefault(instance, set()).add(name + (index or ""))
    if len(placements) != PLACEMENTS:
        raise TableError(f"{path} holds {len(placements)} placements, {PLACEMENTS} expected")
    first = sorted(placements)[0]
    for instance in sorted(placements):
        if placements[instance] != placements[first]:
            raise TableError(f"{path}: {instance} has other pins than {first}")
    return rows


def port_of(pin):
    return PIN.fullmatch(pin).group(2)


def pin_order(pin):
    instance, name, index = PIN.fullmatch(pin).groups()
    return (instance, name, int(index[1:-1]) if index else -1)


def compare(mode, corner, flat_path, views_path, tolerance):
    """Per-pin errors in ps (positive where the view is optimistic), faults and pins untimed on both sides."""
    faults = []
    try:
        flat = read_table(flat_path)
        views = read_table(views_path)
    except TableError as error:
        return None, [(mode, corner, "-", "-", str(error), None)], []

    flat_pins = {pin for pin, _ in flat}
    views_pins = {pin for pin, _ in views}
    for side, pins in (("flat", flat_pins - views_pins), ("views", views_pins - flat_pins)):
        for pin in sorted(pins, key=pin_order):
            faults.append((mode, corner, pin, "-", f"listed by {side} only", None))

    errors = {}
    untimed = []
    for key in sorted(set(flat) & set(views), key=lambda key: (pin_order(key[0]), key[1])):
        pin, check = key
        flat_row, views_row = flat[key], views[key]
        if flat_row[0] != views_row[0]:
            faults.append((mode, corner, pin, check, f"an {flat_row[0]} in flat but an {views_row[0]} in views", None))
        elif flat_row[1] is not None and views_row[1] is not None:
            errors[key] = 1000.0 * (views_row[1] - flat_row[1])
            if errors[key] > tolerance:
                faults.append((mode, corner, pin, check,
                               f"views {views_row[1]:.4f} ns against flat {flat_row[1]:.4f} ns, "
                               f"{errors[key]:.1f} ps optimistic (flat path {flat_row[2]} -> {flat_row[3]})"
                               , errors[key]))
        elif flat_row[1] is not None:
            faults.append((mode, corner, pin, check, f"timed by flat only ({flat_row[1]:.4f} ns, "
                           f"{flat_row[2]} -> {flat_row[3]}); views: {views_row[2]}", None))
        elif views_row[1] is not None:
            faults.append((mode, corner, pin, check, f"timed by views only ({views_row[1]:.4f} ns, "
                           f"{views_row[2]} -> {views_row[3]}); flat: {flat_row[2]}", None))
        else:
            untimed.append((pin, check, flat_row[2], views_row[2]))
    return (flat, views, errors), faults, untimed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--grade", required=True, help="name of the top's sign-off run, for the summary")
    parser.add_argument("--table", nargs=4, action="append", required=True,
                        metavar=("MODE", "CORNER", "FLAT", "VIEWS"))
    parser.add_argument("--tolerance-ps", type=float, required=True,
                        help="largest optimistic error of the views at any one pin and check")
    parser.add_argument("--pins", required=True, metavar="TSV", help="every figure of both sides, pin by pin")
    parser.add_argument("--listed", type=int, default=10, help="faults printed for each mode and corner")
    arguments = parser.parse_args()
    tolerance = arguments.tolerance_ps
    if not math.isfinite(tolerance) or tolerance < 0:
        sys.exit(f"view_flat: tolerance of {tolerance} ps not understood")

    results = [(mode, corner, *compare(mode, corner, flat_path, views_path, tolerance))
               for mode, corner, flat_path, views_path in arguments.table]

    print(f"Top timed with the partition's views against flat timing, {arguments.grade}, every partition pin but "
          f"the clock (limit {tolerance:g} ps optimistic)")
    for mode, corner, tables, faults, untimed in results:
        print()
        print(f"Mode {mode}, {corner} corner")
        if tables is None:
            print(f"  not compared: {faults[0][4]}")
            continue
        flat, views, errors = tables
        header = ("Port", "Check", "Pins", "Flat ns", "Views ns", "Optimistic ps", "Pessimistic ps", "Largest error at")
        rows = [header]
        ports = sorted({port_of(pin) for pin, _ in errors})
        for port in ports:
            for check in CHECKS:
                keys = [key for key in errors if key[1] == check and port_of(key[0]) == port]
                if not keys:
                    continue
                largest = max(sorted(keys, key=lambda key: pin_order(key[0])), key=lambda key: abs(errors[key]))
                rows.append((port, check, str(len(keys)), f"{min(flat[key][1] for key in keys):.4f}",
                             f"{min(views[key][1] for key in keys):.4f}",
                             f"{max(0.0, max(errors[key] for key in keys)):.1f}",
                             f"{max(0.0, -min(errors[key] for key in keys)):.1f}", largest[0]))
        widths = [max(len(row[column]) for row in rows) for column in range(len(header))]
        for row in rows:
            print("  " + "  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
        reasons = {}
        for pin, check, flat_reason, views_reason in untimed:
            reasons.setdefault((port_of(pin), check, flat_reason, views_reason), []).append(pin)
        print("  Untimed on both sides: " + ("none" if not reasons else ", ".join(
            f"{port} {check} at {len(pins)} pins (flat: {flat_reason}, views: {views_reason})"
            for (port, check, flat_reason, views_reason), pins in sorted(reasons.items()))))

    print()
    print("Each figure is the worst slack of the paths through the pin, top launch to partition capture at an")
    print("input and partition launch to top capture at an output, with any feedthrough included. An error is the")
    print("views' slack less the flat slack, positive where the views are optimistic.")
    print()

    with open(arguments.pins, "w") as file:
        file.write("\t".join(("grade", "mode", "corner", "pin", "check", "flat_ns", "views_ns", "optimistic_ps",
                              "fault")) + "\n")
        for mode, corner, tables, faults, untimed in results:
            if tables is not None:
                flat, views, errors = tables
                for key in sorted(errors, key=lambda key: (pin_order(key[0]), key[1])):
                    file.write("\t".join((arguments.grade, mode, corner, key[0], key[1], f"{flat[key][1]:.4f}",
                                          f"{views[key][1]:.4f}", f"{errors[key]:.1f}",
                                          "optimistic" if errors[key] > tolerance else "-")) + "\n")
            for _, _, pin, check, what, error in faults:
                if error is None:
                    file.write("\t".join((arguments.grade, mode, corner, pin, check, "-", "-", "-", what)) + "\n")

    total = 0
    for mode, corner, tables, faults, _ in results:
        total += len(faults)
        if tables is None:
            print(f"{arguments.grade} {mode} {corner}: not compared, {faults[0][4]}")
            continue
        flat, views, errors = tables
        compared = {pin for pin, _ in errors}
        line = f"{arguments.grade} {mode} {corner}: {len(compared)} pins compared ({len(errors)} checks)"
        if errors:
            worst = max(sorted(errors, key=lambda key: (pin_order(key[0]), key[1])), key=lambda key: errors[key])
            best = min(sorted(errors, key=lambda key: (pin_order(key[0]), key[1])), key=lambda key: errors[key])
            line += (f", worst optimism {errors[worst]:+.1f} ps ({worst[0]} {worst[1]}),"
                     f" worst pessimism {-errors[best]:+.1f} ps ({best[0]} {best[1]})")
        print(line + f", {len(faults)} faults")

    for mode, corner, tables, faults, _ in results:
        if not faults:
            continue
        print()
        print(f"Faults in {mode} at the {corner} corner ({len(faults)}):")
        optimistic = sorted((item for item in faults if item[5] is not None), key=lambda item: -item[5])
        others = [item for item in faults if item[5] is None]
        shown = (others + optimistic)[:arguments.listed]
        for _, _, pin, check, what, _ in shown:
            print(f"  {pin} {check}: {what}")
        if len(faults) > len(shown):
            print(f"  and {len(faults) - len(shown)} more, listed in {arguments.pins}")

    print()
    if total:
        print(f"view_flat: FAIL, {total} faults")
        return 1
    print("view_flat: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
