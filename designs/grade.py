#!/usr/bin/env python3
"""Writes the 1 GHz grade's design files from the 900 MHz ones, or with --check fails where they differ."""
import argparse
import json
import sys

GRADES = {
    "designs/vds_bank.json": "designs/vds_bank_1ghz.json",
    "design.json": "designs/manisa_vds_1ghz.json",
}
PERIOD_NS = 1.0
BASE_SDC = "constraints/clk_900mhz.sdc"
GRADE_SDC = "constraints/clk_1ghz.sdc"


def graded(source):
    with open(source) as text:
        design = json.load(text)
    clocks = [clock for clock in design["clocks"] if clock["port"] == "clk"]
    if len(clocks) != 1:
        sys.exit(f"{source}: {len(clocks)} entries for clk, not one")
    clocks[0]["period_ns"] = PERIOD_NS
    clocks[0]["target_ns"] = PERIOD_NS
    sdc = design["flow"]["sdc"]
    if sdc.count(BASE_SDC) != 1:
        sys.exit(f"{source}: flow.sdc names {BASE_SDC} {sdc.count(BASE_SDC)} times, not once")
    design["flow"]["sdc"] = [GRADE_SDC if name == BASE_SDC else name for name in sdc]
    return json.dumps(design, indent=2) + "\n"


parser = argparse.ArgumentParser()
parser.add_argument("--check", action="store_true")
arguments = parser.parse_args()

stale = []
for source, target in GRADES.items():
    text = graded(source)
    if arguments.check:
        try:
            with open(target) as committed:
                if committed.read() != text:
                    stale.append(target)
        except FileNotFoundError:
            stale.append(target)
    else:
        with open(target, "w") as written:
            written.write(text)
        print(f"{target} written from {source}")
if stale:
    sys.exit("differ from their 900 MHz sources: " + " ".join(stale))
if arguments.check:
    print("1 GHz design files match their 900 MHz sources")
