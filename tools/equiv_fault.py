#!/usr/bin/env python3

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}


def main():
    parser = argparse.ArgumentParser(description="Copy a netlist with one AND2 gate on a register's input cone made an OR2.")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--registers", required=True, help="start of the register names whose input cone is searched")
    parser.add_argument("--depth", type=int, default=4)
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()

    # NETLIST
    instances = {}
    driver_of = {}
    for match in INSTANCE.finditer(text):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        pins = dict(PIN.findall(body))
        instances[name] = (cell, pins, match)
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                driver_of[net] = name

    # SEARCH
    # Breadth first from the D pins of the named registers, so the gate sits close to a datapath register
    prefix = "\\" + args.registers
    registers = sorted(name for name, (cell, pins, _) in instances.items()
                       if name.startswith(prefix) and "D" in pins and re.match(r"S?DFF|SDF", cell))
    if not registers:
        sys.exit(f"equiv_fault: no register named {args.registers}* in {args.netlist}")
    chosen = None
    for register in registers:
        frontier = [instances[register][1]["D"]]
        seen = set()
        for _ in range(args.depth):
            following = []
            for net in frontier:
                gate = driver_of.get(net)
                if gate is None or gate in seen:
                    continue
                seen.add(gate)
                cell, pins, _ = instances[gate]
                if re.match(r"AND2x\d+_ASAP7_75t_", cell):
                    chosen = (register, gate)
                    break
                following.extend(net for pin, net in pins.items() if pin not in OUTPUT_PINS)
            if chosen or not following:
                break
            frontier = following
        if chosen:
            break
    if not chosen:
        sys.exit(f"equiv_fault: no AND2 gate within {args.depth} levels of {args.registers}*")

    # SWAP
    register, gate = chosen
    cell, pins, match = instances[gate]
    faulty = cell.replace("AND2", "OR2", 1)
    start = match.start(1)
    text = text[:start] + faulty + text[start + len(cell):]
    with open(args.output, "w") as result:
        result.write(text)

    print(f"equiv_fault: {gate.strip()} {cell} -> {faulty}, output {pins['Y']}, "
          f"in the input cone of {register.strip()}")


if __name__ == "__main__":
    main()
