#!/usr/bin/env python3
"""Scan shift simulation through every chain of a stitched netlist."""

import argparse
import random
import re
import shutil
import sys
from collections import defaultdict
from pathlib import Path

import cell_models

SYNCHRONIZER_FLOP = re.compile(r"reset[^./$]*\.(first|second)\$|reset_stage\$")
SPARE_FLOP = re.compile(r"(^|/)spare_\d+_flop_\d+$")
PASS_THROUGH = re.compile(r"sg13g2_(buf|dlygate4sd[0-9])_")
INVERTER = re.compile(r"sg13g2_inv_")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},.;:=]|(\S)")

CLOCK_PERIOD_NS = 40


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.widths = {}
        self.instances = {}
        self.assigns = []


def tokens(text, path):
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    words = []
    for match in TOKEN.finditer(text):
        if match.group(1):
            line = text.count("\n", 0, match.start()) + 1
            raise NetlistError(f"{path}:{line}: '{match.group(1)}' not understood")
        words.append(match.group(0))
    return words


def constant_bits(token):
    width, radix, digits = re.match(r"(\d+)'([bBhHdD])(.+)", token).groups()
    value = int(digits.replace("_", ""), {"b": 2, "h": 16, "d": 10}[radix.lower()])
    return [f"1'b{(value >> bit) & 1}" for bit in reversed(range(int(width)))]


def read_netlist(path, modules):
    words = tokens(Path(path).read_text(), path)
    position = 0

    def take(expected=None):
        nonlocal position
        if position >= len(words):
            raise NetlistError(f"{path}: ended early")
        word = words[position]
        if expected is not None and word != expected:
            raise NetlistError(f"{path}: '{expected}' expected, '{word}' found near token {position}")
        position += 1
        return word

    def peek():
        return words[position] if position < len(words) else None

    def name_of(word):
        return word[1:] if word.startswith("\\") else word

    def bus_range():
        take("[")
        high = int(take())
        take(":")
        low = int(take())
        take("]")
        return high, low

    def expression(module):
        if peek() == "{":
            take("{")
            nets = expression(module)
            while peek() == ",":
                take(",")
                nets += expression(module)
            take("}")
            return nets
        word = take()
        if "'" in word:
            return constant_bits(word)
        name = name_of(word)
        if peek() == "[":
            take("[")
            high = int(take())
            low = high
            if peek() == ":":
                take(":")
                low = int(take())
            take("]")
            return bits(name, (high, low))
        if name in module.widths:
            return bits(name, module.widths[name])
        return [name]

    while position < len(words):
        take("module")
        module = Module(name_of(take()))
        if peek() == "(":
            take("(")
            while peek() != ")":
                word = take()
                if word != ",":
                    module.ports.append(name_of(word))
            take(")")
        take(";")
        while peek() != "endmodule":
            word = take()
            if word in ("input", "output", "inout", "wire"):
                bounds = bus_range() if peek() == "[" else None
                while True:
                    name = name_of(take())
                    if bounds:
                        module.widths[name] = bounds
                    if word != "wire":
                        module.directions[name] = word
                    if peek() == ",":
                        take(",")
                        continue
                    take(";")
                    break
            elif word == "assign":
                target = expression(module)
                take("=")
                source = expression(module)
                take(";")
                if len(target) != len(source):
                    raise NetlistError(f"{path}: assign of unequal widths in {module.name}")
                module.assigns += list(zip(source, target))
            else:
                master = name_of(word)
                instance = name_of(take())
                take("(")
                pins = {}
                while peek() != ")":
                    take(".")
                    pin = name_of(take())
                    take("(")
                    pins[pin] = expression(module) if peek() != ")" else []
                    take(")")
                    if peek() == ",":
                        take(",")
                take(")")
                take(";")
                module.instances[instance] = (master, pins)
        take("endmodule")
        modules[module.name] = module


def read_model_ports(path):
    """{cell: {pin: (direction, width)}} from the port declarations of Verilog models."""
    cells = {}
    cell = None
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*module\s+(\S+?)\s*\(", line)
        if match:
            cell = cells.setdefault(match.group(1), {})
            continue
        match = re.match(r"\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", line)
        if match and cell is not None:
            width = abs(int(match.group(2)) - int(match.group(3))) + 1 if match.group(2) else 1
            cell[match.group(4)] = (match.group(1), width)
    return cells


def bits(name, bounds):
    high, low = bounds
    step = -1 if high >= low else 1
    return [f"{name}[{bit}]" for bit in range(high, low + step, step)]


class Level:
    """Connectivity of one module, for tracing the chains through it."""

    def __init__(self, module, modules, cells):
        self.module = module
        self.modules = modules
        self.loads = defaultdict(list)
        self.outputs = {}
        self.through = {}
        for instance, (master, pins) in module.instances.items():
            if master in modules:
                block = modules[master]
                directions = {}
                for port, direction in block.directions.items():
                    for name in bits(port, block.widths[port]) if port in block.widths else [port]:
                        directions[name] = direction
                bit_pins = {}
                for pin, nets in pins.items():
                    names = bits(pin, block.widths[pin]) if pin in block.widths else [pin]
                    if nets and len(names) != len(nets):
                        raise NetlistError(f"{instance}.{pin}: {len(nets)} bits for a {len(names)}-bit port")
                    bit_pins.update(zip(names, nets))
            elif master in cells:
                directions = {pin: direction for pin, (direction, width) in cells[master].items()}
                bit_pins = {pin: nets[0] for pin, nets in pins.items() if len(nets) == 1}
            else:
                raise NetlistError(f"no model of {master} ({instance})")
            for pin, net in bit_pins.items():
                if pin not in directions:
                    raise NetlistError(f"{master} has no pin {pin} ({instance})")
                if directions[pin] == "output":
                    self.outputs[(instance, pin)] = net
                    if PASS_THROUGH.match(master) or INVERTER.match(master):
                        self.through[instance] = (net, bool(INVERTER.match(master)))
                else:
                    self.loads[net].append((instance, pin))
        for source, target in module.assigns:
            self.loads[source].append((None, target))
        self.ports = {}
        for port, direction in module.directions.items():
            for name in bits(port, module.widths[port]) if port in module.widths else [port]:
                self.ports[name] = direction

    def next_link(self, net):
        """The one scan input that a net reaches through buffers and inverters, and whether it is inverted."""
        found = []
        frontier = [(net, False)]
        seen = {net}
        while frontier:
            current, inverted = frontier.pop()
            if self.ports.get(current) == "output" and current.startswith("scan_out["):
                found.append((("port", current), inverted))
            for instance, pin in self.loads.get(current, []):
                following = None
                if instance is None:
                    following = (pin, inverted)
                elif pin == "SCD":
                    found.append((("flop", instance), inverted))
                elif self.module.instances[instance][0] in self.modules:
                    if pin.startswith("scan_in["):
                        found.append((("block", instance, pin), inverted))
                elif instance in self.through:
                    output, flip = self.through[instance]
                    following = (output, inverted ^ flip)
                if following and following[0] not in seen:
                    seen.add(following[0])
                    frontier.append(following)
        if len(found) != 1:
            raise NetlistError(f"{self.module.name}: net {net} reaches {len(found)} scan inputs: {found[:4]}")
        return found[0]


def trace_chains(name, modules, cells):
    """{scan_in: (scan_out, flops, inverted)} for every chain of a module, through its partitions."""
    level = Level(modules[name], modules, cells)
    scan_flops = {instance for instance, (master, pins) in modules[name].instances.items() if "SCD" in pins}
    inner = {}
    chains = {}
    reached = set()
    inputs = [port for port, direction in level.ports.items() if direction == "input" and port.startswith("scan_in[")]
    for scan_in in sorted(inputs, key=lambda port: int(port[8:-1])):
        flops = []
        net = scan_in
        inverted = False
        while True:
            link, flip = level.next_link(net)
            inverted ^= flip
            if link[0] == "port":
                chains[scan_in] = (link[1], flops, inverted)
                break
            if link[0] == "flop":
                instance = link[1]
                if instance in reached:
                    raise NetlistError(f"{name}: chain from {scan_in} loops at {instance}")
                reached.add(instance)
                flops.append(instance)
                net = level.outputs.get((instance, "Q"))
                if net is None:
                    raise NetlistError(f"{name}: {instance} has no Q net")
                continue
            instance, pin = link[1], link[2]
            master = modules[name].instances[instance][0]
            if master not in inner:
                inner[master] = trace_chains(master, modules, cells)
            chain_out, chain_flops, chain_inverted = inner[master][pin]
            flops += [f"{instance}/{flop}" for flop in chain_flops]
            inverted ^= chain_inverted
            net = level.outputs.get((instance, chain_out))
            if net is None:
                raise NetlistError(f"{name}: {instance}.{chain_out} is not connected")
    missing = scan_flops - reached
    if missing:
        raise NetlistError(f"{name}: {len(missing)} scan flops on no chain, such as {sorted(missing)[:3]}")
    return chains


def report_chains(chains):
    stages = 0
    for scan_in, (scan_out, flops, inverted) in chains.items():
        positions = [index for index, flop in enumerate(flops) if SYNCHRONIZER_FLOP.search(flop)]
        stages += len(positions)
        spares = sum(1 for flop in flops if SPARE_FLOP.search(flop))
        print(f"  {scan_in} to {scan_out}: {len(flops)} flops{', inverted' if inverted else ''}, "
              f"reset synchronizer stages at {positions}, {spares} spare flops")
    if not stages:
        raise NetlistError("no reset synchronizer stage on any chain")
    crossed = [scan_in for scan_in, (scan_out, _, _) in chains.items() if scan_in[7:] != scan_out[8:]]
    if crossed:
        raise NetlistError(f"chains that end on another scan output: {crossed}")


def write_streams(chains, seed, path):
    """Random streams, long enough to fill every chain and then pass two chain lengths through it."""
    width = len(chains)
    longest = max(len(flops) for _, flops, _ in chains.values())
    cycles = 3 * longest + 8
    generator = random.Random(seed)
    stream = {scan_in: [generator.getrandbits(1) for _ in range(cycles)] for scan_in in chains}
    with open(path, "w") as memory:
        for cycle in range(cycles):
            memory.write("".join(str(stream[f"scan_in[{bit}]"][cycle]) for bit in reversed(range(width))) + "\n")
    return stream, cycles


def check_trace(chains, stream, path):
    """Each scan output must carry its chain's input one chain length later; returns the failing chains."""
    width = len(chains)
    cycles = len(next(iter(stream.values())))
    trace = Path(path).read_text().split()
    if len(trace) != cycles or any(not re.fullmatch(r"[01]{%d}" % width, line) for line in trace):
        raise NetlistError(f"{Path(path).name} has {len(trace)} lines of {cycles}, or unknown values")
    failures = 0
    for scan_in, (scan_out, flops, inverted) in chains.items():
        length = len(flops)
        column = width - 1 - int(scan_out[9:-1])
        source = stream[scan_in]
        delay = max(length - 1, 0)
        compared = range(delay, cycles)
        wrong = [cycle for cycle in compared if int(trace[cycle][column]) != source[cycle - delay] ^ inverted]
        passed = source[:cycles - delay]
        verdict = "PASS" if not wrong else f"FAIL at {len(wrong)} bits, the first at bit {wrong[0] - delay}"
        print(f"  {scan_in} to {scan_out}: {len(compared)} bits, {passed.count(0)} zeros and {passed.count(1)} ones "
              f"through every stage: {verdict}")
        failures += bool(wrong)
    return failures


def write_bench(work, top, module, width, cycles):
    ports = [(port, module.directions[port], module.widths.get(port)) for port in module.ports]
    clocks = [port for port, direction, _ in ports if direction == "input" and port.startswith("clk")]
    lines = ["`timescale 1ns/1ps", "", "module scan_shift_tb;"]
    for port, direction, bounds in ports:
        size = f"[{bounds[0]}:{bounds[1]}] " if bounds else ""
        lines.append(f"  {'reg' if direction == 'input' else 'wire'} {size}{port};")
    lines += [
        f"  reg [{width - 1}:0] stream [0:{cycles - 1}];",
        "  integer cycle;",
        "  integer trace;",
        "",
        f"  {top} dut ({', '.join(f'.{port}({port})' for port, _, _ in ports)});",
        "",
        "  initial begin",
    ]
    # shift with every synchronizer bypassed and the resets inactive; other inputs held low
    for port, direction, bounds in ports:
        if direction != "input" or port == "scan_in":
            continue
        high = port.startswith("rst") or port in ("scan_en", "test_mode")
        value = ("'1" if high else "'0") if bounds else ("1'b1" if high else "1'b0")
        lines.append(f"    {port} = {value};")
    lines += [
        '    $readmemb("stream.mem", stream);',
        '    trace = $fopen("scan_out.txt", "w");',
        "    scan_in = stream[0];",
        f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
        f"      #{CLOCK_PERIOD_NS // 2};",
    ]
    lines += [f"      {clock} = 1'b1;" for clock in clocks]
    lines += [f"      #{CLOCK_PERIOD_NS // 2};"]
    lines += [f"      {clock} = 1'b0;" for clock in clocks]
    lines += [
        '      $fwrite(trace, "%b\\n", scan_out);',
        f"      if (cycle + 1 < {cycles}) scan_in = stream[cycle + 1];",
        "    end",
        "    $fclose(trace);",
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    (work / "scan_shift_tb.sv").write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, help="module to shift, rbf_top or rbf_lanes")
    parser.add_argument("--netlist", action="append", required=True, help="netlists of the module and its partitions")
    parser.add_argument("--liberty", required=True, help="standard cell Liberty for the cell models")
    parser.add_argument("--macro-liberty", action="append", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    work = Path(arguments.work)
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)

    # cell models from the kit's Liberty
    models = cell_models.make_models(work, arguments.liberty, arguments.macro_liberty)
    cells = {}
    for model in models:
        cells.update(read_model_ports(model))

    # the chains, traced through buffers, inverters and partitions
    modules = {}
    for netlist in arguments.netlist:
        read_netlist(netlist, modules)
    if arguments.top not in modules:
        raise NetlistError(f"no module {arguments.top} in {arguments.netlist}")
    top = modules[arguments.top]
    chains = trace_chains(arguments.top, modules, cells)
    width = len(chains)
    if "scan_in" not in top.widths or len(bits("scan_in", top.widths["scan_in"])) != width:
        raise NetlistError(f"{arguments.top}: {width} chains for its scan_in port")
    print(f"scan_shift: {arguments.top}, {width} chains through {sum(len(flops) for _, flops, _ in chains.values())} scan flops")
    report_chains(chains)
    stream, cycles = write_streams(chains, arguments.seed, work / "stream.mem")

    write_bench(work, arguments.top, top, width, cycles)
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "--x-assign", "unique",
               "--x-initial", "unique", "--top-module", "scan_shift_tb", "-j", str(arguments.threads),
               "--build-jobs", str(arguments.threads), "--output-groups", str(4 * arguments.threads),
               "-MAKEFLAGS", "OPT_SLOW=-O0 OPT_FAST=-O1 OPT_GLOBAL=-O1", "-Mdir", "obj",
               "scan_shift_tb.sv"] + [str(Path(path).resolve()) for path in models + arguments.netlist]
    cell_models.run(command, work / "verilator.log", cwd=work)
    simulation = [str((work / "obj" / "Vscan_shift_tb").resolve()), "+verilator+rand+reset+2", f"+verilator+seed+{arguments.seed}"]
    cell_models.run(simulation, work / "simulation.log", cwd=work)

    failures = check_trace(chains, stream, work / "scan_out.txt")
    print(f"scan_shift: {arguments.top} {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (NetlistError, cell_models.ModelError, OSError, ValueError, KeyError) as error:
        print(f"scan_shift: FAIL {error}")
        sys.exit(1)
