#!/usr/bin/env python3
# ----------------------------------------------------------------
# scan_shift.py : shift patterns through every scan chain
# ----------------------------------------------------------------
import argparse
import random
import re
import subprocess
import sys
import time
from collections import Counter
from pathlib import Path

PERIOD_NS = 40.0
LAUNCH_NS = 5.0
SAMPLE_NS = 35.0
PATTERN_EXTRA = 64
SCAN_MASTER = re.compile(r"^sg13g2_sdf")

# The cell models' specify blocks hold paths that Icarus skips. It does not time them anyway.
EXPECTED_MESSAGES = [
    r"^cells_delayed\.v:\d+: sorry: ifnone with an edge-sensitive path is not supported\.$",
    r"^scan_shift_tb\.sv:\d+: \$finish called at \d+ ",
]


REPORT = []


class CheckError(Exception):
    pass


def say(text):
    print(text, flush=True)
    REPORT.append(text)


# ----------------------------------------------------------------
# Chain lists
# ----------------------------------------------------------------
# Two layouts are read. The slice flow writes a "chain K length N" header, one indented register a line and
# "lockup NAME FROM to TO" where the chain changes tree. The top flow writes "chain K TREE EDGE NAME" and
# "chain K lockup NAME". Any other line stops the check.
SLICE_HEADER = re.compile(r"^chain (\d+) length (\d+)$")
SLICE_LOCKUP = re.compile(r"^  lockup (\S+) (\S+) to (\S+)$")
SLICE_FLOP = re.compile(r"^  (\S+)$")
TOP_LOCKUP = re.compile(r"^chain (\d+) lockup (\S+)$")
TOP_FLOP = re.compile(r"^chain (\d+) (\S+) (rise|fall) (\S+)$")


def plain_name(name):
    return name.replace("\\", "")


def tree_edge(tree):
    return "fall" if tree.endswith("/fall") else "rise"


def read_slice_layout(lines, path):
    chains = {}
    stated = {}
    tree = {}
    current = None
    for number, line in lines:
        where = f"{path}:{number}"
        if match := SLICE_HEADER.match(line):
            current = int(match[1])
            if current in chains:
                raise CheckError(f"{where}: chain {current} listed twice")
            chains[current] = []
            stated[current] = int(match[2])
        elif current is None:
            raise CheckError(f"{where}: unparsed line before the first chain header: {line!r}")
        elif match := SLICE_LOCKUP.match(line):
            source, target = match[2], match[3]
            if current in tree and tree[current] != source:
                raise CheckError(f"{where}: lockup leaves tree {source}, but the chain is on {tree[current]}")
            for element in chains[current]:
                if element[0] == "flop" and element[2] is None:
                    element[2] = tree_edge(source)
            chains[current].append(["lockup", match[1], None])
            tree[current] = target
        elif match := SLICE_FLOP.match(line):
            edge = tree_edge(tree[current]) if current in tree else None
            chains[current].append(["flop", plain_name(match[1]), edge])
        else:
            raise CheckError(f"{where}: unparsed line: {line!r}")

    # Registers ahead of the first lockup, or of a chain without one, sit on the chain's first tree. The
    # slice layout names a tree only at a lockup, so a chain without one is taken as rising-edge.
    for index, elements in chains.items():
        for element in elements:
            if element[0] == "flop" and element[2] is None:
                element[2] = "rise"
        flops = sum(1 for element in elements if element[0] == "flop")
        if stated[index] != flops:
            raise CheckError(f"{path}: chain {index} states length {stated[index]} but lists {flops} registers")
    return chains


def read_top_layout(lines, path):
    chains = {}
    for number, line in lines:
        if match := TOP_LOCKUP.match(line):
            chains.setdefault(int(match[1]), []).append(["lockup", match[2], None])
        elif match := TOP_FLOP.match(line):
            chains.setdefault(int(match[1]), []).append(["flop", plain_name(match[4]), match[3]])
        else:
            raise CheckError(f"{path}:{number}: unparsed line: {line!r}")
    return chains


def read_chain_list(path):
    lines = [(number, line) for number, line in enumerate(Path(path).read_text().splitlines(), 1) if line.strip()]
    if not lines:
        raise CheckError(f"{path}: no chains")
    if SLICE_HEADER.match(lines[0][1]):
        chains = read_slice_layout(lines, path)
    else:
        chains = read_top_layout(lines, path)

    if sorted(chains) != list(range(len(chains))):
        raise CheckError(f"{path}: chain numbers {sorted(chains)} are not 0 to {len(chains) - 1}")
    for index, elements in chains.items():
        if not any(element[0] == "flop" for element in elements):
            raise CheckError(f"{path}: chain {index} holds no register")
        if elements[0][0] == "lockup" or elements[-1][0] == "lockup":
            raise CheckError(f"{path}: chain {index} begins or ends on a lockup latch")
    return [chains[index] for index in range(len(chains))]


# Shift cycles from scan_in to scan_out. Time counts half periods: rising edges are even, falling edges odd, and
# a bit is applied between edge 0 and edge 1. A register takes the next edge of its own polarity after its data
# arrive. A lockup latch opens on the next opposite edge of the register before it, so after a rising-edge
# register it adds no cycle.
def shift_latency(elements):
    time = 0
    for kind, _name, edge in elements:
        time = time + 1
        if kind == "flop" and time % 2 != (0 if edge == "rise" else 1):
            time = time + 1
    return time // 2


# ----------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------
MODULE_START = re.compile(r"^module\s+(\S+)\s*\(")
PORT_LINE = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([A-Za-z_]\w*)\s*;")
INSTANCE_START = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}


class Module:
    def __init__(self, name, path):
        self.name = name
        self.path = path
        self.ports = []
        self.instances = []


def read_netlist(path):
    modules = {}
    module = None
    for line in Path(path).read_text().splitlines():
        if match := MODULE_START.match(line):
            module = Module(match[1], path)
            modules[module.name] = module
        elif line.startswith("endmodule"):
            module = None
        elif module is None:
            continue
        elif match := PORT_LINE.match(line):
            width = abs(int(match[2]) - int(match[3])) + 1 if match[2] else 1
            module.ports.append((match[1], match[4], width))
        elif (match := INSTANCE_START.match(line)) and match[1] not in KEYWORDS:
            module.instances.append((match[1], plain_name(match[2]).strip()))
    if not modules:
        raise CheckError(f"{path}: no module")
    return modules


# With zero delays, a register on the bare clock takes its new value before a register behind a clock gate or a
# clock buffer has sampled it, and a bit is lost. The run-time copy of the cell models gives every register and
# latch output 0.1 ns.
def delayed_cells(kit_path, copy_path):
    text, count = re.subn(r"^(\s*)buf \((Q|Q_N), ", r"\1buf #(0.1) (\2, ", Path(kit_path).read_text(),
                          flags=re.MULTILINE)
    if count == 0:
        raise CheckError(f"{kit_path}: no register output found to delay")
    Path(copy_path).write_text(text)
    return set(re.findall(r"^\s*module\s+(\w+)", text, re.MULTILINE))


# Macros are empty modules with the kit model's ports: no chain passes through them.
def macro_stub(name, model_dir):
    model = Path(model_dir) / f"{name}.v"
    if not model.exists():
        raise CheckError(f"no model for {name} in {model_dir}")
    text = model.read_text()
    start = re.search(rf"^module\s+{name}\b", text, re.MULTILINE)
    end = re.search(r"^\s*`ifdef", text[start.end():], re.MULTILINE) if start else None
    if not start or not end:
        raise CheckError(f"{model}: port list not found")
    return text[start.start():start.end() + end.start()] + "endmodule\n"


# ----------------------------------------------------------------
# Broken link for the failure case
# ----------------------------------------------------------------
# The scan input of register N+1 is moved to the scan input of register N, so that register N leaves the chain.
def break_link(netlist_path, module_name, elements, register, output_path):
    flops = [name for kind, name, _edge in elements if kind == "flop"]
    if not 0 < register < len(flops) - 1:
        raise CheckError(f"register {register} is not inside a chain of {len(flops)}")
    lines = Path(netlist_path).read_text().splitlines(keepends=True)
    blocks = {}
    module = None
    start = None
    for number, line in enumerate(lines):
        if match := MODULE_START.match(line):
            module = match[1]
        if module != module_name:
            continue
        if start is None and (match := INSTANCE_START.match(line)) and match[1] not in KEYWORDS:
            start = number
            name = plain_name(match[2]).strip()
        if start is not None and line.rstrip().endswith(");"):
            blocks[name] = (start, number)
            start = None

    def scan_pin(name):
        if name not in blocks:
            raise CheckError(f"register {name} not found in {netlist_path}")
        first, last = blocks[name]
        text = "".join(lines[first:last + 1])
        match = re.search(r"\.SCD\(([^()]*)\)", text)
        if not match:
            raise CheckError(f"register {name} has no SCD connection")
        return first, last, text, match

    _first, _last, _text, bypassed = scan_pin(flops[register])
    first, last, text, following = scan_pin(flops[register + 1])
    text = text[:following.start(1)] + bypassed[1] + text[following.end(1):]
    lines[first:last + 1] = [text]
    Path(output_path).write_text("".join(lines))
    return flops[register], flops[register + 1]


# ----------------------------------------------------------------
# Testbench
# ----------------------------------------------------------------
def bit_select(name, width, columns):
    if width == 1:
        return f"{name}[{columns[0]}]"
    return "{" + ", ".join(f"{name}[{column}]" for column in reversed(columns)) + "}"


def write_testbench(path, top, ports, clocks, held_high, scan_columns, chain_count, cycles):
    lines = [
        "// Generated by scripts/scan_shift/scan_shift.py",
        "`timescale 1ns/10ps",
        "module scan_shift_tb;",
        f"  localparam int CYCLES = {cycles};",
        f"  localparam int CHAINS = {chain_count};",
        "",
        "  reg [CHAINS-1:0] pattern [0:CYCLES-1];",
        "  reg [CHAINS-1:0] chain_in;",
        "  wire [CHAINS-1:0] chain_out;",
        "  reg scan_clock;",
        "  integer cycle;",
        "  integer log;",
        "",
        f"  {top} dut (",
    ]
    connections = []
    for direction, name, width in ports:
        if name in scan_columns:
            value = bit_select("chain_in" if direction == "input" else "chain_out", width, scan_columns[name])
        elif direction != "input":
            value = ""
        elif name in clocks:
            value = "{" + f"{width}{{scan_clock}}" + "}"
        elif name in held_high:
            value = f"{{{width}{{1'b1}}}}"
        else:
            value = f"{width}'b0"
        connections.append(f"    .{name} ({value})")
    lines.append(",\n".join(connections))
    lines += [
        "  );",
        "",
        "  initial begin",
        '    $readmemb("patterns.mem", pattern);',
        '    log = $fopen("observed.txt", "w");',
        "    scan_clock = 1'b0;",
        "    chain_in = '0;",
        f"    #({PERIOD_NS / 2});",
        "    for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin",
        "      scan_clock = 1'b1;",
        f"      #({LAUNCH_NS}) chain_in = pattern[cycle];",
        f"      #({PERIOD_NS / 2 - LAUNCH_NS}) scan_clock = 1'b0;",
        f"      #({SAMPLE_NS - PERIOD_NS / 2}) $fdisplay(log, \"%b\", chain_out);",
        f"      #({PERIOD_NS - SAMPLE_NS});",
        "    end",
        "    $fclose(log);",
        "    $finish;",
        "  end",
        "",
        "endmodule",
        "",
    ]
    Path(path).write_text("\n".join(lines))


# ----------------------------------------------------------------
# Main
# ----------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Shift patterns through every scan chain of a gate netlist.")
    parser.add_argument("--netlist", action="append", required=True, help="netlist, repeated for each level")
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", action="append", required=True, metavar="IN,OUT,LIST,MODULE",
                        help="scan ports, chain list and the module whose registers it lists")
    parser.add_argument("--clocks", required=True, help="clock ports, driven by the scan clock")
    parser.add_argument("--high", required=True, help="ports held at 1 (resets, scan_en, test_mode)")
    parser.add_argument("--cells", required=True, help="standard-cell models")
    parser.add_argument("--primitives", required=True, help="UDPs of the cell models")
    parser.add_argument("--macros", required=True, help="folder of the macro models")
    parser.add_argument("--out", required=True)
    parser.add_argument("--break-case", help="failure case: bypass one register of one chain")
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    started = time.time()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    # Netlists and chain lists
    modules = {}
    for path in args.netlist:
        modules.update(read_netlist(path))
    if args.top not in modules:
        raise CheckError(f"module {args.top} is in none of the netlists")
    top = modules[args.top]

    groups = []
    lists = {}
    for text in args.chains:
        fields = text.split(",")
        if len(fields) != 4:
            raise CheckError(f"--chains {text}: IN,OUT,LIST,MODULE expected")
        scan_in, scan_out, list_path, module = fields
        if list_path not in lists:
            lists[list_path] = (module, read_chain_list(list_path))
        groups.append((scan_in, scan_out, list_path))

    # Every scan register of a module is listed exactly once
    for module_name in sorted({module for module, _chains in lists.values()}):
        if module_name not in modules:
            raise CheckError(f"module {module_name} is in none of the netlists")
        in_netlist = [name for master, name in modules[module_name].instances if SCAN_MASTER.match(master)]
        listed = [name for module, chains in lists.values() if module == module_name
                  for elements in chains for kind, name, _edge in elements if kind == "flop"]
        repeated = [name for name, count in Counter(listed).items() if count > 1]
        missing = sorted(set(in_netlist) - set(listed))
        unknown = sorted(set(listed) - set(in_netlist))
        for label, names in (("listed twice", repeated), ("in no chain", missing), ("not in the netlist", unknown)):
            if names:
                raise CheckError(f"{module_name}: {len(names)} scan registers {label}, first {sorted(names)[0]}")
        say(f"{module_name}: {len(in_netlist)} scan registers, each in one chain")

    # Failure case
    netlists = list(args.netlist)
    if args.break_case:
        case = {}
        for line in Path(args.break_case).read_text().splitlines():
            if line.strip() and not line.startswith("#"):
                key, value = line.split()
                case[key] = value
        match = re.fullmatch(r"(\w+)\[(\d+)\]", case["chain"])
        if not match:
            raise CheckError(f"{args.break_case}: chain {case['chain']} is not PORT[INDEX]")
        scan_out, chain = match[1], int(match[2])
        list_path = next((group[2] for group in groups if group[1] == scan_out), None)
        if list_path is None:
            raise CheckError(f"{args.break_case}: no chain group drives {scan_out}")
        module_name, chains = lists[list_path]
        source = modules[module_name].path
        broken = out / f"broken_{Path(source).name}"
        bypassed, following = break_link(source, module_name, chains[chain], int(case["bypass"]), broken)
        netlists[netlists.index(source)] = str(broken)
        say(f"failure case: {case['chain']} bypasses {bypassed}, so {following} takes its predecessor's bit")

    # Scan ports
    port_width = {name: width for _direction, name, width in top.ports}
    scan_columns = {}
    report_rows = []
    column = 0
    for scan_in, scan_out, list_path in groups:
        chains = lists[list_path][1]
        for port in (scan_in, scan_out):
            if port not in port_width:
                raise CheckError(f"{args.top} has no port {port}")
            if port_width[port] != len(chains):
                raise CheckError(f"{port} has {port_width[port]} bits for {len(chains)} chains in {list_path}")
        columns = list(range(column, column + len(chains)))
        scan_columns[scan_in] = columns
        scan_columns[scan_out] = columns
        for index, elements in enumerate(chains):
            length = sum(1 for element in elements if element[0] == "flop")
            lockups = sum(1 for element in elements if element[0] == "lockup")
            report_rows.append((f"{scan_out}[{index}]", length, lockups, shift_latency(elements)))
        column += len(chains)
    for name in args.clocks.split(",") + args.high.split(","):
        if name not in port_width:
            raise CheckError(f"{args.top} has no port {name}")

    # Patterns: 0011, then random bits, longer than the longest chain
    chain_count = column
    longest = max(row[3] for row in report_rows)
    pattern_length = longest + PATTERN_EXTRA
    cycles = longest + pattern_length
    generator = random.Random(args.seed)
    patterns = []
    for _chain in range(chain_count):
        bits = [0, 0, 1, 1] + [generator.randint(0, 1) for _ in range(pattern_length - 4)]
        patterns.append(bits + [0] * (cycles - pattern_length))
    with open(out / "patterns.mem", "w") as memory:
        for cycle in range(cycles):
            memory.write("".join(str(patterns[chain][cycle]) for chain in reversed(range(chain_count))) + "\n")

    # Cell models and macro stubs
    known = delayed_cells(args.cells, out / "cells_delayed.v")
    defined = set(modules)
    stubs = []
    for module in modules.values():
        for master, _name in module.instances:
            if master not in known and master not in defined and master not in stubs:
                stubs.append(master)
    (out / "macro_stubs.v").write_text("".join(macro_stub(name, args.macros) for name in stubs))

    write_testbench(out / "scan_shift_tb.sv", args.top, top.ports, set(args.clocks.split(",")),
                    set(args.high.split(",")), scan_columns, chain_count, cycles)

    # Compile and run
    compile_command = ["iverilog", "-g2012", "-o", "scan_shift.vvp", "-s", "scan_shift_tb", "scan_shift_tb.sv",
                       "macro_stubs.v"] + [str(Path(path).resolve()) for path in netlists] + \
                      ["cells_delayed.v", str(Path(args.primitives).resolve())]
    for command, log in ((compile_command, "compile.log"), (["vvp", "-n", "scan_shift.vvp"], "simulate.log")):
        step_start = time.time()
        try:
            result = subprocess.run(command, cwd=out, capture_output=True, text=True, timeout=args.timeout)
        except subprocess.TimeoutExpired:
            raise CheckError(f"{command[0]} ran past {args.timeout} s")
        (out / log).write_text(result.stdout + result.stderr)
        if result.returncode != 0:
            raise CheckError(f"{command[0]} failed, see {out / log}")
        for line in (result.stdout + result.stderr).splitlines():
            if not any(re.search(allowed, line) for allowed in EXPECTED_MESSAGES):
                raise CheckError(f"{command[0]}: unexpected message, see {out / log}: {line}")
        say(f"{command[0]}: {time.time() - step_start:.1f} s")

    # Compare
    observed = (out / "observed.txt").read_text().split()
    if len(observed) != cycles or any(len(line) != chain_count for line in observed):
        raise CheckError(f"observed.txt holds {len(observed)} samples, {cycles} expected")
    failures = 0
    say(f"{chain_count} chains, pattern of {pattern_length} bits, {cycles} shift cycles at {1000 / PERIOD_NS:.0f} MHz")
    say(f"{'chain':<20} {'length':>6} {'lockups':>7} {'cycles':>6}  result")
    for chain, (label, length, lockups, latency) in enumerate(report_rows):
        position = chain_count - 1 - chain
        seen = [observed[cycle][position] for cycle in range(latency, latency + pattern_length)]
        unknown = sum(1 for bit in seen if bit not in "01")
        wrong = [cycle for cycle, bit in enumerate(seen) if bit in "01" and int(bit) != patterns[chain][cycle]]
        if unknown or wrong:
            failures += 1
            first = min([cycle for cycle, bit in enumerate(seen) if bit not in "01"] + wrong)
            result = f"FAIL: {len(wrong)} wrong and {unknown} unknown bits, first at pattern bit {first}"
        else:
            result = "pass"
        say(f"{label:<20} {length:>6} {lockups:>7} {latency:>6}  {result}")
    say(f"scan shift: {chain_count - failures} of {chain_count} chains pass in {time.time() - started:.0f} s")
    (out / "report.txt").write_text("\n".join(REPORT) + "\n")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, OSError, KeyError, ValueError) as error:
        print(f"scan shift: ERROR: {error}")
        sys.exit(2)
