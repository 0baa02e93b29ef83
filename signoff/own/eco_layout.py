#!/usr/bin/env python3
import argparse
import os
import re
import sys

PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG)")
FEATURE = re.compile(r"^m_feat_")
CELL_BUDGET = 1500
EAST_SPAN_UM = (284.0, 314.0)
EAST_LAYERS = {"M4", "M6"}


def fail(message):
    print(message)
    print("CHECK FAIL")
    sys.exit(1)


def unescape(name):
    return name.replace("\\", "")


# DEF READING
def read_def(path, nets=False):
    """Die, components, pins and, if asked, the clock pins of every net of a routed DEF."""
    if not os.path.isfile(path):
        fail(f"missing input {path}")
    layout = {"die": None, "units": None, "cells": {}, "pins": {}, "nets": {}, "tracks": {}}
    section = None
    statement = []
    collecting = False
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "DIEAREA":
                    layout["die"] = tuple(int(value) for value in re.findall(r"-?\d+", line))
                elif words[0] == "UNITS":
                    layout["units"] = int(words[3])
                elif words[0] == "TRACKS":
                    axis, origin, count, step, layer = words[1], int(words[2]), int(words[4]), int(words[6]), words[8]
                    layout["tracks"].setdefault((axis, layer), set()).add((origin, count, step))
                elif words[0] in ("COMPONENTS", "PINS") or (nets and words[0] == "NETS"):
                    section = words[0]
                continue
            if words[0] == "END" and words[1:2] == [section]:
                section = None
                continue
            # Only the head of a net, up to its first '+', names its pins
            if words[0] == "-":
                statement = [line]
                collecting = not (section == "NETS" and "+" in line)
            elif collecting:
                if section == "NETS" and words[0] == "+":
                    collecting = False
                else:
                    statement.append(line)
            if line.rstrip().endswith(";") and statement:
                store(layout, section, statement)
                statement = []
                collecting = False
    if layout["die"] is None or len(layout["die"]) != 4 or not layout["cells"] or not layout["pins"]:
        fail(f"{path}: no die area, components or pins read")
    if nets and not layout["nets"]:
        fail(f"{path}: no nets read")
    return layout


def store(layout, section, statement):
    text = " ".join(statement)
    if section == "COMPONENTS":
        found = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", text)
        if not found:
            if re.match(r"\s*-\s+\S+\s+\S+", text):
                fail(f"component without a place: {text.strip()[:120]}")
            return
        name, master, x, y, orient = found.groups()
        layout["cells"][unescape(name)] = (master, int(x), int(y), orient)
    elif section == "PINS":
        name = re.match(r"\s*-\s+(\S+)", text).group(1)
        shapes = re.findall(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
        place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", text)
        if "+ SPECIAL" in text:
            return
        if not shapes or not place:
            fail(f"pin {name} has no shape or place")
        layout["pins"][unescape(name)] = (tuple(shapes), int(place.group(1)), int(place.group(2)), place.group(3))
    elif section == "NETS":
        name = re.match(r"\s*-\s+(\S+)", text).group(1)
        head = text.split("+")[0]
        layout["nets"][unescape(name)] = [(unescape(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]


def edge(layout, x, y):
    x0, y0, x1, y1 = layout["die"]
    sides = [side for side, on in (("west", x == x0), ("east", x == x1), ("south", y == y0), ("north", y == y1)) if on]
    return sides[0] if len(sides) == 1 else "inside"


def pin_edge(layout, pin):
    """The die edge that a pin's shape touches."""
    shapes, x, y, orient = pin
    x0, y0, x1, y1 = layout["die"]
    touched = set()
    for _, left, bottom, right, top in shapes:
        box = (x + int(left), y + int(bottom), x + int(right), y + int(top))
        touched |= {side for side, on in (("west", box[0] <= x0), ("south", box[1] <= y0),
                                          ("east", box[2] >= x1), ("north", box[3] >= y1)) if on}
    return touched.pop() if len(touched) == 1 else "inside"


# CELLS
def read_changes(path):
    if not os.path.isfile(path):
        fail(f"missing input {path}")
    listed = {kind: set() for kind in ("added", "removed", "resized", "moved")}
    for number, line in enumerate(open(path), 1):
        fields = line.split()
        if not fields:
            continue
        if fields[0] in listed and len(fields) >= 3:
            listed[fields[0]].add(unescape(fields[1]))
        elif fields[0] != "moved_port" or len(fields) != 7:
            fail(f"{path}:{number}: cannot read '{line.strip()}'")
    return listed


def check_cells(base, eco, changes):
    listed = read_changes(changes)
    base_cells = {name: cell for name, cell in base["cells"].items() if not PHYSICAL.match(cell[0])}
    eco_cells = {name: cell for name, cell in eco["cells"].items() if not PHYSICAL.match(cell[0])}
    kept = set(base_cells) & set(eco_cells)
    found = {
        "added": set(eco_cells) - set(base_cells),
        "removed": set(base_cells) - set(eco_cells),
        "resized": {name for name in kept if base_cells[name][0] != eco_cells[name][0]},
        "moved": {name for name in kept if base_cells[name][1:] != eco_cells[name][1:]},
    }
    passed = True
    for kind, names in found.items():
        print(f"FIGURE eco_cells_{kind} {len(names)}")
        for name in sorted(names)[:10]:
            print(f"  {kind} {name} {(eco_cells.get(name) or base_cells[name])[0]}")
        # The layouts must differ by exactly the ECO's own change list
        for name in sorted(names - listed[kind])[:10]:
            print(f"{kind} in the layout, not in the change list: {name}")
        for name in sorted(listed[kind] - names)[:10]:
            print(f"{kind} in the change list, not in the layout: {name}")
        if names != listed[kind]:
            passed = False
    changed = set().union(*found.values())
    print(f"FIGURE eco_cells_changed {len(changed)}")
    moved_macros = [name for name in found["moved"] | found["removed"] if base_cells[name][0] in ("vds_bank", "fakeram7_2048x39")]
    if moved_macros:
        print(f"macros moved or removed: {' '.join(sorted(moved_macros))}")
        passed = False
    if len(changed) > CELL_BUDGET:
        print(f"{len(changed)} cells added, removed, moved or resized at the top, over {CELL_BUDGET}")
        passed = False
    print("CHECK PASS" if passed else "CHECK FAIL")
    sys.exit(0 if passed else 1)


# NEW FLOPS
def read_chains(path):
    if not os.path.isfile(path):
        fail(f"missing input {path}")
    chained = {}
    for number, line in enumerate(open(path), 1):
        fields = line.split()
        if not fields:
            continue
        if len(fields) != 4 or not fields[0].isdigit() or not fields[2].isdigit():
            fail(f"{path}:{number}: cannot read '{line.strip()}'")
        chained[unescape(fields[3])] = int(fields[0])
    if not chained:
        fail(f"{path} lists no scan flop")
    return chained


def check_flops(base, eco, base_chains, eco_chains):
    chained_before = read_chains(base_chains)
    chained = read_chains(eco_chains)
    new_flops = sorted(name for name, cell in eco["cells"].items()
                       if name not in base["cells"] and SEQUENTIAL.match(cell[0]))
    print(f"FIGURE eco_new_flops {len(new_flops)}")
    if not new_flops:
        print("the ECO adds no flop, so none needs a clock leaf or a chain")
        print("CHECK PASS")
        return
    # A leaf is a net that clocked flops of the base layout
    base_flops = {name for name, cell in base["cells"].items() if SEQUENTIAL.match(cell[0])}
    leaves = {net for net, pins in base["nets"].items() if any(inst in base_flops and pin == "CLK" for inst, pin in pins)}
    clock_of = {inst: net for net, pins in eco["nets"].items() for inst, pin in pins if pin == "CLK"}
    passed = True
    for name in new_flops:
        leaf = clock_of.get(name)
        if leaf not in leaves:
            print(f"{name}: clock net {leaf} is no clock leaf of the base")
            passed = False
        if name not in chained:
            print(f"{name}: on no scan chain")
            passed = False
        elif chained[name] not in set(chained_before.values()):
            print(f"{name}: on chain {chained[name]}, which the base does not have")
            passed = False
        else:
            print(f"{name}: leaf {leaf}, chain {chained[name]}")
    print("CHECK PASS" if passed else "CHECK FAIL")
    sys.exit(0 if passed else 1)


# PINS
def shape_y(shape, orient):
    """Offset of a pin shape's centre line from the pin's place, in the pin's orientation."""
    _, left, bottom, right, top = (shape[0], *map(int, shape[1:]))
    across, along = (left + right) / 2, (bottom + top) / 2
    offsets = {"N": along, "FN": along, "S": -along, "FS": -along,
               "W": across, "FE": across, "E": -across, "FW": -across}
    if orient not in offsets:
        fail(f"pin orientation {orient} unknown")
    return offsets[orient]


def check_pins(base, eco):
    if set(base["pins"]) != set(eco["pins"]):
        fail(f"ports differ: {sorted(set(base['pins']) ^ set(eco['pins']))[:10]}")
    if base["die"] != eco["die"]:
        fail(f"die {eco['die']} differs from the base's {base['die']}")
    units = eco["units"] or 1000
    passed = True
    features = sorted(name for name in base["pins"] if FEATURE.match(name))
    if not features:
        fail("no feature stream pin found")
    for name in sorted(set(base["pins"]) - set(features)):
        if base["pins"][name][:3] != eco["pins"][name][:3]:
            print(f"{name} moved from {base['pins'][name][:3]} to {eco['pins'][name][:3]}")
            passed = False
    base_edges = {pin_edge(base, base["pins"][name]) for name in features}
    eco_edges = {pin_edge(eco, eco["pins"][name]) for name in features}
    print(f"feature pins: {len(features)}, base on {' '.join(sorted(base_edges))}, ECO on {' '.join(sorted(eco_edges))}")
    if base_edges != {"north"} or eco_edges != {"east"}:
        print("the feature pins must lie on the north edge in the base and on the east edge in the ECO")
        passed = False
    low, high = EAST_SPAN_UM
    outside = []
    off_track = []
    for name in features:
        shapes, x, y, orient = eco["pins"][name]
        layers = {shape[0] for shape in shapes}
        centres = {y + shape_y(shape, orient) for shape in shapes}
        if len(layers) != 1 or not layers <= EAST_LAYERS or len(centres) != 1:
            outside.append(f"{name} on {' '.join(sorted(layers))}")
            continue
        layer, centre = layers.pop(), centres.pop()
        if not low <= centre / units <= high:
            outside.append(f"{name} at y {centre / units:.3f} um")
        # The pin's centre line must be one of its layer's horizontal tracks
        grids = eco["tracks"].get(("Y", layer))
        if not grids:
            fail(f"the ECO's DEF has no horizontal tracks on {layer}")
        if not any(centre >= origin and (centre - origin) % step == 0 and (centre - origin) // step < count
                   for origin, count, step in grids):
            off_track.append(f"{name} at y {centre / units:.4f} um on {layer}")
    print(f"FIGURE eco_feature_pins_outside_span {len(outside)}")
    if outside:
        print(f"not a single M4 or M6 shape within y {low} to {high} um: {', '.join(outside[:10])}")
        passed = False
    print(f"FIGURE eco_feature_pins_off_track {len(off_track)}")
    if off_track:
        print(f"off the tracks of their layer: {', '.join(off_track[:10])}")
        passed = False
    # Walking the die's edge clockwise, the pins are met in the same order in both revisions
    base_order = sorted(features, key=lambda name: base["pins"][name][1])
    eco_order = sorted(features, key=lambda name: -eco["pins"][name][2])
    mismatches = [index for index, (a, b) in enumerate(zip(base_order, eco_order)) if a != b]
    print(f"FIGURE eco_pin_order_mismatches {len(mismatches)}")
    if mismatches:
        index = mismatches[0]
        print(f"position {index}: {base_order[index]} on the north edge, {eco_order[index]} on the east edge")
        passed = False
    print("CHECK PASS" if passed else "CHECK FAIL")
    sys.exit(0 if passed else 1)


# MAIN
parser = argparse.ArgumentParser()
parser.add_argument("check", choices=["cells", "flops", "pins"])
parser.add_argument("--base", required=True, help="the base's routed DEF")
parser.add_argument("--eco", required=True, help="the ECO's routed DEF")
parser.add_argument("--base-chains")
parser.add_argument("--eco-chains")
parser.add_argument("--changes", help="the ECO's change list")
arguments = parser.parse_args()

with_nets = arguments.check == "flops"
base_layout = read_def(arguments.base, with_nets)
eco_layout = read_def(arguments.eco, with_nets)
if arguments.check == "cells":
    if not arguments.changes:
        fail("the cell check needs --changes")
    check_cells(base_layout, eco_layout, arguments.changes)
elif arguments.check == "flops":
    if not arguments.base_chains or not arguments.eco_chains:
        fail("the flop check needs --base-chains and --eco-chains")
    check_flops(base_layout, eco_layout, arguments.base_chains, arguments.eco_chains)
else:
    check_pins(base_layout, eco_layout)
