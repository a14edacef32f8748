#!/usr/bin/env python3
"""Tabulate how far the top's timing model is from flat timing at every sample port and the register port."""
import argparse
import math
import re
import sys

# figure, the check that it sets, the worst of the ports, and the sign of a difference that makes the model optimistic
FIGURES = {
    "input_setup": ("setup", max, -1),
    "input_hold": ("hold", max, -1),
    "output_max": ("setup", max, -1),
    "output_min": ("hold", min, 1),
}
INPUT_FIGURES = ("input_setup", "input_hold")
OUTPUT_FIGURES = ("output_max", "output_min")

# port groups in table order, with the figures that each of their ports must have
GROUPS = {
    "in_data": INPUT_FIGURES,
    "in_valid": INPUT_FIGURES,
    "in_frame": INPUT_FIGURES,
    "out_data": OUTPUT_FIGURES,
    "out_valid": OUTPUT_FIGURES,
    "reg_req": INPUT_FIGURES,
    "reg_we": INPUT_FIGURES,
    "reg_addr": INPUT_FIGURES,
    "reg_wdata": INPUT_FIGURES,
    "reg_ack": OUTPUT_FIGURES,
    "reg_rdata": OUTPUT_FIGURES,
}
PORT = re.compile(r"(\w+?)(\[\d+\])?")


def fail(message):
    sys.exit(f"model_check: {message}")


def group_of(port):
    match = PORT.fullmatch(port)
    return match.group(1) if match and match.group(1) in GROUPS else None


def read_figures(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path} ({error.strerror})")
    figures = {}
    for number, line in enumerate(lines, 1):
        cells = line.split("\t")
        try:
            figure, port, text = cells
            value = float(text)
        except ValueError:
            fail(f"line {number} of {path} not understood: {line!r}")
        group = group_of(port)
        if group is None or figure not in GROUPS[group] or not math.isfinite(value):
            fail(f"line {number} of {path} not understood: {line!r}")
        if (figure, port) in figures:
            fail(f"line {number} of {path} repeats {figure} of {port}")
        figures[(figure, port)] = value

    # every group present, and every port with both of its figures
    ports = {port for _, port in figures}
    for group in GROUPS:
        if not any(group_of(port) == group for port in ports):
            fail(f"no {group} port in {path}")
    for port in sorted(ports):
        for figure in GROUPS[group_of(port)]:
            if (figure, port) not in figures:
                fail(f"no {figure} of {port} in {path}")
    return figures


def compare(corner, flat_path, model_path):
    flat = read_figures(flat_path)
    model = read_figures(model_path)
    for path, have, other in ((model_path, model, flat), (flat_path, flat, model)):
        missing = sorted({port for _, port in set(other) - set(have)})
        if missing:
            fail(f"{path} lacks {len(missing)} of the other side's ports, such as {', '.join(missing[:4])}")

    rows = []
    for group, figures in GROUPS.items():
        for figure in figures:
            check, worst, optimistic = FIGURES[figure]
            ports = sorted((port for name, port in flat if name == figure and group_of(port) == group),
                           key=lambda port: (len(port), port))
            # the model's error at each port in ps, positive where it is optimistic
            errors = {port: optimistic * 1000.0 * (model[(figure, port)] - flat[(figure, port)]) for port in ports}
            largest = max(ports, key=lambda port: abs(errors[port]))
            rows.append((corner, group, check, str(len(ports)),
                         f"{worst(flat[(figure, port)] for port in ports):.4f}",
                         f"{worst(model[(figure, port)] for port in ports):.4f}",
                         f"{max(0.0, max(errors.values())):.1f}", f"{max(0.0, -min(errors.values())):.1f}",
                         largest))
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--corner", nargs=3, action="append", required=True, metavar=("CORNER", "FLAT", "MODEL"))
    arguments = parser.parse_args()

    rows = []
    for corner, flat_path, model_path in arguments.corner:
        rows.extend(compare(corner, flat_path, model_path))

    print("Top timing model against flat timing, every sample port and the register port, mode func")
    print()
    header = ("Corner", "Group", "Check", "Ports", "Flat ns", "Model ns", "Optimistic ps", "Pessimistic ps",
              "Largest error at")
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    for row in [header] + rows:
        print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    print()
    print("An input's setup and hold are its setup and hold time at the pin, and an output's are its late and")
    print("early clock-to-output delay, each counted from the edge at the pin of its own clock. Flat and model")
    print("give the worst port of the group. Optimistic and pessimistic give the largest error of the model at")
    print("any one port in that direction, and 0.0 where it never errs that way.")
    print()
    for corner, _, _ in arguments.corner:
        for check in ("setup", "hold"):
            own = [row for row in rows if row[0] == corner and row[2] == check]
            optimistic = max(own, key=lambda row: float(row[6]))
            pessimistic = max(own, key=lambda row: float(row[7]))
            print(f"{corner} {check}: at most {optimistic[6]} ps optimistic ({optimistic[1]}) and "
                  f"{pessimistic[7]} ps pessimistic ({pessimistic[1]}) over {sum(int(row[3]) for row in own)} ports")
    return 0


if __name__ == "__main__":
    sys.exit(main())
