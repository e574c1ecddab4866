#!/usr/bin/env python3
"""Check that each hand-off view exists and is not empty, and that the abstract's pins are the netlist's ports."""

import argparse
import os
import re
import sys


def netlist_ports(path, top):
    """Ports of the top module, one name a bit."""
    ports = set()
    inside = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:2] == ["module", top] or (words[:1] == ["module"] and words[1].startswith(top + "(")):
                inside = True
                continue
            if not inside:
                continue
            if words[:1] == ["endmodule"]:
                break
            match = re.match(r"\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s+)?([^;]+);", line)
            if not match:
                continue
            for name in match.group(4).split(","):
                name = name.strip().lstrip("\\")
                if match.group(2) is None:
                    ports.add(name)
                    continue
                high, low = int(match.group(2)), int(match.group(3))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports.add(f"{name}[{bit}]")
    return ports


def lef_pins(path):
    """Signal and supply pins of the abstract's one macro."""
    signals, supplies = set(), set()
    pin = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["PIN"]:
                pin, use = words[1], "SIGNAL"
            elif pin and words[:1] == ["USE"]:
                use = words[1].rstrip(";")
            elif pin and words[:2] == ["END", pin]:
                (supplies if use in ("POWER", "GROUND") else signals).add(pin)
                pin = None
    return signals, supplies


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("views", nargs="+", help="view files")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    arguments = parser.parse_args()

    failed = 0
    for path in arguments.views:
        size = os.path.getsize(path) if os.path.isfile(path) else None
        passed = bool(size)
        failed += not passed
        state = "missing" if size is None else f"{size} bytes"
        print(f"{'PASS' if passed else 'FAIL'}  {path}: {state}")

    if os.path.isfile(arguments.lef) and os.path.isfile(arguments.netlist):
        signals, supplies = lef_pins(arguments.lef)
        ports = netlist_ports(arguments.netlist, arguments.top)
        extra, missing = sorted(signals - ports), sorted(ports - signals)
        passed = ports and not extra and not missing and supplies
        failed += not passed
        print(f"{'PASS' if passed else 'FAIL'}  abstract pins: {len(signals)} signal and {len(supplies)} supply pins "
              f"against {len(ports)} netlist ports; {len(missing)} ports without a pin"
              + (f" ({', '.join(missing[:3])})" if missing else "")
              + f", {len(extra)} pins without a port" + (f" ({', '.join(extra[:3])})" if extra else ""))
    print(f"hand-off views: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
