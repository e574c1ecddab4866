#!/usr/bin/env python3
"""Copy a flat netlist with some ports of its top module turned into plain wires."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True, help="port to drop, repeatable")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()

    header = re.search(r"\bmodule\s+" + re.escape(args.top) + r"\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"drop_ports: module {args.top} not found in {args.netlist}")
    ports = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in args.port if port not in ports]
    if missing:
        sys.exit(f"drop_ports: {args.top} has no port {' '.join(missing)}")
    kept = [name for name in ports if name not in args.port]
    body_start = header.end()
    end = text.find("endmodule", body_start)
    body = text[body_start:end]

    # The declaration of each dropped port becomes a wire of the same range.
    for port in args.port:
        declaration = re.compile(r"^(\s*)(input|output|inout)(\s+(?:wire\s+)?(\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        body, count = declaration.subn(lambda match: f"{match.group(1)}wire {match.group(4) or ''}{port};", body, count=1)
        if count != 1:
            sys.exit(f"drop_ports: no declaration of {port}")

    new_header = f"module {args.top} (" + ",\n    ".join(kept) + ");"
    with open(args.output, "w") as handle:
        handle.write(text[:header.start()] + new_header + body + text[end:])


if __name__ == "__main__":
    main()
