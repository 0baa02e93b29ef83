#!/usr/bin/env python3
import argparse
import os
import pathlib
import re
import subprocess
import sys

HERE = pathlib.Path(__file__).resolve().parent
BUFFER_CELLS = re.compile(r"^(BUF|HB\d|CKBUF)")
INVERTER_CELLS = re.compile(r"^(INV|CKINV)")
SCAN_CELLS = re.compile(r"^SDF")


def fail(message):
    print(f"scan shift: {message}")
    print("CHECK FAIL")
    sys.exit(1)


# NETLIST READING
def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        text = text[1:]
    return text.strip()


def net_list(expression):
    expression = expression.strip()
    if expression.startswith("{"):
        return [net_name(part) for part in expression[1:-1].split(",")]
    return [net_name(expression)]


def bus_bits(declaration):
    """Each port of an 'input [11:0] scan_in, x' declaration, bit by bit."""
    match = re.match(r"\s*(?:reg|wire)?\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)", declaration, re.S)
    names = [net_name(name) for name in match.group(4).split(",") if name.strip()]
    if not match.group(1):
        return names
    high, low = int(match.group(2)), int(match.group(3))
    step = -1 if high >= low else 1
    return [f"{name}[{bit}]" for name in names for bit in range(high, low + step, step)]


def read_modules(path):
    """Modules of a structural Verilog file: ports with directions, and instances with pin connections."""
    text = pathlib.Path(path).read_text()
    text = re.sub(r"//[^\n]*", "", re.sub(r"/\*.*?\*/", "", text, flags=re.S))
    modules = {}
    for name, header, body in re.findall(r"\bmodule\s+(\S+)\s*\((.*?)\)\s*;(.*?)\bendmodule", text, re.S):
        module = {"inputs": [], "outputs": [], "instances": {}, "assigns": []}
        # Ports declared in the header (ANSI) or in the body
        for direction, declaration in re.findall(r"\b(input|output)\b([^;]*?)(?=\binput\b|\boutput\b|$)", header, re.S):
            module[direction + "s"] += bus_bits(declaration.rstrip(", \n"))
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            word = statement.split()[0]
            if word in ("input", "output"):
                module[word + "s"] += bus_bits(statement[len(word):])
            elif word == "assign":
                left, right = statement[len(word):].split("=", 1)
                module["assigns"].append((net_name(left), net_name(right)))
            elif word in ("wire", "reg", "inout", "supply0", "supply1", "always", "initial"):
                continue
            else:
                found = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
                if not found:
                    continue
                cell, instance, pins = found.groups()
                connections = {pin: net_list(nets) for pin, nets in re.findall(r"\.(\w+)\s*\(([^()]*)\)", pins)}
                module["instances"][net_name(instance)] = (cell, connections)
        modules[name] = module
    return modules


def pin_bits(pin, nets):
    """Pin bit names for a connection: a bus pin given as a concatenation runs from its top bit down."""
    if len(nets) == 1:
        return [(pin, nets[0])]
    return [(f"{pin}[{len(nets) - 1 - index}]", net) for index, net in enumerate(nets)]


# CHAIN TRACING
def read_chains(path):
    chains = {}
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        fields = line.split()
        if not fields:
            continue
        if len(fields) != 4 or not fields[0].isdigit() or not fields[2].isdigit():
            fail(f"{path}:{number}: cannot read '{line}'")
        chain, clock, position, instance = int(fields[0]), fields[1], int(fields[2]), fields[3].replace("\\", "")
        chains.setdefault(chain, {"clock": clock, "flops": {}})["flops"][position] = instance
    for chain, entry in chains.items():
        positions = sorted(entry["flops"])
        if positions != list(range(len(positions))):
            fail(f"chain {chain} in {path} has positions missing")
        entry["flops"] = [entry["flops"][position] for position in positions]
    return chains


def trace_level(design, modules, chains, directions, summaries):
    """Walks every chain of design back from scan_out to scan_in. Returns {chain: (length, inversions)}."""
    module = modules[design]
    drivers = {}
    for port in module["inputs"]:
        drivers[port] = ("port", port)
    for left, right in module["assigns"]:
        drivers[left] = ("assign", right)
    for instance, (cell, connections) in module["instances"].items():
        outputs = directions.get(cell)
        if outputs is None and not connections:
            continue
        if outputs is None:
            fail(f"no model gives the pins of {cell} ({instance})")
        for pin, nets in connections.items():
            for bit, net in pin_bits(pin, nets):
                if bit in outputs:
                    drivers[net] = (instance, bit)

    result = {}
    traced = set()
    scan_outputs = [port for port in module["outputs"] if re.fullmatch(r"scan_out\[\d+\]", port)]
    if not scan_outputs:
        fail(f"{design} has no scan_out port")
    for port in scan_outputs:
        chain = int(port[len("scan_out["):-1])
        listed = chains.get(chain, {"flops": []})["flops"]
        position = len(listed) - 1
        length = 0
        inversions = 0
        net = port
        for step in range(200000):
            driver = drivers.get(net)
            if driver is None:
                fail(f"chain {chain}: net {net} has no driver")
            source, pin = driver
            if source == "port":
                if pin != f"scan_in[{chain}]":
                    fail(f"chain {chain} starts at port {pin}, not at scan_in[{chain}]")
                break
            if source == "assign":
                net = pin
                continue
            cell, connections = module["instances"][source]
            if SCAN_CELLS.match(cell) and pin == "QN":
                if position < 0 or listed[position] != source:
                    expected = listed[position] if position >= 0 else "scan_in"
                    fail(f"chain {chain}: found {source} where the chain file has {expected}")
                traced.add(source)
                position -= 1
                length += 1
                inversions += 1
                net = connections["SI"][0]
            elif BUFFER_CELLS.match(cell):
                net = connections["A"][0]
            elif INVERTER_CELLS.match(cell):
                inversions += 1
                net = connections["A"][0]
            elif cell in summaries and pin.startswith("scan_out["):
                inner = int(pin[len("scan_out["):-1])
                inner_length, inner_inversions = summaries[cell][inner]
                length += inner_length
                inversions += inner_inversions
                bits = dict(pin_bits("scan_in", connections["scan_in"]))
                net = bits[f"scan_in[{inner}]"]
            else:
                fail(f"chain {chain}: {cell} {source} pin {pin} stands on the scan path")
        else:
            fail(f"chain {chain}: no end found")
        if position != -1:
            fail(f"chain {chain}: {position + 1} flops of the chain file are not on it")
        result[chain] = (length, inversions % 2)

    scan_flops = {name for name, (cell, _) in module["instances"].items() if SCAN_CELLS.match(cell)}
    if scan_flops != traced:
        fail(f"{design}: {len(scan_flops - traced)} scan flops are on no chain")
    listed_chains = set(chains) - set(result)
    if listed_chains:
        fail(f"{design}: chains {sorted(listed_chains)} of the chain file end at no scan_out port")
    return result


def read_directions(paths):
    directions = {}
    for path in paths:
        for name, module in read_modules(path).items():
            directions[name] = set(module["outputs"])
    return directions


# MAIN
parser = argparse.ArgumentParser()
parser.add_argument("--design", required=True)
parser.add_argument("--level", action="append", nargs=3, metavar=("DESIGN", "NETLIST", "CHAINS"), required=True,
                    help="each level from the lowest up; the last is the design simulated")
parser.add_argument("--models", nargs="+", required=True, help="macro models")
parser.add_argument("--libs", nargs="+", required=True, help="cell libraries, for the cells' functions")
parser.add_argument("--build", required=True)
parser.add_argument("--threads", default="4")
arguments = parser.parse_args()

for path in [item for level in arguments.level for item in level[1:]] + arguments.models + arguments.libs:
    if not os.path.isfile(path):
        fail(f"missing input {path}")
build = pathlib.Path(arguments.build)
build.mkdir(parents=True, exist_ok=True)

# Cell models from Liberty. They leave out the clock gate, which has its own model beside this script.
cells = build / "cells.v"
reads = " ".join(f"read_liberty -ignore_miss_func {lib};" for lib in arguments.libs)
run = subprocess.run(["yosys", "-q", "-p", f"{reads} write_verilog -noattr {cells}"],
                     stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
if run.returncode != 0 or not cells.is_file():
    fail("cell models not written:\n" + run.stdout[-2000:])
clock_gate = HERE / "scan_clock_gate.v"
directions = read_directions([cells, clock_gate] + arguments.models)

# Taps and fill have no pins and no model, and get an empty one
summaries = {}
netlists = []
physical = set()
for design, netlist, chain_file in arguments.level:
    modules = read_modules(netlist)
    if design not in modules:
        fail(f"{netlist} has no module {design}")
    for name, module in modules.items():
        directions[name] = set(module["outputs"])
    for cell, connections in modules[design]["instances"].values():
        if cell not in directions and not connections:
            physical.add(cell)
    summaries[design] = trace_level(design, modules, read_chains(chain_file), directions, summaries)
    netlists.append(netlist)
empty = build / "physical_cells.v"
empty.write_text("".join(f"module {cell}();\nendmodule\n" for cell in sorted(physical)))
if arguments.level[-1][0] != arguments.design:
    fail(f"the last level is {arguments.level[-1][0]}, not {arguments.design}")

chains = summaries[arguments.design]
count = max(chains) + 1
if sorted(chains) != list(range(count)):
    fail(f"scan_out ports {sorted(chains)} are not numbered from 0")
longest = max(length for length, _ in chains.values())
for chain in sorted(chains):
    length, inverted = chains[chain]
    print(f"chain {chain}: {length} flops, {'inverting' if inverted else 'not inverting'}")
expect = build / "chains.hex"
expect.write_text("".join(f"{(chains[chain][1] << 16) | chains[chain][0]:05x}\n" for chain in range(count)))

# SIMULATION
# Both clocks run at 10 ns with scan_en high. The bench compares every bit that has passed a whole chain.
cycles = 2 * longest + 64
two_clocks = "pclk" in read_modules(arguments.level[-1][1])[arguments.design]["inputs"]
command = ["verilator", "--binary", "--timing", "-j", arguments.threads, "--top-module", "scan_shift_tb",
           "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-PINMISSING", "-Wno-LATCH", "-Wno-MULTIDRIVEN",
           "-Mdir", str(build / "obj"), "-o", "scan_shift",
           f"-DSCAN_DESIGN={arguments.design}", f"-DSCAN_CHAINS={count}", f"-DSCAN_CYCLES={cycles}",
           f"-DSCAN_EXPECT=\"{expect}\""]
if two_clocks:
    command.append("-DSCAN_PCLK")
command += [str(HERE / "scan_shift_tb.sv"), str(clock_gate), str(cells), str(empty)] + arguments.models + netlists
with open(build / "verilate.log", "w") as log:
    if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
        fail(f"Verilator failed, see {build / 'verilate.log'}")
with open(build / "run.log", "w") as log:
    run = subprocess.run([str(build / "obj" / "scan_shift")], stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                         text=True)
    log.write(run.stdout)
result = re.search(r"^scan shift: (\d+) mismatches in (\d+) checks$", run.stdout, re.M)
if not result:
    fail(f"the bench gave no result, see {build / 'run.log'}")
for line in run.stdout.splitlines():
    if line.startswith("scan shift: chain"):
        print(line)
mismatches, checks = int(result.group(1)), int(result.group(2))

print(f"FIGURE scan_chains {count}")
print(f"FIGURE scan_flops {sum(length for length, _ in chains.values())}")
print(f"FIGURE scan_longest_chain {longest}")
print(f"FIGURE scan_shift_cycles {cycles}")
print(f"FIGURE scan_checked_bits {checks}")
print(f"FIGURE scan_mismatches {mismatches}")
passed = run.returncode == 0 and mismatches == 0 and checks > 0 and longest <= 600
print("CHECK PASS" if passed else "CHECK FAIL")
sys.exit(0 if passed else 1)
