#!/usr/bin/env python3
"""Tabulate how far the top's timing models are from flat timing at every port but the clocks."""
import argparse
import math
import re
import sys

# figure, the check that it sets, the worst of the ports, and the sign of a difference that makes the model optimistic
FIGURES = {
    "input_setup": ("setup", max, -1),
    "input_hold": ("hold", max, -1),
    "input_max_delay": ("max_delay", max, -1),
    "input_min_delay": ("min_delay", max, -1),
    "output_max": ("setup", max, -1),
    "output_min": ("hold", min, 1),
}
CHECKS = ("setup", "hold", "max_delay", "min_delay")

# lines of a port with no figure: untimed (with the reason that the timer gives) or a clock source
STATES = ("untimed", "clock")

# port groups in table order
GROUPS = ("in_data", "in_valid", "in_frame", "out_data", "out_valid",
          "reg_req", "reg_we", "reg_addr", "reg_wdata", "reg_ack", "reg_rdata",
          "scan_in", "scan_out", "scan_en", "test_mode", "rst_core_n", "rst_reg_n", "clk_core", "clk_reg")
PORT = re.compile(r"(\w+?)(\[\d+\])?")
CLOCK = re.compile(r"\w+")


def fail(message):
    sys.exit(f"model_check: {message}")


def group_of(port):
    match = PORT.fullmatch(port)
    return match.group(1) if match and match.group(1) in GROUPS else None


def port_order(port):
    return (GROUPS.index(group_of(port)), len(port), port)


def read_table(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path} ({error.strerror})")
    figures = {}
    states = {}
    for number, line in enumerate(lines, 1):
        cells = line.split("\t")
        if len(cells) != 4 or group_of(cells[1]) is None:
            fail(f"line {number} of {path} not understood: {line!r}")
        figure, port, clock, text = cells
        if figure in STATES and clock == "-" and text:
            if port in states:
                fail(f"line {number} of {path} repeats {port}")
            states[port] = (figure, text)
            continue
        try:
            value = float(text)
        except ValueError:
            value = math.nan
        if figure not in FIGURES or not CLOCK.fullmatch(clock) or not math.isfinite(value):
            fail(f"line {number} of {path} not understood: {line!r}")
        if (figure, port, clock) in figures:
            fail(f"line {number} of {path} repeats {figure} of {port} against {clock}")
        figures[(figure, port, clock)] = value

    timed = {port for _, port, _ in figures}
    for port in sorted(timed & set(states)):
        fail(f"{path} gives {port} figures and calls it {states[port][0]}")
    ports = timed | set(states)
    for group in GROUPS:
        if not any(group_of(port) == group for port in ports):
            fail(f"no {group} port in {path}")
    return figures, states


def compare(mode, corner, flat_path, model_path):
    flat, flat_states = read_table(flat_path)
    model, model_states = read_table(model_path)

    # what only one side lists or times
    faults = []
    flat_ports = {port for _, port, _ in flat} | set(flat_states)
    model_ports = {port for _, port, _ in model} | set(model_states)
    for side, ports, others in (("flat", flat_ports, model_ports), ("model", model_ports, flat_ports)):
        for port in sorted(ports - others, key=port_order):
            faults.append((mode, corner, port, "-", "-", f"listed by {side} only"))
    for side, have, other in (("flat", flat, model), ("model", model, flat)):
        for figure, port, clock in sorted(set(have) - set(other), key=lambda key: port_order(key[1])):
            if port in flat_ports & model_ports:
                faults.append((mode, corner, port, clock, FIGURES[figure][0], f"timed by {side} only"))

    # the model's error at each port in ps, positive where it is optimistic
    both = set(flat) & set(model)
    errors = {}
    for key in both:
        optimistic = FIGURES[key[0]][2]
        errors[key] = optimistic * 1000.0 * (model[key] - flat[key])

    rows = []
    for group in GROUPS:
        clocks = sorted({clock for _, port, clock in both if group_of(port) == group})
        for clock in clocks:
            for figure, (check, worst, _) in FIGURES.items():
                keys = [key for key in both if key[0] == figure and key[2] == clock and group_of(key[1]) == group]
                if not keys:
                    continue
                largest = max(sorted(keys, key=lambda key: port_order(key[1])), key=lambda key: abs(errors[key]))
                rows.append((group, clock, check, str(len(keys)),
                             f"{worst(flat[key] for key in keys):.4f}", f"{worst(model[key] for key in keys):.4f}",
                             f"{max(0.0, max(errors[key] for key in keys)):.1f}",
                             f"{max(0.0, -min(errors[key] for key in keys)):.1f}", largest[1]))

    ports = []
    for key in sorted(both, key=lambda key: (port_order(key[1]), key[2], CHECKS.index(FIGURES[key[0]][0]))):
        ports.append((mode, corner, key[1], key[2], FIGURES[key[0]][0], f"{flat[key]:.4f}", f"{model[key]:.4f}",
                      f"{errors[key]:.1f}"))
    # A port that neither side times passes only where case analysis holds it, as scan_en and test_mode
    # are held in both modes. Any other such port has lost its constraints.
    untimed = [port for port in sorted(flat_states, key=port_order)
               if flat_states[port][0] == "untimed" and model_states.get(port, ("",))[0] == "untimed"]
    for port in untimed:
        if not flat_states[port][1].startswith("case="):
            faults.append((mode, corner, port, "-", "-", f"timed by neither side ({flat_states[port][1]})"))
    untimed = [f"{port} ({flat_states[port][1]})" for port in untimed]
    return rows, ports, faults, untimed


def line(row, widths):
    return "  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--table", nargs=4, action="append", required=True,
                        metavar=("MODE", "CORNER", "FLAT", "MODEL"))
    parser.add_argument("--ports", required=True, metavar="TSV", help="every figure of both sides, port by port")
    parser.add_argument("--tolerance-ps", type=float, required=True,
                        help="largest optimistic error of the model at any one port")
    arguments = parser.parse_args()
    if not math.isfinite(arguments.tolerance_ps) or arguments.tolerance_ps < 0:
        fail(f"tolerance of {arguments.tolerance_ps} ps not understood")

    results = [(mode, corner, *compare(mode, corner, flat_path, model_path))
               for mode, corner, flat_path, model_path in arguments.table]

    header = ("Group", "Clock", "Check", "Ports", "Flat ns", "Model ns", "Optimistic ps", "Pessimistic ps",
              "Largest error at")
    every_row = [header] + [row for _, _, rows, _, _, _ in results for row in rows]
    widths = [max(len(row[column]) for row in every_row) for column in range(len(header))]
    print(f"Top timing models against flat timing, every port but the clocks (limit {arguments.tolerance_ps:g} ps optimistic)")
    for mode, corner, rows, _, _, untimed in results:
        print()
        print(f"Mode {mode}, {corner} corner")
        for row in [header] + rows:
            print(line(row, widths))
        print(f"Untimed on both sides: {', '.join(untimed) if untimed else 'none'}")
    print()
    print("An input's setup and hold are its setup and hold time at the pin, and an output's are its late and")
    print("early clock-to-output delay, each counted from the edge at the pin of the clock. A max_delay row is")
    print("the input's delay to its checks, recovery included, against a set_max_delay -ignore_clock_latency")
    print("bound, so it counts no clock latency in flat timing. Flat and model give the worst port of the group.")
    print("Optimistic and pessimistic give the largest error of the model at any one port in that direction,")
    print("and 0.0 where it never errs that way. Only path ends with a capturing clock give figures. A port")
    print(f"on which the model is more than {arguments.tolerance_ps:g} ps optimistic fails the check, and pessimistic errors are")
    print("only reported.")
    print()

    with open(arguments.ports, "w") as file:
        file.write("\t".join(("mode", "corner", "port", "clock", "check", "flat_ns", "model_ns", "optimistic_ps"))
                   + "\n")
        for _, _, _, ports, faults, _ in results:
            for row in ports:
                file.write("\t".join(row) + "\n")
            for mode, corner, port, clock, check, what in faults:
                file.write("\t".join((mode, corner, port, clock, check, "-", "-", what)) + "\n")

    for mode, corner, rows, ports, _, _ in results:
        for check in CHECKS:
            own = [row for row in rows if row[2] == check]
            if not own:
                continue
            optimistic = max(own, key=lambda row: float(row[6]))
            pessimistic = max(own, key=lambda row: float(row[7]))
            count = len({row[2] for row in ports if row[4] == check})
            print(f"{mode} {corner} {check}: at most {optimistic[6]} ps optimistic ({optimistic[0]}) and "
                  f"{pessimistic[7]} ps pessimistic ({pessimistic[0]}) over {count} ports")

    # optimistic beyond the limit, port by port
    optimistic = [row for _, _, _, ports, _, _ in results for row in ports if float(row[7]) > arguments.tolerance_ps]
    faults = [item for _, _, _, _, items, _ in results for item in items]
    errors = [float(row[7]) for _, _, _, ports, _, _ in results for row in ports]
    print()
    if optimistic:
        print(f"Optimistic by more than {arguments.tolerance_ps:g} ps:")
        for mode, corner, port, clock, check, flat, model, error in optimistic:
            print(f"  {mode} {corner} {port} {clock} {check}: flat {flat} ns, model {model} ns, {error} ps optimistic")
    if faults:
        print("Timed or listed by one side only, or by neither:")
        for mode, corner, port, clock, check, what in faults:
            print(f"  {mode} {corner} {port} {clock} {check}: {what}")
    if optimistic or faults:
        reasons = []
        if optimistic:
            reasons.append(f"{len(optimistic)} figures more than {arguments.tolerance_ps:g} ps optimistic "
                           f"(worst {max(errors):.1f} ps)")
        if faults:
            reasons.append(f"{len(faults)} ports or checks on one side only or untimed")
        print(f"model_check: FAIL, {' and '.join(reasons)}")
        return 1
    print(f"model_check: PASS, {len(errors)} figures compared in {len(results)} tables, none on one side only, "
          f"at most {max(0.0, max(errors)):.1f} ps optimistic and {max(0.0, -min(errors)):.1f} ps pessimistic")
    return 0

if __name__ == "__main__":
    sys.exit(main())
