#!/usr/bin/env python3
"""Copies a SPEF file without the nets named in a list, one name a line."""
import argparse
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("spef")
    parser.add_argument("names")
    parser.add_argument("output")
    args = parser.parse_args()

    names = set(open(args.names).read().split())
    index = {}
    left_out = set()
    in_map = False
    skipping = False
    with open(args.spef) as source, open(args.output, "w") as target:
        for line in source:
            if line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and line.startswith("*") and not line[1:2].isdigit():
                in_map = False
            if in_map and line[1:2].isdigit():
                key, name = line.split(None, 1)
                index[key] = name.strip()
            if line.startswith("*D_NET "):
                name = index.get(line.split()[1], line.split()[1])
                skipping = name in names
                if skipping:
                    left_out.add(name)
            if not skipping:
                target.write(line)
            elif line.startswith("*END"):
                skipping = False

    # Every named net must have been in the file, or the list and the file describe different layouts
    missing = sorted(names - left_out)
    if missing:
        sys.exit(f"{args.spef}: {len(missing)} named nets are not in the file, first {missing[0]}")
    print(f"{args.output}: {len(left_out)} nets left out")


if __name__ == "__main__":
    main()
