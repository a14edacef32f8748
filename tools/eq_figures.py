import argparse
import json
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("report")
parser.add_argument("--name", required=True)
parser.add_argument("--dropped", type=int, nargs=2, required=True, metavar=("GOLDEN", "CANDIDATE"),
                    help="fill and decap cells of each netlist, the only cells that the checker may drop")
args = parser.parse_args()

with open(args.report) as handle:
    report = json.load(handle)
golden, candidate = report["designs"]
counted = report["counted"]
points = golden["compare_points"]

faults = []
if report["verdict"] != "EQUIVALENT" or report["exit_code"] != 0:
    faults.append(f"verdict {report['verdict']}, exit {report['exit_code']}")
for design in (golden, candidate):
    if design["compare_points"]["open"] or design["compare_points"]["broken"]:
        faults.append(f"{design['role']}: {design['compare_points']['open']} points open, "
                      f"{design['compare_points']['broken']} broken")
if counted["instances_dropped"] != args.dropped:
    faults.append(f"cells dropped {counted['instances_dropped']}, fill and decap cells {args.dropped}")

# the black boxes and the SRAMs are only named among the assumptions
boxes = 0
for assumption in report["assumes"]:
    match = re.fullmatch(r"boxes, compared at their pins alone: (\d+)", assumption)
    if match:
        boxes = int(match.group(1))

if faults:
    print(f"{args.name}: FAIL " + "; ".join(faults))
    sys.exit(1)
print(f"{args.name}: EQUIVALENT in {report['resources']['wall_s']:.1f} s, {points['common']} compare points "
      f"({counted['outputs_compared']} outputs, {points['sequential_inputs']} register inputs, "
      f"{counted['box_pins_compared']} box pins), registers {counted['stores'][0]} and {counted['stores'][1]}, "
      f"{boxes} boxes, {counted['instances_dropped'][1]} fill and decap cells dropped, "
      f"{counted['sinks_let_off']} load cells let off, {report['resources']['peak_rss_mb']} MB")
