#!/usr/bin/env python3
"""Compare a revision's routed DEF with its base: clock tree cell for cell, and the cells changed."""

import argparse
import hashlib
import re
import sys
from collections import defaultdict

# Cells that pass the clock on, by master name, with their clock input and output pins.
TREE_CELLS = [
    (re.compile(r"^(BUF|CKBUF|HB)"), "A", "Y"),
    (re.compile(r"^(INV|CKINV)"), "A", "Y"),
    (re.compile(r"^ICG"), "CLK", "GCLK"),
]
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")


# DEF

def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "wiring": {}}
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in ("COMPONENTS", "PINS", "NETS"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            statement.extend(words)
            if statement[-1] != ";":
                continue
            if statement[0] == "-":
                parse_statement(design, section, statement)
            statement = []
    return design


def parse_statement(design, section, words):
    name = unescape(words[1])
    if section == "COMPONENTS":
        place = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                place = (int(words[index + 2]), int(words[index + 3]), words[index + 5])
        design["components"][name] = (words[2], place)
    elif section == "PINS":
        design["pins"][name] = " ".join(words[2:])
    elif section == "NETS":
        connections = []
        index = 2
        while index < len(words) and words[index] == "(":
            connections.append((unescape(words[index + 1]), words[index + 2]))
            index += 4
        design["nets"][name] = connections
        design["wiring"][name] = hashlib.sha1(" ".join(words[index:]).encode()).digest()


# CLOCK TREE

def tree_pins(master):
    for pattern, clock_in, clock_out in TREE_CELLS:
        if pattern.match(master):
            return clock_in, clock_out
    return None


def trace_tree(design, clock_port):
    """Cells of the tree from the clock port, and each sink pin with the tree cell that drives it."""
    pins_of = defaultdict(dict)
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            pins_of[instance][pin] = net
    start = design["pins"].get(clock_port)
    if start is None:
        raise SystemExit(f"no port {clock_port}")
    net = re.search(r"NET (\S+)", start)
    pending = [(net.group(1) if net else clock_port, "PIN " + clock_port)]
    cells, sinks, seen = {}, {}, set()
    while pending:
        net, driver = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for instance, pin in design["nets"].get(net, []):
            if instance == "PIN":
                continue
            master = design["components"].get(instance, ("?", None))[0]
            pins = tree_pins(master)
            if pins and pin == pins[0]:
                cells[instance] = design["components"][instance]
                output = pins_of[instance].get(pins[1])
                if output:
                    pending.append((output, instance))
            elif pins and pin == pins[1]:
                continue
            else:
                sinks[f"{instance}/{pin}"] = driver
    return cells, sinks


# CHECKS

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base")
    parser.add_argument("revision")
    parser.add_argument("--clock-port", default="clk")
    parser.add_argument("--macros", nargs="+", default=[], metavar="MASTER",
                        help="macro masters, which must not move and are not counted as standard cells")
    parser.add_argument("--max-changed-pct", type=float, default=2.0,
                        help="bound on standard cells added or moved, in percent of the base's")
    arguments = parser.parse_args()

    base = read_def(arguments.base)
    revision = read_def(arguments.revision)
    failed = []

    # Clock buffers and gates
    base_cells, base_sinks = trace_tree(base, arguments.clock_port)
    new_cells, new_sinks = trace_tree(revision, arguments.clock_port)
    missing = sorted(set(base_cells) - set(new_cells))
    added = sorted(set(new_cells) - set(base_cells))
    differing = sorted(name for name in set(base_cells) & set(new_cells) if base_cells[name] != new_cells[name])
    gates = sum(1 for master, _ in base_cells.values() if master.startswith("ICG"))
    passed = not (missing or added or differing)
    print(f"{'PASS' if passed else 'FAIL'}  clock cells: {len(base_cells)} in the base ({gates} gates), "
          f"{len(missing)} missing, {len(added)} added, {len(differing)} with another master or place")
    for name in (missing + added + differing)[:5]:
        print(f"      {name}: {base_cells.get(name)} in the base, {new_cells.get(name)} in the revision")
    if not passed:
        failed.append("clock cells")

    # Sinks on their leaves
    lost = sorted(set(base_sinks) - set(new_sinks))
    gained = sorted(set(new_sinks) - set(base_sinks))
    moved = sorted(sink for sink in set(base_sinks) & set(new_sinks) if base_sinks[sink] != new_sinks[sink])
    passed = not (lost or gained or moved)
    print(f"{'PASS' if passed else 'FAIL'}  clock sinks: {len(base_sinks)} in the base, {len(lost)} lost, "
          f"{len(gained)} gained, {len(moved)} on another leaf")
    for sink in (lost + gained + moved)[:5]:
        print(f"      {sink}: driven by {base_sinks.get(sink)} in the base, {new_sinks.get(sink)} in the revision")
    if not passed:
        failed.append("clock sinks")

    # Standard cells added or moved
    def standard(components):
        return {name: value for name, value in components.items()
                if not PHYSICAL.match(value[0]) and not name.startswith("PHY_")}
    base_standard = standard(base["components"])
    new_standard = standard(revision["components"])
    macros = {name for name, (master, _) in base_standard.items() if master in arguments.macros}
    counts = {
        "added": [name for name in new_standard if name not in base_standard],
        "removed": [name for name in base_standard if name not in new_standard],
        "moved": [name for name in base_standard if name in new_standard
                  and base_standard[name][1] != new_standard[name][1]],
        "resized": [name for name in base_standard if name in new_standard
                    and base_standard[name][0] != new_standard[name][0]],
    }
    total = len(base_standard) - len(macros)
    changed = len(counts["added"]) + len(counts["moved"])
    share = 100.0 * changed / total if total else 0.0
    moved_macros = [name for name in macros if name in counts["moved"] or name in counts["removed"]]
    passed = share <= arguments.max_changed_pct and not moved_macros
    print(f"{'PASS' if passed else 'FAIL'}  standard cells: {len(counts['added'])} added and "
          f"{len(counts['moved'])} moved of {total}, {share:.2f}% against {arguments.max_changed_pct}%; "
          f"{len(counts['resized'])} resized, {len(counts['removed'])} removed, {len(moved_macros)} macros moved")
    for kind in ("added", "moved", "removed"):
        if counts[kind]:
            print(f"      {kind}: {', '.join(sorted(counts[kind])[:5])}")
    if not passed:
        failed.append("standard cells")

    # Pins and wires, for the record
    pins = sorted(name for name in base["pins"] if revision["pins"].get(name) != base["pins"][name])
    rerouted = sum(1 for net, wiring in revision["wiring"].items() if base["wiring"].get(net) != wiring)
    fill = sum(1 for name, value in revision["components"].items()
               if PHYSICAL.match(value[0]) and base["components"].get(name) != value)
    print(f"note  {len(pins)} pins moved" + (f" ({pins[0]} to {pins[-1]})" if pins else "")
          + f", {rerouted} nets with other wires, {fill} fill or tap cells changed")

    print(f"clock tree comparison: {'FAIL: ' + ', '.join(failed) if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
