#!/usr/bin/env python3
"""Scan test of the final top netlist entered and left under both resets, then a run of vectors against the model."""

import argparse
import re
import shutil
import subprocess
import sys
from pathlib import Path

import cell_models
import scan_shift

TOP = "rbf_top"
BENCH_TOP = "rbf_scan_entry_tb"
CHAINS = 10
BUILD_LIMIT_S = 1200
RUN_LIMIT_S = 600


class RunError(Exception):
    pass


def run(command, log, cwd, limit):
    try:
        with open(log, "w") as output:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, cwd=cwd, timeout=limit)
    except subprocess.TimeoutExpired:
        raise RunError(f"{Path(command[0]).name} still running after {limit} s ({log})")
    if result.returncode != 0:
        tail = Path(log).read_text().splitlines()[-20:]
        raise RunError(f"{Path(command[0]).name} exited with {result.returncode} ({log}):\n" + "\n".join(tail))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", action="append", required=True, help="netlists of the top and its partition")
    parser.add_argument("--liberty", required=True, help="standard cell Liberty for the cell models")
    parser.add_argument("--macro-liberty", action="append", required=True, help="SRAM Liberty, for their ports")
    parser.add_argument("--memory-model", action="append", required=True, help="SRAM simulation models of the kit")
    parser.add_argument("--package", required=True, help="the RTL package that gives the lane count")
    parser.add_argument("--bench", required=True)
    parser.add_argument("--case", required=True, help="folder of the vectors that follow the scan test")
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--seed", type=int, action="append", help="seeds of the random start state (default 1 and 2)")
    arguments = parser.parse_args()
    seeds = arguments.seed or [1, 2]

    work = Path(arguments.work)
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)
    case = Path(arguments.case).resolve()
    for name in ("info.hex", "cycles.hex", "accesses.hex"):
        if not (case / name).is_file():
            raise RunError(f"no {name} in {case}")

    # cell models from the kit's Liberty; the SRAMs' Liberty gives only their ports for tracing
    cells_model, ports_model, gate_model = cell_models.make_models(work, arguments.liberty, arguments.macro_liberty)
    cells = {}
    for model in (cells_model, ports_model, gate_model):
        cells.update(scan_shift.read_model_ports(model))

    # the chains, and one stream through them
    modules = {}
    for netlist in arguments.netlist:
        scan_shift.read_netlist(netlist, modules)
    if TOP not in modules:
        raise scan_shift.NetlistError(f"no module {TOP} in {arguments.netlist}")
    chains = scan_shift.trace_chains(TOP, modules, cells)
    if len(chains) != CHAINS or modules[TOP].widths.get("scan_in") != (CHAINS - 1, 0):
        raise scan_shift.NetlistError(f"{TOP}: {len(chains)} chains traced, the testbench drives {CHAINS}")
    print(f"scan_entry: {len(chains)} chains through {sum(len(flops) for _, flops, _ in chains.values())} scan flops")
    scan_shift.report_chains(chains)
    stream, cycles = scan_shift.write_streams(chains, seeds[0], work / "stream.mem")

    # the netlists with the kit's SRAM models, so that the rings and tables hold data
    sources = [arguments.package, arguments.bench, cells_model, gate_model] + arguments.memory_model + arguments.netlist
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "--x-assign", "unique",
               "--x-initial", "unique", "--top-module", BENCH_TOP, "-j", str(arguments.threads),
               "--build-jobs", str(arguments.threads), "--output-groups", str(4 * arguments.threads),
               "-MAKEFLAGS", "OPT_SLOW=-O0 OPT_FAST=-O1 OPT_GLOBAL=-O1", "-Mdir", "obj"]
    run(command + [str(Path(path).resolve()) for path in sources], work / "verilator.log", work, BUILD_LIMIT_S)

    # Verilator has no unknown value, so each run starts from another random state and an output that
    # depends on an uninitialized flop or memory word shows as a mismatch in one of them
    failures = 0
    for seed in seeds:
        log = work / f"simulation_{seed}.log"
        trace = f"scan_out_{seed}.txt"
        simulation = [str((work / "obj" / f"V{BENCH_TOP}").resolve()), "+verilator+rand+reset+2",
                      f"+verilator+seed+{seed}", f"+case={case}", f"+shift_cycles={cycles}", f"+trace={trace}"]
        run(simulation, log, work, RUN_LIMIT_S)
        text = log.read_text()
        for line in text.splitlines():
            if line.startswith(("scan_entry:", "ERROR")):
                print(f"  seed {seed}: {line}")
        shift_failures = scan_shift.check_trace(chains, stream, work / trace)
        bench_failed = "BENCH PASS" not in text.splitlines() or re.search(r"^(ERROR|BENCH FAIL)", text, re.M)
        print(f"  seed {seed}: shift {'FAIL' if shift_failures else 'PASS'}, "
              f"register reads and frames {'FAIL' if bench_failed else 'PASS'}")
        failures += bool(shift_failures) + bool(bench_failed)
    print(f"scan_entry: {TOP} {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (RunError, scan_shift.NetlistError, cell_models.ModelError, OSError, ValueError, KeyError) as error:
        print(f"scan_entry: FAIL {error}")
        sys.exit(1)
