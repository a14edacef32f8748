#!/usr/bin/env python3
"""Compare the slacks of the standalone SDC read back by a plain timer with the sign-off run's."""
import argparse
import re
import sys

# warnings of a timer about a constraint whose object matches nothing
UNMATCHED = re.compile(r"warning.*(not found|no valid objects|matches nothing|is empty|does nothing)", re.I)
GROUPS = ("all", "inputs", "outputs")


def readback_figures(path):
    """Worst setup and hold slacks of a readback log by group, and the warnings about unmatched objects."""
    try:
        text = open(path).read()
    except OSError as error:
        return None, [f"no readback log ({error.strerror})"]
    problems = [line.strip() for line in text.splitlines() if UNMATCHED.search(line)]
    figures = {(check, group): float(value) for check, group, value in
               re.findall(r"^sdc_readback: (setup|hold) (\w+) (-?\d+\.\d+)$", text, re.M)}
    if set(figures) != {(check, group) for check in ("setup", "hold") for group in GROUPS}:
        problems.append("the readback log lacks some of its figures")
        return None, problems
    return figures, problems


def signoff_figures(path):
    """The same figures from one sign-off timing run's table of timing facts: its worst slacks, and each
    end's worst slack, with the ports."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        return None, f"no sign-off timing table ({error.strerror})"
    if not lines or lines[-1].strip() != "end":
        return None, f"{path} does not end with its closing row, so it may be cut short"
    rows = [line.split("\t") for line in lines]
    ports = {direction: {row[1] for row in rows if row[0] == "port" and len(row) > 2 and row[2] == direction}
             for direction in ("input", "output")}
    figures = {}
    try:
        for row in rows:
            if row[0] == "worst":
                check = {"max": "setup", "min": "hold"}[row[1]]
                if len(row) != 3 or (check, "all") in figures:
                    raise ValueError
                figures[(check, "all")] = float(row[2])
            elif row[0] == "slack":
                check = {"max": "setup", "min": "hold"}[row[1]]
                slack, end, start = float(row[4]), row[5], row[6]
                for group, hit in (("inputs", start in ports["input"]), ("outputs", end in ports["output"])):
                    if hit:
                        figures[(check, group)] = min(slack, figures.get((check, group), slack))
    except (ValueError, KeyError, IndexError):
        return None, f"row not understood in {path}: {' '.join(row)!r}"
    if len(figures) != 6:
        return None, f"no worst setup and hold slack of every group in {path}"
    return figures, None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--case", nargs=5, action="append", required=True,
                        metavar=("LEVEL", "MODE", "CORNER", "READBACK_LOG", "SIGNOFF_TABLE"))
    parser.add_argument("--tolerance-ps", type=float, required=True)
    arguments = parser.parse_args()

    failures = []
    rows = []
    for level, mode, corner, log, table in arguments.case:
        case = f"{level} {mode} {corner}"
        readback, problems = readback_figures(log)
        failures += [f"{case}: {problem}" for problem in problems]
        signoff, problem = signoff_figures(table)
        if problem:
            failures.append(f"{case}: {problem}")
        for check in ("setup", "hold"):
            if readback is None or signoff is None:
                rows.append((level, mode, corner, check, "-", "-", "-", "-", "-", "FAIL"))
                continue
            differences = {group: 1000.0 * (readback[(check, group)] - signoff[(check, group)]) for group in GROUPS}
            over = [group for group, difference in differences.items() if abs(difference) > arguments.tolerance_ps]
            failures += [f"{case}: {check} slack over {group} differs by {differences[group]:.1f} ps" for group in over]
            rows.append((level, mode, corner, check, f"{readback[(check, 'all')]:.4f}", f"{signoff[(check, 'all')]:.4f}",
                         *(f"{differences[group]:+.1f}" for group in GROUPS), "FAIL" if over or problems else "PASS"))

    print(f"Standalone SDC read back by a plain timer, against sign-off (limit {arguments.tolerance_ps:g} ps)")
    print()
    header = ("Level", "Mode", "Corner", "Check", "Readback ns", "Sign-off ns", "Diff ps", "Inputs ps", "Outputs ps", "")
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    for row in [header] + rows:
        print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    print()
    print("Diff compares the worst slacks. Inputs compares the worst slack of the ends whose worst path starts at")
    print("an input, and Outputs that of the output ports.")
    print()
    for failure in failures:
        print(f"sdc_check: {failure}")
    print(f"sdc_check: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
