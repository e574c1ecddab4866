#!/usr/bin/env python3
"""Hold a placed layout (DEF) and the flow's settings to the floorplan and scan targets."""

import argparse
import fnmatch
import math
import re
import sys
import tomllib
from collections import defaultdict


# SETTINGS

def tcl_words(text):
    """Split Tcl text into commands of words, with braces kept as single words."""
    commands, words, word, depth = [], [], "", 0
    i = 0
    while i < len(text):
        char = text[i]
        if depth:
            if char == "{":
                depth += 1
            elif char == "}":
                depth -= 1
                if not depth:
                    words.append(word)
                    word = ""
                    i += 1
                    continue
            word += char
        elif char == "{" and not word:
            depth = 1
        elif char == "#" and not word and not words:
            i = text.find("\n", i)
            i = len(text) if i < 0 else i
            continue
        elif char == ";" and text[i:i + 2] == ";#":
            if word:
                words.append(word)
                word = ""
            i = text.find("\n", i)
            i = len(text) if i < 0 else i
            continue
        elif char in " \t":
            if word:
                words.append(word)
                word = ""
        elif char in "\n;":
            if word:
                words.append(word)
                word = ""
            if words:
                commands.append(words)
            words = []
        else:
            word += char
        i += 1
    if word:
        words.append(word)
    if words:
        commands.append(words)
    return commands


def tcl_list(text):
    return [word for command in tcl_words(text) for word in command]


def read_settings(path, overrides):
    settings = {}
    with open(path) as handle:
        for command in tcl_words(handle.read()):
            if len(command) == 3 and command[0] == "set":
                settings[command[1]] = command[2]
    for override in overrides:
        name, value = override.split("=", 1)
        settings[name] = value
    return settings


# LEF

def read_lef_sizes(paths):
    sizes, classes = {}, {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif macro and words[0] == "CLASS":
                    classes[macro] = " ".join(words[1:]).rstrip(" ;")
                elif macro and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return sizes, classes


# DEF

def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "wires": [], "units": 1000}
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    design["units"] = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    design["die"] = [number / design["units"] for number in numbers[:4]]
                elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            statement.extend(words)
            if statement[-1] != ";":
                continue
            parse_statement(design, section, statement)
            statement = []
    return design


def parse_statement(design, section, words):
    units = design["units"]
    if words[0] != "-":
        return
    name = unescape(words[1])
    if section == "COMPONENTS":
        component = {"master": words[2], "placed": None}
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                component["placed"] = (int(words[index + 2]) / units, int(words[index + 3]) / units)
                component["orient"] = words[index + 5]
                component["status"] = word
        design["components"][name] = component
    elif section == "PINS":
        pin = {"net": unescape(words[4]) if words[3] == "NET" else None, "layers": [], "placed": None}
        for index, word in enumerate(words):
            if word == "LAYER":
                pin["layers"].append(words[index + 1])
            elif word in ("PLACED", "FIXED", "FIRM", "COVER"):
                pin["placed"] = (int(words[index + 2]) / units, int(words[index + 3]) / units)
            elif word == "USE":
                pin["use"] = words[index + 1]
        design["pins"][name] = pin
    elif section == "NETS":
        connections = []
        index = 2
        while index < len(words) and words[index] == "(":
            connections.append((unescape(words[index + 1]), words[index + 2]))
            index += 4
        design["nets"][name] = connections
        parse_wires(design, name, words[index:])


def parse_wires(design, net, words):
    """Collect (layer, x1, y1, x2, y2) of each segment and via of a net's routing."""
    units = design["units"]
    layer, last = None, None
    index = 0
    while index < len(words):
        word = words[index]
        if word in ("ROUTED", "NEW", "FIXED", "COVER"):
            layer, last = words[index + 1], None
            index += 2
            continue
        if word in ("RECT", "VIRTUAL"):
            index = words.index(")", index) + 1
            continue
        if word == "MASK":
            index += 2
            continue
        if word == "(" and layer:
            x_word, y_word = words[index + 1], words[index + 2]
            x = last[0] if x_word == "*" else int(x_word) / units
            y = last[1] if y_word == "*" else int(y_word) / units
            point = (x, y)
            if last is None:
                design["wires"].append((net, layer, x, y, x, y))
            else:
                design["wires"].append((net, layer, min(last[0], x), min(last[1], y), max(last[0], x), max(last[1], y)))
            last = point
            index += 4 if words[index + 3] == ")" else 5
            continue
        if layer and last is not None and re.fullmatch(r"[A-Za-z]\w*", word) and word not in ("RECT", "MASK", "VIRTUAL", "SHAPE", "STYLE", "TAPER", "TAPERRULE", "USE", "SIGNAL"):
            # A via at the last point touches its layers there.
            design["wires"].append((net, word, last[0], last[1], last[0], last[1]))
        index += 1


# CHECKS

class Report:
    def __init__(self):
        self.rows = []

    def add(self, name, passed, figure):
        self.rows.append((name, passed, figure))

    def failed(self):
        return [row for row in self.rows if not row[1]]

    def show(self):
        width = max(len(row[0]) for row in self.rows)
        for name, passed, figure in self.rows:
            print(f"{'PASS' if passed else 'FAIL'}  {name:<{width}}  {figure}")


def overlaps(box, other):
    return box[0] < other[2] and other[0] < box[2] and box[1] < other[3] and other[1] < box[3]


def layer_number(layer):
    match = re.fullmatch(r"M(\d+)", layer)
    return int(match.group(1)) if match else None


def outline(component, sizes):
    width, height = sizes[component["master"]]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = component["placed"]
    return (x, y, x + width, y + height)


def check_utilization(report, design, settings, sizes, classes, core, keepout):
    cells = macros = 0.0
    for component in design["components"].values():
        width, height = sizes[component["master"]]
        kind = classes.get(component["master"], "")
        if kind.startswith("BLOCK"):
            macros += width * height
        elif "SPACER" not in kind and not component["master"].startswith(("FILLER", "DECAP")):
            cells += width * height
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    free = core_area - (keepout[2] - keepout[0]) * (keepout[3] - keepout[1])
    utilization = (cells + macros) / free
    target = float(settings["core_utilization"])
    growth = float(settings["utilization_growth"])
    report.add("utilization", target <= utilization <= target + growth,
               f"{100 * utilization:.1f}% of the core less the keep-out (cells {cells:.0f} um2, "
               f"macros {macros:.0f} um2, core {core_area:.0f} um2); target {100 * target:.0f}% "
               f"to {100 * (target + growth):.0f}%")
    aspect = (core[2] - core[0]) / (core[3] - core[1])
    wanted = float(settings["core_aspect"])
    report.add("core aspect", abs(aspect - wanted) <= 0.01 * wanted,
               f"{core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um, {aspect:.3f}:1 against {wanted}:1")
    fixed = [float(value) for value in settings["core_size"].split()]
    size = (core[2] - core[0], core[3] - core[1])
    report.add("fixed outline", all(abs(a - b) < 0.001 for a, b in zip(size, fixed)),
               f"core {size[0]:.3f} x {size[1]:.3f} um against the fixed {fixed[0]:.3f} x {fixed[1]:.3f} um")


def check_thresholds(report, design, settings, classes):
    cells = [component["master"] for component in design["components"].values()
             if not classes.get(component["master"], "").startswith("BLOCK")
             and not component["master"].startswith(("TAPCELL", "FILLER", "DECAP"))]
    slvt = sum(1 for master in cells if master.endswith("_SL"))
    share = slvt / len(cells) if cells else 0.0
    limit = float(settings["slvt_share_max"])
    report.add("SLVT share", share <= limit,
               f"{slvt} of {len(cells)} cells, {100 * share:.1f}% against {100 * limit:.0f}%")


def check_keepout(report, design, sizes, keepout, signal_top):
    inside = [name for name, component in design["components"].items()
              if component["placed"] and overlaps(outline(component, sizes), keepout)]
    report.add("keep-out cells", not inside,
               f"{len(inside)} cells inside" + (f", such as {inside[0]}" if inside else ""))
    wires = [wire for wire in design["wires"]
             if (layer_number(wire[1]) or 0) <= signal_top and overlaps(wire[2:], keepout)]
    report.add("keep-out wires", not wires,
               f"{len(wires)} signal wires or vias on M1 to M{signal_top} inside"
               + (f", such as net {wires[0][0]} on {wires[0][1]}" if wires else ""))


def check_pins(report, design, settings):
    die = design["die"]
    sides = dict(zip(*[iter(tcl_list(settings["pin_sides"]))] * 2))
    wrong, unplaced = [], []
    for name, pin in design["pins"].items():
        if pin.get("use") in ("POWER", "GROUND"):
            continue
        if not pin["placed"]:
            unplaced.append(name)
            continue
        x, y = pin["placed"]
        distances = {"left": x - die[0], "right": die[2] - x, "bottom": y - die[1], "top": die[3] - y}
        side = min(distances, key=distances.get)
        expected = [edge for edge, patterns in sides.items()
                    if any(fnmatch.fnmatchcase(name, pattern) for pattern in tcl_list(patterns))]
        if side not in expected:
            wrong.append(f"{name} on {side}, not {'/'.join(expected) or 'any edge'}")
    report.add("pin sides", not wrong and not unplaced,
               f"{len(design['pins'])} pins, {len(wrong)} on a wrong edge, {len(unplaced)} unplaced"
               + (f": {wrong[0]}" if wrong else ""))
    clock = design["pins"].get(settings["clock_port"])
    if clock and clock["placed"]:
        centre = (die[0] + die[2]) / 2
        offset = clock["placed"][0] - centre
        at_top = die[3] - clock["placed"][1] < 1.0
        report.add("clock pin", at_top and abs(offset) <= 0.02 * (die[2] - die[0]),
                   f"{offset:+.2f} um from the middle of the north edge")
    else:
        report.add("clock pin", False, "not placed")


def check_pin_order(report, design, names):
    """The named pins lie on one edge in the given order, west to east or south to north."""
    die = design["die"]
    placed = [design["pins"].get(name, {}).get("placed") for name in names]
    if None in placed:
        report.add("pin order", False, f"{names[placed.index(None)]} is missing or unplaced")
        return
    edges = set()
    for x, y in placed:
        distances = {"left": x - die[0], "right": die[2] - x, "bottom": y - die[1], "top": die[3] - y}
        edges.add(min(distances, key=distances.get))
    along = [point[0] if edges <= {"top", "bottom"} else point[1] for point in placed]
    ordered = all(first < second for first, second in zip(along, along[1:]))
    pitches = sorted({round(second - first, 3) for first, second in zip(along, along[1:])})
    report.add("pin order", len(edges) == 1 and ordered,
               f"{len(names)} pins from {names[0]} to {names[-1]} on {'/'.join(sorted(edges))}, "
               f"{'in order' if ordered else 'out of order'}, pitch {', '.join(f'{pitch:g}' for pitch in pitches)} um")


def check_macros(report, design, settings, sizes):
    die = design["die"]
    middle = (die[1] + die[3]) / 2
    found = defaultdict(int)
    wrong = []
    for name, component in design["components"].items():
        master = component["master"]
        if master not in (settings["sram_cell"], settings["lru_cell"]):
            continue
        found[master] += 1
        box = outline(component, sizes)
        north = (box[1] + box[3]) / 2 > middle
        if master == settings["lru_cell"]:
            bank = re.search(settings["bank_pattern"], name)
            expected = "N" if bank and bank.group(1) == "0" else "FN"
        elif fnmatch.fnmatchcase(name, settings["tag_pattern"]):
            expected = "FN" if north else "S"
        else:
            expected = "N" if north else "FS"
        if component["orient"] != expected:
            wrong.append(f"{name} is {component['orient']}, not {expected}")
        if component.get("status") != "FIXED":
            wrong.append(f"{name} is not fixed")
    counts = ", ".join(f"{count} {master}" for master, count in sorted(found.items()))
    complete = found[settings["sram_cell"]] == 16 and found[settings["lru_cell"]] == 2
    report.add("macro orientation", complete and not wrong,
               f"{counts or 'no macros'}; {len(wrong)} wrong" + (f": {wrong[0]}" if wrong else ""))


def scan_successors(design, pins_of, net):
    """Scan inputs and ports that a net reaches, through the buffers and inverters of repair."""
    found, pending, seen = [], [net], set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for instance, pin in design["nets"].get(net, []):
            if instance == "PIN" or pin == "SI":
                found.append((instance, pin))
            elif pin == "A" and re.match(r"(CK)?(BUF|INV)|HB", design["components"].get(instance, {}).get("master", "")):
                output = pins_of[instance].get("Y")
                if output:
                    pending.append(output)
    return found


def check_chains(report, design, settings):
    pins_of = defaultdict(dict)
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            pins_of[instance][pin] = net
    scan_flops = {name for name, component in design["components"].items()
                  if component["master"].startswith("SDFH")}
    wanted = int(settings["scan_chains"])
    seen, lengths, faults = set(), [], []
    for chain in range(wanted):
        port = f"scan_out[{chain}]"
        net = design["pins"].get(f"scan_in[{chain}]", {}).get("net")
        length, last, ended = 0, None, False
        while net and length <= len(scan_flops):
            following = scan_successors(design, pins_of, net)
            if ("PIN", port) in following:
                ended = True
                break
            stages = [instance for instance, pin in following if pin == "SI"]
            if len(stages) != 1:
                break
            last = stages[0]
            seen.add(last)
            length += 1
            net = pins_of[last].get("QN")
        if not length or not ended:
            faults.append(f"chain {chain} does not reach {port}")
        elif fnmatch.fnmatchcase(last, settings["sync_first_stage"]):
            faults.append(f"chain {chain} ends on the synchronizer stage {last}")
        lengths.append(length)
    missing = len(scan_flops - seen)
    report.add("scan chains", not faults and not missing and bool(scan_flops),
               f"{sum(lengths)} of {len(scan_flops)} scan flip-flops in {wanted} chains "
               f"({', '.join(map(str, lengths))})" + (f"; {faults[0]}" if faults else ""))


def check_layers(report, design, settings, limits):
    top = layer_number(limits["routing"]["top_layer"])
    bottom_set, top_set = (layer_number(layer) for layer in tcl_list(settings["signal_layers"]))
    report.add("signal layers set", 1 <= bottom_set <= top_set <= top,
               f"M{bottom_set} to M{top_set} in the flow, M{top} at most")
    high = [wire for wire in design["wires"] if (layer_number(wire[1]) or 0) > top]
    high_pins = [name for name, pin in design["pins"].items()
                 if pin.get("use") not in ("POWER", "GROUND")
                 and any((layer_number(layer) or 0) > top for layer in pin["layers"])]
    routed = sum(1 for wire in design["wires"] if layer_number(wire[1]))
    report.add("signal layers used", not high and not high_pins,
               f"{routed} signal segments, {len(high)} above M{top}, {len(high_pins)} pins above M{top}")
    return top


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--limits", default="signoff/dir_slice.limits.toml")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--set", action="append", default=[], metavar="NAME=VALUE",
                        help="override one setting")
    parser.add_argument("--pin-order", nargs="+", default=[], metavar="PORT",
                        help="ports that must lie on one edge in this order, west to east or south to north")
    arguments = parser.parse_args()

    settings = read_settings(arguments.settings, arguments.set)
    with open(arguments.limits, "rb") as handle:
        limits = tomllib.load(handle)
    sizes, classes = read_lef_sizes(arguments.lef)
    design = read_def(arguments.def_file)

    margin = float(settings["core_margin"])
    die = design["die"]
    core = (die[0] + margin, die[1] + margin, die[2] - margin, die[3] - margin)
    keepout = [float(value) for value in tcl_list(settings["keepout"])]
    keepout = (core[0] + keepout[0], core[1] + keepout[1], core[0] + keepout[2], core[1] + keepout[3])

    report = Report()
    check_utilization(report, design, settings, sizes, classes, core, keepout)
    top = check_layers(report, design, settings, limits)
    check_keepout(report, design, sizes, keepout, top)
    check_pins(report, design, settings)
    if arguments.pin_order:
        check_pin_order(report, design, arguments.pin_order)
    check_macros(report, design, settings, sizes)
    check_chains(report, design, settings)
    check_thresholds(report, design, settings, classes)
    report.show()
    failed = report.failed()
    print(f"{len(report.rows) - len(failed)} passed, {len(failed)} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
