#!/usr/bin/env python3
"""Vectors of the run that follows a scan test: ID and STATUS reads after both resets, one line and a few frames."""

import argparse
import os
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, 'tests'))

import gen_cases as cases  # noqa: E402

NAME = 'scan_entry'
HEADER = '// made by scripts/scan_entry_case.py (run %s, %d lanes a group); do not edit\n'


def scan_entry(timeline):
    low = cases.geometry_word(0, 21, -300, 77) & cases.FULL
    geometry = {0: cases.random_geometry(timeline, (1, 40), shared_low=low)}
    zones = {zone: cases.random_zone(timeline) for zone in range(2)}
    lines = [(0, 0, 2, timeline.lane_mask)]

    # both resets held for the register reset's minimum length, which starts the vectors
    cases.power_up(timeline)
    identity = timeline.setup(0, cases.ID)
    status = timeline.setup(0, cases.STATUS)
    cases.expect_reads(timeline, [(identity, cases.FULL, 0x52424600 + timeline.lanes_per_group),
                                  (status, cases.FULL, 0)])

    timeline.program(geometry, zones, cases.varied_skews(timeline))
    plan = cases.LinePlan(timeline, lines)
    plan.setup()
    timeline.setup(1, cases.CTRL, 1)
    timeline.hold()
    ramps = cases.Ramps(timeline)
    timeline.start_link(source=ramps.source)

    # line 0, then the five outputs after each slot's load
    timeline.until(lambda: len(timeline.line_starts) >= 1, what='line 0')
    timeline.run(13 + 6 * cases.FRAME)
    timeline.finish(tail=8)
    cases.expect_lines(timeline, lines)
    cases.check_lines(timeline, ramps, lines, geometry, zones)
    valid = sum(sum(bits) for bits, _ in timeline.history)
    if valid < 4 * cases.FRAME * timeline.lanes:
        raise cases.ScenarioError('%s: only %d valid outputs' % (NAME, valid))
    return valid


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--out', default=os.path.join(ROOT, 'tests', 'cases', NAME))
    arguments = parser.parse_args()

    seed = sum(map(ord, NAME))
    timeline = cases.Timeline(NAME, 2, seed=seed)
    timeline.reg_offset_ps = 1000 + (seed * 7919) % 48000
    try:
        valid = scan_entry(timeline)
    except cases.ScenarioError as error:
        print('error: %s' % error)
        return 1
    timeline.write_files(arguments.out)

    # the vectors name this script, not the case generator
    for name in ('cycles.hex', 'accesses.hex', 'probes.hex', 'info.hex'):
        path = os.path.join(arguments.out, name)
        with open(path) as stream:
            lines = stream.readlines()
        lines[0] = HEADER % (NAME, timeline.lanes_per_group)
        with open(path, 'w') as stream:
            stream.writelines(lines)
    print('%s: %d cycles, %d records, %d accesses, %d valid outputs' % (
        NAME, timeline.cycle, len(timeline.records), len(timeline.accesses), valid))
    return 0


if __name__ == '__main__':
    sys.exit(main())
