#!/usr/bin/env python3
"""Port slack of the layout's last stage against sign-off's, by port group, as an RST table."""
import argparse
import csv
import fnmatch
import sys

GROUPS = {
    "manisa_vds": {
        "child": ["s_child_*"],
        "feature": ["m_feat_*"],
        "map": ["m_map_*"],
        "apb": ["paddr*", "psel", "penable", "pwrite", "pwdata*", "prdata*", "pready", "pslverr"],
    },
    "vds_bank": {
        "request": ["req_*"],
        "response": ["rsp_*"],
        "drain": ["drn_*"],
        "config": ["cfg_*"],
    },
}


def signoff_worst(path, groups):
    """Worst slack of each group in one sign-off timing table, from the worst path of each endpoint."""
    directions = {}
    rows = []
    with open(path) as table:
        for fields in csv.reader(table, delimiter="\t"):
            if fields[0] == "port":
                directions[fields[1]] = fields[2]
            elif fields[0] == "slack":
                rows.append(fields)
    if not directions or not rows:
        sys.exit(f"{path}: no port or slack rows")
    worst = {}
    for fields in rows:
        side, slack, end, start = fields[1], float(fields[4]) * 1000, fields[5], fields[6]
        for name, patterns in groups.items():
            hit = lambda pin, direction: directions.get(pin) == direction and any(
                fnmatch.fnmatchcase(pin, pattern) for pattern in patterns)
            if hit(start, "input") or hit(end, "output"):
                key = (name, side)
                worst[key] = min(worst.get(key, slack), slack)
    return worst


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True, choices=GROUPS)
    parser.add_argument("--layout", required=True, help="port_slack.tsv of the last stage")
    parser.add_argument("--signoff", required=True, help="sign-off output folder")
    args = parser.parse_args()

    groups = GROUPS[args.design]
    layout = {}
    with open(args.layout) as table:
        for row in csv.DictReader(table, delimiter="\t"):
            layout[row["group"]] = (float(row["setup_slow_ps"]), float(row["hold_fast_ps"]))
    slow = signoff_worst(f"{args.signoff}/timing/func/SS/sta.tsv", groups)
    fast = signoff_worst(f"{args.signoff}/timing/func/FF/sta.tsv", groups)

    header = ("group", "setup SS, layout", "setup SS, sign-off", "difference", "hold FF, layout",
              "hold FF, sign-off", "difference")
    lines = []
    for name in groups:
        if name not in layout or (name, "max") not in slow or (name, "min") not in fast:
            sys.exit(f"group {name} lacks a figure")
        setup, hold = layout[name]
        signoff_setup, signoff_hold = slow[(name, "max")], fast[(name, "min")]
        lines.append((name, f"{setup:+.1f}", f"{signoff_setup:+.1f}", f"{signoff_setup - setup:+.1f}",
                      f"{hold:+.1f}", f"{signoff_hold:+.1f}", f"{signoff_hold - hold:+.1f}"))
    widths = [max(len(row[i]) for row in [header] + lines) for i in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    print(rule)
    print(" ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip())
    print(rule)
    for row in lines:
        print(" ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    print(rule)


if __name__ == "__main__":
    main()
