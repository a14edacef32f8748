#!/usr/bin/env python3
"""Share of the power window in which the clock gates of a partition are open.

Reads the activity that a sign-off power run counted (activity/activity.tcl: toggle rate and share
of time high for each pin) and gives, for each kind of gate, the mean share of time in which its
enable is high, with the lowest and highest gate.
"""

import argparse
import re
import sys
from pathlib import Path

KINDS = [
    ("shared", r"^u_gate_shared\.u_cell$"),
    ("lane", r"^u_lane\d+\.u_gate\.u_cell$"),
    ("slot window", r"\.u_window\.u_slot\[\d+\]\.u_gate\.u_cell$"),
    ("slot state", r"\.u_step\.u_state\[\d+\]\.u_gate\.u_cell$"),
    ("next values", r"\.u_step\.u_next\[\d+\]\.u_gate\.u_cell$"),
]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", type=Path, help="folder of a sign-off run of the partition")
    args = parser.parse_args()

    path = args.run / "activity" / "activity.tcl"
    if not path.is_file():
        sys.exit(f"gate_activity: FAIL {path} is missing")
    shares = {name: [] for name, _ in KINDS}
    unread = 0
    for line in path.read_text().splitlines():
        match = re.match(r'set "::so::activity\((.*)\.GATE\)" \{(\S+) (\S+)\}$', line)
        if not match:
            if ".GATE)" in line:
                unread += 1
            continue
        gate = match.group(1).replace("\\", "")
        for name, pattern in KINDS:
            if re.search(pattern, gate):
                shares[name].append(float(match.group(3)))
    if unread:
        sys.exit(f"gate_activity: FAIL {unread} gate lines not understood in {path}")
    if not shares["lane"]:
        sys.exit(f"gate_activity: FAIL no lane gate in {path}")

    print(f"{'gates':<12} {'count':>5} {'open, mean':>10} {'lowest':>7} {'highest':>7}")
    for name, values in shares.items():
        if values:
            print(f"{name:<12} {len(values):>5} {100 * sum(values) / len(values):>9.1f}% "
                  f"{100 * min(values):>6.1f}% {100 * max(values):>6.1f}%")


if __name__ == "__main__":
    main()
