#!/usr/bin/env python3
import argparse
import os
import re
import sys

SECTIONS = ("COMPONENTS", "PINS", "SPECIALNETS", "NETS")


def fail(message):
    print(message)
    print("CHECK FAIL")
    sys.exit(1)


def read_def(path):
    if not os.path.isfile(path):
        fail(f"missing input {path}")
    return open(path).read()


def section(text, name, path):
    """The span of a section's body and its statements by name, each statement with its semicolon."""
    found = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}\n", text, re.M | re.S)
    if not found:
        fail(f"{path}: no {name} section")
    statements = {}
    order = []
    for statement in re.findall(r"^[ \t]*- .*?;[ \t]*$", found.group(1), re.M | re.S):
        name_found = re.match(r"\s*-\s+(\S+)", statement)
        statements[name_found.group(1)] = statement
        order.append(name_found.group(1))
    return found.span(1), statements, order


def connections(statement):
    head = statement.split("+")[0]
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))


def wire_length(statement):
    """Length of a regular net's routed paths in database units, from the points of each path."""
    length = 0
    vias = 0
    for path in re.split(r"\bNEW\b|\+\s+(?:ROUTED|FIXED|COVER|NOSHIELD)\b", statement)[1:]:
        previous = None
        for point in re.finditer(r"RECT\s*\([^)]*\)|\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)|\b(VIA\w*|\w+_via\w*)\b", path):
            if point.group(3):
                vias += 1
                continue
            if point.group(1) is None:
                continue
            x, y = point.group(1), point.group(2)
            if previous is None:
                previous = (int(x), int(y))
                continue
            current = (previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y))
            length += abs(current[0] - previous[0]) + abs(current[1] - previous[1])
            previous = current
    return length, vias


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="routed DEF of the revision before the edit")
    parser.add_argument("--edited", required=True, help="DEF of the edit, the changed nets without wires")
    parser.add_argument("--routed", required=True, help="DEF of the routing session")
    parser.add_argument("--changes", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    changed = []
    if not os.path.isfile(args.changes):
        fail(f"missing input {args.changes}")
    for line in open(args.changes):
        words = line.split()
        if words and words[0] == "net":
            changed.append(words[1])
    if not changed:
        fail(f"{args.changes} lists no changed net")

    base = read_def(args.base)
    edited = read_def(args.edited)
    routed = read_def(args.routed)
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", base, re.M).group(1))

    # SPLICE
    # The routing session's wires of the changed nets go into the edit's DEF, in place of their unrouted entries
    span, edited_nets, order = section(edited, "NETS", args.edited)
    _, routed_nets, _ = section(routed, "NETS", args.routed)
    spliced_nets = dict(edited_nets)
    for name in changed:
        if name not in edited_nets or name not in routed_nets:
            fail(f"changed net {name} is not a regular net of both DEFs")
        if connections(routed_nets[name]) != connections(edited_nets[name]):
            fail(f"net {name} has other pins in the routing session")
        if "ROUTED" not in routed_nets[name]:
            fail(f"net {name} was not routed")
        spliced_nets[name] = routed_nets[name]
    body = "".join(spliced_nets[name] + "\n" for name in order)
    spliced = edited[:span[0]] + body + edited[span[1]:]
    with open(args.out, "w") as out:
        out.write(spliced)

    # COMPARISON WITH THE BASE
    # Cells, pins and power are as they were, and only the changed nets differ in connections or wires
    passed = True
    for name in SECTIONS:
        _, before, _ = section(base, name, args.base)
        _, after, _ = section(spliced, name, args.out)
        if set(before) != set(after):
            print(f"{name}: {len(set(before) ^ set(after))} entries only on one side")
            passed = False
        differing = sorted(entry for entry in set(before) & set(after) if before[entry] != after[entry])
        unexpected = [entry for entry in differing if name != "NETS" or entry not in changed]
        print(f"{name}: {len(after)} entries, {len(differing)} differ, {len(unexpected)} of them unexpected")
        for entry in unexpected[:10]:
            print(f"  {name} {entry} differs")
        if unexpected:
            passed = False
    _, before, _ = section(base, "NETS", args.base)
    total_before = total_after = 0
    for name in changed:
        length_before, vias_before = wire_length(before[name])
        length_after, vias_after = wire_length(spliced_nets[name])
        total_before += length_before
        total_after += length_after
        loads_before = len(connections(before[name])) - 1
        loads_after = len(connections(spliced_nets[name])) - 1
        print(f"net {name}: {loads_before} to {loads_after} loads, wire {length_before / units:.3f} um and {vias_before} vias "
              f"before, {length_after / units:.3f} um and {vias_after} vias after")
    print(f"changed nets: {len(changed)}, wire {total_before / units:.3f} um removed, {total_after / units:.3f} um added")
    print("CHECK PASS" if passed else "CHECK FAIL")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
