#!/usr/bin/env python3
"""Check that each hand-off view exists and is not empty, that the abstract's pins are the netlist's ports, and
that the abstract leaves the layout's keep-out open on the layers that the layout keeps free there."""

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


def layout_keepouts(path):
    """Hard placement blockages and layer blockages of a layout, in microns from the die's corner."""
    units, origin = 1000, (0.0, 0.0)
    keepouts, layers = [], {}
    section, statement = None, []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    units = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    origin = (min(numbers[0::2]) / units, min(numbers[1::2]) / units)
                elif words[0] == "BLOCKAGES":
                    section = words[0]
                continue
            if words[:2] == ["END", section]:
                break
            statement.extend(words)
            if statement[-1] != ";":
                continue
            rects = []
            for index, word in enumerate(statement):
                if word == "RECT":
                    x1, y1, x2, y2 = (int(statement[index + offset]) / units - origin[offset % 2]
                                      for offset in (2, 3, 6, 7))
                    rects.append((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
            if statement[1] == "PLACEMENT" and not {"SOFT", "PARTIAL"} & set(statement):
                keepouts.extend(rects)
            elif statement[1] == "LAYER":
                layers.setdefault(statement[2], []).extend(rects)
            statement = []
    return keepouts, layers


def lef_obstructions(path):
    """Obstruction rectangles of the abstract by layer; a polygon counts as its bounding box."""
    found = {}
    inside, layer = False, None
    with open(path) as handle:
        for line in handle:
            words = line.replace(";", " ").split()
            if words[:1] == ["OBS"]:
                inside = True
            elif inside and words[:1] == ["END"]:
                inside = False
            elif inside and words[:1] == ["LAYER"]:
                layer = words[1]
            elif inside and words[:1] in (["RECT"], ["POLYGON"]):
                numbers = [float(word) for word in words[1:] if re.fullmatch(r"-?[\d.]+", word)]
                xs, ys = numbers[0::2], numbers[1::2]
                found.setdefault(layer, []).append((min(xs), min(ys), max(xs), max(ys)))
    return found


def overlaps(box, other):
    return box[0] < other[2] and other[0] < box[2] and box[1] < other[3] and other[1] < box[3]


def covered_area(rects, box):
    """Area of a box that the union of the rectangles covers."""
    clipped = [(max(rect[0], box[0]), max(rect[1], box[1]), min(rect[2], box[2]), min(rect[3], box[3]))
               for rect in rects if overlaps(rect, box)]
    xs = sorted({value for rect in clipped for value in (rect[0], rect[2])})
    ys = sorted({value for rect in clipped for value in (rect[1], rect[3])})
    area = 0.0
    for x1, x2 in zip(xs, xs[1:]):
        for y1, y2 in zip(ys, ys[1:]):
            if any(rect[0] <= x1 and x2 <= rect[2] and rect[1] <= y1 and y2 <= rect[3] for rect in clipped):
                area += (x2 - x1) * (y2 - y1)
    return area


def layer_names(layers):
    """Layers as a list, with a run of metal layers written as its first and last."""
    numbers = [int(layer[1:]) if re.fullmatch(r"M\d+", layer) else None for layer in layers]
    if len(layers) > 2 and None not in numbers and numbers == list(range(numbers[0], numbers[0] + len(numbers))):
        return f"{layers[0]} to {layers[-1]}"
    return ", ".join(layers)


def check_keepout(lef, layout):
    """Report the keep-out against the abstract's obstructions and return the number of failures."""
    keepouts, blocked_in_layout = layout_keepouts(layout)
    obstructions = lef_obstructions(lef)
    if not keepouts:
        print(f"FAIL  abstract keep-out: {layout} has no hard placement blockage")
        return 1
    failed = 0
    for keepout in keepouts:
        name = "({:g}, {:g}) to ({:g}, {:g})".format(*keepout)
        free = sorted((layer for layer, rects in blocked_in_layout.items()
                       if any(overlaps(rect, keepout) for rect in rects)),
                      key=lambda layer: (len(layer), layer))
        closed = [layer for layer in free if any(overlaps(rect, keepout) for rect in obstructions.get(layer, []))]
        size = (keepout[2] - keepout[0]) * (keepout[3] - keepout[1])
        others = [f"{layer} {covered_area(rects, keepout):.1f}"
                  for layer, rects in sorted(obstructions.items(), key=lambda item: (len(item[0]), item[0]))
                  if layer not in free and any(overlaps(rect, keepout) for rect in rects)]
        passed = free and not closed
        failed += not passed
        if not free:
            state = "the layout keeps no layer free over it"
        elif closed:
            state = f"free in the layout on {layer_names(free)}, closed in the abstract on {layer_names(closed)}"
        else:
            state = f"open on {layer_names(free)}, as in the layout"
        print(f"{'PASS' if passed else 'FAIL'}  abstract keep-out {name}: {state}; other layers closed over it"
              + (f" (um2 of {size:.0f}): {', '.join(others)}" if others else ": none"))
    return failed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("views", nargs="+", help="view files")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--layout", help="the layout (DEF) whose keep-out the abstract must leave open")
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
    if arguments.layout and os.path.isfile(arguments.lef):
        failed += check_keepout(arguments.lef, arguments.layout)
    print(f"hand-off views: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
