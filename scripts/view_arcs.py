#!/usr/bin/env python3
"""Compare every port figure of the partition's timing views with the partition's own timing (tables of
scripts/view_arcs.tcl), mode by mode and corner by corner."""
import argparse
import sys

# the figures, and the sign of a view's error that makes it optimistic
KINDS = {
    ("input", "max"): ("input setup", -1),
    ("input", "min"): ("input hold", -1),
    ("output", "max"): ("clock to output, late", -1),
    ("output", "min"): ("clock to output, early", +1),
}


def fail(message):
    sys.exit(f"view_arcs: FAIL {message}")


def read_table(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path} ({error.strerror})")
    table = {}
    for number, line in enumerate(lines, 1):
        cells = line.split("\t")
        if len(cells) != 6 or cells[0] not in ("input", "output") or cells[2] not in ("max", "min", "cap"):
            fail(f"line {number} of {path} not understood: {line!r}")
        key = tuple(cells[:3])
        if key in table:
            fail(f"{key[1]} {key[2]} twice in {path}")
        try:
            if cells[2] == "cap":
                value = (float(cells[3]), float(cells[4]))
            elif cells[3] == "none":
                if cells[4] != "0":
                    fail(f"line {number} of {path} not understood: {line!r}")
                value = None
            else:
                value = float(cells[3])
                int(cells[4])
        except ValueError:
            fail(f"line {number} of {path} not understood: {line!r}")
        table[key] = value
    if not table:
        fail(f"{path} is empty")
    return table


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--case", nargs=4, action="append", required=True, metavar=("MODE", "CORNER", "OWN", "VIEW"))
    parser.add_argument("--tolerance-ps", type=float, required=True, help="how far a view may be optimistic")
    parser.add_argument("--cap-tolerance", type=float, required=True,
                        help="how far, as a fraction, a view's input pin capacitance may lie from the partition's either way")
    arguments = parser.parse_args()

    faults = []
    for mode, corner, own_path, view_path in arguments.case:
        own = read_table(own_path)
        view = read_table(view_path)
        if set(own) != set(view):
            only = sorted(set(own) ^ set(view))
            fail(f"{mode} {corner}: {len(only)} figures on one side only, such as {' '.join(only[0])}")
        ports = {key[1] for key in own}
        untimed = []
        worst = {}
        compared = 0
        for key in sorted(own):
            direction, port, side = key
            first, second = own[key], view[key]
            if side == "cap":
                for index, label in ((0, "low"), (1, "high")):
                    if first[index] <= 0:
                        fail(f"{mode} {corner}: {port} has no capacitance in {own_path}")
                    error = second[index] / first[index] - 1
                    name = "input pin capacitance"
                    if abs(error) > abs(worst.get(name, (0, ""))[0]):
                        worst[name] = (error, port)
                    compared += 1
                    if abs(error) > arguments.cap_tolerance:
                        faults.append(f"{mode} {corner}: {port} pin capacitance ({label}) {second[index] * 1e3:.3f} fF "
                                      f"in the view, {first[index] * 1e3:.3f} fF in the partition ({error:+.1%})")
                continue
            name, sign = KINDS[(direction, side)]
            if first is None and second is None:
                untimed.append(f"{port} {side}")
                continue
            if first is None or second is None:
                faults.append(f"{mode} {corner}: {name} of {port} timed only in the "
                              f"{'view' if first is None else 'partition'}")
                continue
            compared += 1
            optimism = sign * (second - first) * 1e3
            low, high = worst.get(name + " min"), worst.get(name + " max")
            if low is None or optimism < low[0]:
                worst[name + " min"] = (optimism, port)
            if high is None or optimism > high[0]:
                worst[name + " max"] = (optimism, port)
            if optimism > arguments.tolerance_ps:
                faults.append(f"{mode} {corner}: the view is {optimism:.1f} ps optimistic on the {name} of {port} "
                              f"({second:.4f} ns against {first:.4f} ns)")
        print(f"{mode} {corner}: {len(ports)} ports, {compared} figures compared, untimed on both sides: "
              f"{', '.join(untimed) if untimed else 'none'}")
        for name, _ in KINDS.values():
            if name + " max" in worst:
                low, high = worst[name + " min"], worst[name + " max"]
                print(f"    {name:24s} optimism of the view from {low[0]:+7.1f} ps ({low[1]}) to {high[0]:+7.1f} ps ({high[1]})")
        if "input pin capacitance" in worst:
            error, port = worst["input pin capacitance"]
            print(f"    {'input pin capacitance':24s} at most {error:+.2%} ({port})")
    for fault in faults:
        print(fault)
    if faults:
        print(f"view_arcs: FAIL, {len(faults)} faults")
        return 1
    print(f"view_arcs: PASS, {len(arguments.case)} views, none optimistic by more than {arguments.tolerance_ps:g} ps, "
          f"every input pin capacitance within {arguments.cap_tolerance:.0%}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
