#!/usr/bin/env python3

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Copy a flat netlist with outputs of its top turned into wires.")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()

    header = re.search(r"\bmodule\s+\\?" + re.escape(args.top) + r"\s*\((.*?)\)\s*;", text, re.S)
    if not header:
        sys.exit(f"equiv_drop_outputs: no module {args.top} in {args.netlist}")

    # PORT LIST
    names = [name.strip() for name in header.group(1).split(",")]
    kept = [name for name in names if name not in args.port]
    missing = set(args.port) - set(names)
    if missing:
        sys.exit(f"equiv_drop_outputs: {args.top} has no port {' '.join(sorted(missing))}")
    new_header = f"module {args.top}({', '.join(kept)});"

    # DECLARATIONS
    # A port that is also declared as a wire keeps that line, else its output line becomes one
    body_start = header.end()
    body_end = text.find("endmodule", body_start)
    body = text[body_start:body_end]
    for port in args.port:
        name = re.escape(port)
        output_line = re.compile(r"^(\s*)output(\s+wire)?(\s*\[[^\]]+\])?\s*\\?" + name + r"\s*;[ \t]*\n", re.M)
        found = output_line.search(body)
        if not found:
            sys.exit(f"equiv_drop_outputs: {port} is not declared as an output of {args.top}")
        wire_line = re.compile(r"^\s*wire(\s*\[[^\]]+\])?\s*\\?" + name + r"\s*;", re.M)
        if wire_line.search(body):
            replacement = ""
        else:
            replacement = f"{found.group(1)}wire{found.group(3) or ''} {port};\n"
        body = body[:found.start()] + replacement + body[found.end():]

    with open(args.output, "w") as result:
        result.write(text[:header.start()] + new_header + body + text[body_end:])

    print(f"equiv_drop_outputs: {args.top} without {' '.join(args.port)}, written to {args.output}")


if __name__ == "__main__":
    main()
