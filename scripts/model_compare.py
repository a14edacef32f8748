#!/usr/bin/env python3
"""Tabulate how far the top's timing model is from flat timing at one lane's sample ports."""
import argparse
import sys

# figure, its label, the worst of the ports, and the sign of a difference that makes the model optimistic
FIGURES = (
    ("input_setup", "input setup time", max, -1),
    ("input_hold", "input hold time", max, -1),
    ("output_max", "clock to output, late", max, -1),
    ("output_min", "clock to output, early", min, 1),
)


def read_figures(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        sys.exit(f"model_check: cannot read {path} ({error.strerror})")
    figures = {}
    for number, line in enumerate(lines, 1):
        cells = line.split("\t")
        try:
            figure, port, value = cells
            figures[(figure, port)] = float(value)
        except ValueError:
            sys.exit(f"model_check: line {number} of {path} not understood: {line!r}")
    if not figures:
        sys.exit(f"model_check: no figures in {path}")
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lane", required=True)
    parser.add_argument("--corner", nargs=3, action="append", required=True, metavar=("CORNER", "FLAT", "MODEL"))
    arguments = parser.parse_args()

    rows = []
    for corner, flat_path, model_path in arguments.corner:
        flat = read_figures(flat_path)
        model = read_figures(model_path)
        if set(flat) != set(model):
            sys.exit(f"model_check: {flat_path} and {model_path} do not hold the same ports and figures")
        for figure, label, worst, optimistic in FIGURES:
            ports = sorted(port for name, port in flat if name == figure)
            if not ports:
                sys.exit(f"model_check: no {figure} in {flat_path}")
            differences = [1000.0 * (model[(figure, port)] - flat[(figure, port)]) for port in ports]
            # the most optimistic and the most pessimistic port, as the model's error in ps
            optimism = max(optimistic * difference for difference in differences)
            pessimism = max(-optimistic * difference for difference in differences)
            rows.append((corner, label, f"{worst(flat[(figure, port)] for port in ports):.4f}",
                         f"{worst(model[(figure, port)] for port in ports):.4f}", f"{max(optimism, 0.0):.1f}",
                         f"{max(pessimism, 0.0):.1f}", str(len(ports))))

    print(f"Top timing model against flat timing, lane {arguments.lane} sample ports, mode func")
    print()
    header = ("Corner", "Figure", "Flat ns", "Model ns", "Optimistic ps", "Pessimistic ps", "Ports")
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    for row in [header] + rows:
        print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    print()
    print("Flat and model give the worst port of the lane. Optimistic and pessimistic give the largest error")
    print("of the model at any one port in that direction, and 0.0 where it never errs that way.")
    return 0


if __name__ == "__main__":
    sys.exit(main())
