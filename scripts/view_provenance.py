#!/usr/bin/env python3
"""Tie a partition's timing views to one sign-off run: the run that the top's configurations name, of the routed
partition as it is now, with parasitics written by that run. Writes the mode constraints without driving cells that
the views and their checks share, and a record of the inputs."""
import argparse
import datetime
import hashlib
import json
import os
import re
import sys
import tomllib


def fail(message):
    sys.exit(f"view_provenance: FAIL {message}")


def sha256(path):
    digest = hashlib.sha256()
    try:
        with open(path, "rb") as file:
            for block in iter(lambda: file.read(1 << 20), b""):
                digest.update(block)
    except OSError as error:
        fail(f"cannot read {path} ({error.strerror})")
    return digest.hexdigest()


def load_toml(path):
    try:
        with open(path, "rb") as file:
            return tomllib.load(file)
    except (OSError, tomllib.TOMLDecodeError) as error:
        fail(f"cannot read {path} ({error})")


def expand(path, variables, where):
    """a path with the configuration's [vars] put in, as the sign-off command reads it"""
    def value(match):
        if match.group(1) not in variables:
            fail(f"{where} names ${match.group(1)}, which its [vars] does not define")
        return str(variables[match.group(1)])
    return re.sub(r"\$([A-Za-z_][A-Za-z0-9_]*)", value, path)


def mtime(path):
    try:
        return os.stat(path).st_mtime
    except OSError as error:
        fail(f"cannot stat {path} ({error.strerror})")


def stamp(seconds):
    return datetime.datetime.fromtimestamp(seconds, datetime.timezone.utc).strftime("%Y-%m-%d %H:%M:%S")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", required=True, help="folder of the partition's sign-off run")
    parser.add_argument("--config", required=True, help="that run's sign-off configuration")
    parser.add_argument("--odb", required=True, help="routed partition database that the views are written from")
    parser.add_argument("--corner", nargs=2, action="append", required=True, metavar=("CORNER", "PARASITICS"),
                        help="a corner of the views and the name of its parasitics file in the run")
    parser.add_argument("--top", action="append", default=[], help="a top configuration that reads these views")
    parser.add_argument("--views", required=True, help="folder of the views")
    parser.add_argument("--leave-out", nargs=2, action="append", default=[], metavar=("MODE", "LINE"),
                        help="a line of a mode's constraints that the copy leaves out; it must stand there once")
    parser.add_argument("--slack-s", type=float, default=120.0,
                        help="how far a parasitics file's own date may lie from its file time")
    arguments = parser.parse_args()

    run = os.path.normpath(arguments.run)
    views = os.path.normpath(arguments.views)
    config = load_toml(arguments.config)
    name = config.get("name", os.path.splitext(os.path.basename(arguments.config))[0])
    if os.path.basename(run) != name:
        fail(f"the run folder {run} is not that of the configuration {name}")

    # the tops read these views and take this run's verdict
    report_path = os.path.join(run, "report.json")
    for top_path in arguments.top:
        top = load_toml(top_path)
        macros = [macro for macro in top.get("macro", []) if macro.get("name") == "rbf_lanes"]
        if len(macros) != 1:
            fail(f"{top_path} has {len(macros)} entries for rbf_lanes, one expected")
        macro = macros[0]
        if os.path.normpath(macro.get("report", "")) != report_path:
            fail(f"{top_path} takes the partition's verdict from {macro.get('report')}, not from {report_path}")
        libs = {corner: expand(path, top.get("vars", {}), top_path) for corner, path in macro.get("lib", {}).items()}
        for corner, path in libs.items():
            if not re.fullmatch(re.escape(views) + r"/abstract_func_(slow|typ|fast)\.lib", os.path.normpath(path)):
                fail(f"{top_path} reads the {corner} view {path}, not a func view of {views}")
        if set(libs) != {"slow", "typical", "fast"}:
            fail(f"{top_path} names views for {sorted(libs)}, slow, typical and fast expected")

    # the run: this configuration's, passed, and of the routed partition as it is now
    try:
        report = json.load(open(report_path))
    except (OSError, ValueError) as error:
        fail(f"cannot read {report_path} ({error})")
    if report.get("name") != name:
        fail(f"{report_path} is a run of {report.get('name')}, not of {name}")
    if report.get("verdict") != "PASS":
        fail(f"{report_path} has the verdict {report.get('verdict')}")
    layout = config.get("files", {}).get("def")
    if not layout:
        fail(f"{arguments.config} names no layout")
    recorded = report.get("inputs", {}).get(layout)
    if recorded is None:
        fail(f"{report_path} records no hash of {layout}")
    if recorded != sha256(layout):
        fail(f"{layout} has changed since the run {run}")
    routed = max(mtime(layout), mtime(arguments.odb))
    finished = mtime(report_path)

    # each corner's parasitics, written by this run after the routed partition and before its report
    lines = [f"run\t{run}\t{stamp(finished)}", f"report\t{sha256(report_path)}", f"layout\t{layout}\t{recorded}"]
    scripts = [os.path.join(run, "parasitics", entry) for entry in sorted(os.listdir(os.path.join(run, "parasitics")))
               if entry.endswith(".tcl")] if os.path.isdir(os.path.join(run, "parasitics")) else []
    if not scripts:
        fail(f"no extraction script in {run}/parasitics")
    started = min(mtime(script) for script in scripts)
    here = os.path.realpath(os.path.join(run, "parasitics"))
    for script in scripts:
        text = open(script).read()
        match = re.search(r'set ::so::here "([^"]+)"', text)
        if not match or os.path.realpath(match.group(1)) != here:
            fail(f"{script} was not written for {here}")
    for corner, parasitics in arguments.corner:
        path = os.path.join(run, "parasitics", parasitics + ".spef")
        written = mtime(path)
        with open(path, errors="replace") as file:
            header = file.read(2048)
        design = re.search(r'^\*DESIGN\s+"([^"]*)"', header, re.M)
        date = re.search(r'^\*DATE\s+"([^"]*)"', header, re.M)
        if not design or design.group(1) != "rbf_lanes":
            fail(f"{path} is not a parasitics file of rbf_lanes")
        if not date:
            fail(f"{path} has no date")
        try:
            dated = datetime.datetime.strptime(date.group(1), "%H:%M:%S %A %B %d, %Y")
        except ValueError:
            fail(f"the date {date.group(1)!r} of {path} is not understood")
        dated = dated.replace(tzinfo=datetime.timezone.utc).timestamp()
        if written < routed:
            fail(f"{path} ({stamp(written)}) is older than the routed partition ({stamp(routed)})")
        if written < started or written > finished:
            fail(f"{path} ({stamp(written)}) was not written during the run {run} ({stamp(started)} to {stamp(finished)})")
        if abs(dated - written) > arguments.slack_s:
            fail(f"{path} is dated {date.group(1)} but was written at {stamp(written)}")
        lines.append(f"parasitics\t{corner}\t{path}\t{sha256(path)}")

    # one copy of each mode's constraints without driving cells, for the views and the partition's side of their checks
    modes = config.get("mode", [])
    if not modes:
        fail(f"{arguments.config} has no modes")
    os.makedirs(views, exist_ok=True)
    for mode in modes:
        sources = mode.get("sdc", [])
        if len(sources) != 1:
            fail(f"mode {mode.get('name')} of {arguments.config} has {len(sources)} constraint files, one expected")
        try:
            text = open(sources[0]).read().splitlines(keepends=True)
        except OSError as error:
            fail(f"cannot read {sources[0]} ({error.strerror})")
        kept = [line for line in text if not re.match(r"\s*set_driving_cell\b", line)]
        if len(kept) == len(text):
            fail(f"{sources[0]} sets no driving cell, so the copy would not differ")
        if any("set_driving_cell" in line for line in kept):
            fail(f"{sources[0]} names set_driving_cell where it cannot be taken out by line")
        for leave_mode, line in arguments.leave_out:
            if leave_mode != mode["name"]:
                continue
            found = [index for index, kept_line in enumerate(kept) if kept_line.strip() == line.strip()]
            if len(found) != 1:
                fail(f"{sources[0]} holds {line!r} {len(found)} times, once expected")
            del kept[found[0]]
        target = os.path.join(views, f"{mode['name']}.sdc")
        left_out = [line for leave_mode, line in arguments.leave_out if leave_mode == mode["name"]]
        content = (f"# {sources[0]} without its driving cells{' and ' + '; '.join(left_out) if left_out else ''}, "
                   f"written by scripts/view_provenance.py\n" + "".join(kept))
        if not os.path.exists(target) or open(target).read() != content:
            with open(target, "w") as file:
                file.write(content)
        lines.append(f"constraints\t{mode['name']}\t{sources[0]}\t{sha256(sources[0])}\t{sha256(target)}")

    record = os.path.join(views, "provenance.txt")
    content = "\n".join(lines) + "\n"
    if not os.path.exists(record) or open(record).read() != content:
        with open(record, "w") as file:
            file.write(content)
    print(f"view_provenance: PASS {name}, {len(arguments.corner)} corners of parasitics written from "
          f"{stamp(started)} to {stamp(finished)}, after the routed partition ({stamp(routed)}), "
          f"{len(modes)} modes, {len(arguments.top)} top configurations")
    return 0


if __name__ == "__main__":
    sys.exit(main())
