#!/usr/bin/env python3
"""Nets of the routed top netlist against the RTL signals that they stand for, cycle by cycle in the top testbench."""

import argparse
import re
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

import cell_models

BENCH_TOP = "rbf_tb"
DESIGN = "rbf_tb.dut"
TOP = "rbf_top"
MINIMUM_COUNT = 3
BUILD_LIMIT_S = 1800
RUN_LIMIT_S = 1800
PERIOD_NS = 8.333

# Verilator has no unknown value. Each case runs from an all-zero and from an all-one start state, and a
# signal counts as known only where both runs of its model agree. The all-one run has its assertions off,
# because the rings' port assertion fires on that state before the reset reaches the partitions.
START_STATES = (0, 1)

PLAIN_NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*$")
CONSTANT = re.compile(r"1'b([01])$")
RTL_NAME = re.compile(r"(?<![\w.$'\\])(u_\w+(?:\[\d+\])?(?:\.\w+(?:\[\d+\])?)*)")
DECLARATION = re.compile(r"^\s*(?:wire|input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|[A-Za-z_][\w$]*)\s*;", re.M)


class RunError(Exception):
    pass


def run(command, log, cwd, limit):
    try:
        with open(log, "w") as output:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, cwd=cwd, timeout=limit)
    except subprocess.TimeoutExpired:
        raise RunError(f"{Path(command[0]).name} still running after {limit} s ({log})")
    if result.returncode != 0:
        tail = Path(log).read_text(errors="replace").splitlines()[-20:]
        raise RunError(f"{Path(command[0]).name} exited with {result.returncode} ({log}):\n" + "\n".join(tail))


def read_table(path):
    rows = []
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0].split("\t") != ["net", "signal", "compared where", "zero where"]:
        raise RunError(f"{path}: the first line must name the columns net, signal, compared where, zero where")
    for number, line in enumerate(lines[1:], 2):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 4 or not all(field.strip() for field in fields):
            raise RunError(f"{path}:{number}: four tab-separated fields expected")
        net, signal, when, zero = (field.strip() for field in fields)
        rows.append({"net": net, "signal": signal, "when": None if when == "-" else when,
                     "zero": None if zero == "-" else zero, "constant": CONSTANT.match(signal)})
    if not rows:
        raise RunError(f"{path}: no nets")
    return rows


def declared_nets(path):
    names = {}
    for match in DECLARATION.finditer(Path(path).read_text()):
        name = match.group(3).lstrip("\\")
        names[name] = (int(match.group(1)), int(match.group(2))) if match.group(1) else None
    return names


def is_declared(net, names):
    if net in names:
        return names[net] is None
    bus = re.match(r"(.+)\[(\d+)\]$", net)
    if not bus or names.get(bus.group(1)) is None:
        return False
    high, low = names[bus.group(1)]
    return min(high, low) <= int(bus.group(2)) <= max(high, low)


def netlist_reference(net, names):
    if net in names and not PLAIN_NAME.match(net):
        return f"{DESIGN}.\\{net} "
    return f"{DESIGN}.{net}"


def rtl_reference(expression):
    return RTL_NAME.sub(lambda match: f"{DESIGN}.{match.group(1)}", expression)


def write_monitor(path, columns):
    labels = " ".join(["cycle", "rst_core_n", "rst_reg_n"] + [label for label, _ in columns])
    values = ",\n        ".join(["cycle", f"{BENCH_TOP}.rst_core_n", f"{BENCH_TOP}.rst_reg_n"]
                                 + [expression for _, expression in columns])
    formats = " ".join(["%0d"] + ["%b"] * (len(columns) + 2))
    path.write_text(f"""`timescale 1ns / 1ps

module net_monitor;

  integer trace_file;
  integer cycle = 0;
  string trace_path;

  initial begin
    if (!$value$plusargs("net_trace=%s", trace_path)) trace_path = "nets.trace";
    trace_file = $fopen(trace_path, "w");
    $fwrite(trace_file, "{labels}\\n");
  end

  // sampled where the testbench reads the outputs, a quarter period before the rising edge
  always @(negedge {BENCH_TOP}.clk_core) begin
    #({BENCH_TOP}.period_ns / 4.0);
    $fwrite(trace_file, "{formats}\\n",
        {values});
    cycle++;
  end

  final $fclose(trace_file);

endmodule

bind {BENCH_TOP} net_monitor u_net_monitor ();
""")


def build(name, sources, work, threads):
    folder = work / name
    folder.mkdir(parents=True)
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "--x-assign", "unique",
               "--x-initial", "unique", "--top-module", BENCH_TOP, "-j", str(threads), "--build-jobs", str(threads),
               "-MAKEFLAGS", "OPT_SLOW=-O0 OPT_FAST=-O1 OPT_GLOBAL=-O1", "-Mdir", "obj"]
    run(command + [str(Path(source).resolve()) for source in sources], folder / "verilator.log", folder, BUILD_LIMIT_S)
    return (folder / "obj" / f"V{BENCH_TOP}").resolve()


def simulate(model, binary, case, cases, state, work):
    stem = f"{model}_{case}_{state}"
    log = work / "traces" / f"{stem}.log"
    trace = work / "traces" / f"{stem}.trace"
    command = [str(binary), f"+verilator+rand+reset+{state}", f"+test={case}", f"+cases={cases}",
               f"+period_ns={PERIOD_NS}", f"+net_trace={trace.resolve()}"]
    if state == 1:
        command.append("+verilator+noassert")
    run(command, log, work, RUN_LIMIT_S)
    lines = log.read_text().splitlines()
    bench = "PASS" if "BENCH PASS" in lines and "BENCH FAIL" not in lines else "FAIL"
    return stem, bench, trace


def read_trace(path, labels):
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0].split() != ["cycle", "rst_core_n", "rst_reg_n"] + labels:
        raise RunError(f"{path}: no trace or other columns")
    rows = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split()
        if len(fields) != len(labels) + 3 or fields[0] != str(len(rows)):
            raise RunError(f"{path}:{number}: line not understood")
        rows.append(fields[1:])
    return rows


def sample(row, index, rtl_runs, net_runs, rtl_fields, net_fields, cycle):
    def values(runs, fields, label):
        return {rows[cycle][fields[label]] for rows in runs}

    when = values(rtl_runs, rtl_fields, f"when{index}") if row["when"] else {"1"}
    zero = values(rtl_runs, rtl_fields, f"zero{index}") if row["zero"] else {"0"}
    signal = values(rtl_runs, rtl_fields, f"signal{index}")
    net = values(net_runs, net_fields, f"net{index}")
    checked = "1" in when | zero
    known = when | zero <= {"0", "1"} and len(when) == len(zero) == 1 \
        and (not checked or (len(signal) == len(net) == 1 and signal | net <= {"0", "1"}))
    return known, when == {"1"}, zero == {"1"}, signal.pop() if known else None, net.pop() if known else None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="routed top netlist")
    parser.add_argument("--table", required=True, help="nets and the RTL signals that they stand for")
    parser.add_argument("--rtl", nargs="+", required=True, help="RTL files, the package first")
    parser.add_argument("--liberty", required=True, help="standard cell Liberty for the netlist's cell models")
    parser.add_argument("--macro-liberty", action="append", required=True)
    parser.add_argument("--memory-model", action="append", required=True, help="SRAM simulation models of the kit")
    parser.add_argument("--cell-model", action="append", required=True, help="the kit's cell models, for the RTL")
    parser.add_argument("--bench", required=True)
    parser.add_argument("--cases", required=True, help="folder of the cases")
    parser.add_argument("--case", action="append", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()

    for path in [arguments.netlist, arguments.table, arguments.bench, arguments.liberty] + arguments.rtl \
            + arguments.macro_liberty + arguments.memory_model + arguments.cell_model:
        if not Path(path).is_file():
            raise RunError(f"no file {path}")
    cases = Path(arguments.cases).resolve()
    for case in arguments.case:
        if not (cases / case / "info.hex").is_file():
            raise RunError(f"no case {case} in {cases}")

    work = Path(arguments.work)
    if work.exists():
        shutil.rmtree(work)
    (work / "traces").mkdir(parents=True)

    # nets and signals
    table = read_table(arguments.table)
    names = declared_nets(arguments.netlist)
    for row in table:
        if not is_declared(row["net"], names):
            raise RunError(f"net {row['net']} is not declared in {arguments.netlist}")
    rtl_columns = []
    for index, row in enumerate(table):
        rtl_columns.append((f"signal{index}", rtl_reference(row["signal"])))
        if row["when"]:
            rtl_columns.append((f"when{index}", rtl_reference(row["when"])))
        if row["zero"]:
            rtl_columns.append((f"zero{index}", rtl_reference(row["zero"])))
    net_columns = [(f"net{index}", netlist_reference(row["net"], names)) for index, row in enumerate(table)]
    write_monitor(work / "rtl_monitor.sv", rtl_columns)
    write_monitor(work / "netlist_monitor.sv", net_columns)

    # the RTL, and the netlist with its partitions as RTL
    top_files = [path for path in arguments.rtl if re.search(rf"^module\s+{TOP}\b", Path(path).read_text(), re.M)]
    if len(top_files) != 1:
        raise RunError(f"{len(top_files)} RTL files define {TOP}")
    cells, _, gate = cell_models.make_models(work / "models", arguments.liberty, arguments.macro_liberty)
    rtl_sources = arguments.rtl + arguments.memory_model + arguments.cell_model \
        + [arguments.bench, work / "rtl_monitor.sv"]
    netlist_sources = [path for path in arguments.rtl if path not in top_files] + arguments.memory_model \
        + [cells, gate, arguments.netlist, arguments.bench, work / "netlist_monitor.sv"]
    binaries = {"rtl": build("rtl", rtl_sources, work, arguments.threads),
                "netlist": build("netlist", netlist_sources, work, arguments.threads)}

    # every case from both start states
    jobs = [(model, case, state) for case in arguments.case for model in binaries for state in START_STATES]
    with ThreadPoolExecutor(max_workers=arguments.threads) as pool:
        results = list(pool.map(lambda job: simulate(job[0], binaries[job[0]], job[1], cases, job[2], work), jobs))
    benches = {stem: bench for stem, bench, _ in results}
    traces = {stem: trace for stem, _, trace in results}
    failed_rtl = [stem for stem, bench in benches.items() if stem.startswith("rtl_") and bench != "PASS"]
    if failed_rtl:
        raise RunError(f"the RTL fails the testbench in {', '.join(failed_rtl)}")

    # cycle by cycle, from the first cycle after both resets at which every signal is known
    totals = [{"compared": 0, "values": [0, 0], "zero": 0, "mismatches": 0, "first": None} for _ in table]
    rtl_fields = {label: field + 2 for field, (label, _) in enumerate(rtl_columns)}
    net_fields = {label: field + 2 for field, (label, _) in enumerate(net_columns)}
    failures = 0
    for case in arguments.case:
        rtl_runs = [read_trace(traces[f"rtl_{case}_{state}"], list(rtl_fields)) for state in START_STATES]
        net_runs = [read_trace(traces[f"netlist_{case}_{state}"], list(net_fields)) for state in START_STATES]
        netlist_bench = "PASS" if all(benches[f"netlist_{case}_{state}"] == "PASS" for state in START_STATES) \
            else "FAIL"
        failures += netlist_bench != "PASS"
        lengths = {len(rows) for rows in rtl_runs + net_runs}
        if len(lengths) != 1:
            print(f"{case}: traces of {sorted(lengths)} cycles, the netlist does not follow the RTL")
            failures += 1
        length = min(lengths)
        samples = [[sample(row, index, rtl_runs, net_runs, rtl_fields, net_fields, cycle)
                    for index, row in enumerate(table)] for cycle in range(length)]
        released = next((cycle for cycle in range(length) if rtl_runs[0][cycle][:2] == ["1", "1"]), length)
        start = next((cycle for cycle in range(released, length) if all(known for known, *_ in samples[cycle])), None)
        if start is None:
            print(f"{case}: no cycle with both resets released and every signal known")
            failures += 1
            continue
        print(f"{case}: resets released at cycle {released}, every signal known from cycle {start}, "
              f"{length - start} cycles from there, netlist testbench {netlist_bench}")
        for cycle in range(start, length):
            for total, (known, compared, at_zero, signal, net) in zip(totals, samples[cycle]):
                if not known:
                    wrong = "unknown"
                else:
                    wrong = ""
                    if compared:
                        total["compared"] += 1
                        total["values"][int(signal)] += 1
                        if net != signal:
                            wrong = f"net {net}, RTL {signal}"
                    if at_zero:
                        total["zero"] += 1
                        if net != "0":
                            wrong = f"net {net} where it must be 0"
                if wrong:
                    total["mismatches"] += 1
                    total["first"] = total["first"] or f"{case} cycle {cycle}: {wrong}"

    # one line a net
    if not any(total["compared"] for total in totals):
        raise RunError("no cycle compared")
    width = max(len(row["net"]) for row in table)
    signal_width = max(len(row["signal"]) for row in table)
    for row, total in zip(table, totals):
        problems = []
        if total["mismatches"]:
            problems.append(f"{total['mismatches']} mismatches, first in {total['first']}")
        if not row["constant"] and min(total["values"]) < MINIMUM_COUNT:
            problems.append(f"takes a value fewer than {MINIMUM_COUNT} times")
        if row["zero"] and total["zero"] < MINIMUM_COUNT:
            problems.append(f"zero checked in fewer than {MINIMUM_COUNT} cycles")
        if total["compared"] == 0:
            problems.append("never compared")
        failures += bool(problems)
        zero_note = f", 0 at {row['zero']} in {total['zero']}" if row["zero"] else ""
        print(f"{row['net']:<{width}}  {row['signal']:<{signal_width}}  {total['compared']:>6} cycles  "
              f"0: {total['values'][0]:>6}  1: {total['values'][1]:>6}{zero_note}  "
              f"{'FAIL ' + '; '.join(problems) if problems else 'PASS'}")
    print(f"net_check: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (RunError, cell_models.ModelError, OSError, ValueError) as error:
        print(f"net_check: CANNOT RUN {error}")
        sys.exit(2)
