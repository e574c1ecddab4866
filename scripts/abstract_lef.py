#!/usr/bin/env python3
"""Cut an abstract's supply pins down to the tile's connection points and open its metal layers over the keep-out."""

import argparse
import re
import sys
import tomllib


def bumps(sources, reach):
    """Group each net's source points into bumps: points on one strap within reach of each other."""
    found = {}
    for net, points in sources.items():
        groups = []
        for layer, x, y in sorted(points, key=lambda point: (point[1], point[2])):
            if groups and groups[-1][0] == layer and groups[-1][1] == x and y - groups[-1][2][-1] <= reach:
                groups[-1][2].append(y)
            else:
                groups.append((layer, x, [y]))
        found[net] = [(layer, x, sum(ys) / len(ys)) for layer, x, ys in groups]
    return found


def subtract(rect, cuts):
    """Parts of a strap along y outside the cut windows."""
    x1, y1, x2, y2 = rect
    parts, start = [], y1
    for _, cut_y1, _, cut_y2 in sorted(cut for cut in cuts if cut[0] < x2 and cut[2] > x1):
        if cut_y1 > start:
            parts.append((x1, start, x2, min(cut_y1, y2)))
        start = max(start, cut_y2)
    if start < y2:
        parts.append((x1, start, x2, y2))
    return parts


def around(rect, hole):
    """Parts of a rectangle outside a hole: the full-width bands south and north of it, then west and east."""
    x1, y1, x2, y2 = rect
    hx1, hy1, hx2, hy2 = max(hole[0], x1), max(hole[1], y1), min(hole[2], x2), min(hole[3], y2)
    if hx1 >= hx2 or hy1 >= hy2:
        return [rect]
    parts = [(x1, y1, x2, hy1), (x1, hy2, x2, y2), (x1, hy1, hx1, hy2), (hx2, hy1, x2, hy2)]
    return [part for part in parts if part[0] < part[2] and part[1] < part[3]]


def contains(outer, inner):
    return outer[0] <= inner[0] and outer[1] <= inner[1] and inner[2] <= outer[2] and inner[3] <= outer[3]


def read_keepout(path):
    """The keep-out and the layout's metal shapes over it by layer, without shapes that others cover."""
    keepout, shapes = None, {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            rect = tuple(float(value) for value in words[1:5])
            if words[0] == "keepout":
                keepout = rect
            else:
                shapes.setdefault(words[0], set()).add(rect)
    if keepout is None:
        sys.exit(f"{path}: no keep-out")
    for layer, rects in shapes.items():
        shapes[layer] = sorted(rect for rect in rects
                               if not any(other != rect and contains(other, rect) for other in rects))
    return keepout, shapes


def rect_line(rect, indent):
    return " " * indent + "RECT  " + " ".join(f"{value:g}" for value in rect) + " ;"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("raw")
    parser.add_argument("output")
    parser.add_argument("--config", required=True, help="sign-off configuration with [power] sources")
    parser.add_argument("--keepout", required=True,
                        help="keep-out and the layout's metal shapes over it, one 'LAYER x1 y1 x2 y2' a line")
    parser.add_argument("--pad", type=float, default=16.0, help="bump pad size, um")
    parser.add_argument("--reach", type=float, default=6.5, help="largest gap between points of one bump, um")
    arguments = parser.parse_args()

    with open(arguments.config, "rb") as handle:
        sources = tomllib.load(handle)["power"]["sources"]
    with open(arguments.raw) as handle:
        lines = handle.read().split("\n")
    keepout, over_keepout = read_keepout(arguments.keepout)

    # Supply straps of the raw abstract
    straps, layer_of = {}, {}
    net, layer = None, None
    for line in lines:
        words = line.split()
        if words[:1] == ["PIN"]:
            net = words[1] if words[1] in sources else None
        elif net and words[:1] == ["LAYER"]:
            layer = words[1]
        elif net and words[:1] == ["RECT"]:
            straps.setdefault(net, []).append(tuple(float(value) for value in words[1:5]))
            layer_of[net] = layer
        elif words[:1] == ["END"] and len(words) > 1 and words[1] == net:
            net = None

    # Windows under the pads
    windows = {}
    half = arguments.pad / 2
    for net, points in bumps(sources, arguments.reach).items():
        for layer, x, y in points:
            strap = [rect for rect in straps.get(net, []) if rect[0] <= x <= rect[2] and rect[1] <= y <= rect[3]]
            if layer != layer_of.get(net) or len(strap) != 1:
                sys.exit(f"{net}: no single {layer} strap under the bump at ({x}, {y})")
            windows.setdefault(net, []).append((strap[0][0], max(strap[0][1], y - half),
                                                strap[0][2], min(strap[0][3], y + half)))

    # Rewrite
    supply_layers = set(layer_of.values())
    output, net, skip, in_obs, closed = [], None, False, False, {}
    for line in lines:
        words = line.split()
        if words[:1] == ["PIN"] and words[1] in windows:
            net = words[1]
        if net and words[:1] == ["PORT"]:
            output.append(line)
            output.append(f"      LAYER {layer_of[net]} ;")
            output.extend(rect_line(window, 8) for window in windows[net])
            skip = True
            continue
        if net and words[:1] == ["END"] and len(words) == 1:
            output.append(line)
            net, skip = None, False
            continue
        if skip:
            continue
        if words[:1] == ["OBS"]:
            in_obs, layer, closed = True, None, {}
            output.append(line)
            continue
        if in_obs and words[:1] == ["END"]:
            # Implant layers are left out. Each other metal layer is closed outside the keep-out and, over it,
            # only on the layout's own shapes.
            for layer, rects in closed.items():
                output.append(f"    LAYER {layer} ;")
                output.extend(rect_line(part, 5) for rect in rects for part in around(rect, keepout))
                output.extend(rect_line(rect, 5) for rect in over_keepout.get(layer, []))
            # The supply layer is closed along the straps outside the pads, so that nothing lands on them
            # elsewhere. The straps over the keep-out stay closed too.
            for supply in sorted(windows):
                cuts = [window for net_windows in windows.values() for window in net_windows]
                parts = [part for strap in straps[supply] for part in subtract(strap, cuts)]
                output.append(f"    LAYER {layer_of[supply]} ;")
                output.extend(rect_line(part, 5) for part in parts)
            in_obs = False
            output.append(line)
            continue
        if in_obs:
            if words[:1] == ["LAYER"]:
                kept = bool(re.fullmatch(r"M\d+", words[1])) and words[1] not in supply_layers
                layer = words[1] if kept else None
            elif layer and words[:1] == ["RECT"]:
                closed.setdefault(layer, []).append(tuple(float(value) for value in words[1:5]))
            elif layer and words:
                sys.exit(f"{arguments.raw}: obstruction on {layer} that is not a rectangle: {line.strip()}")
            continue
        output.append(line)

    with open(arguments.output, "w") as handle:
        handle.write("\n".join(output))
    count = sum(len(value) for value in windows.values())
    print(f"abstract: {count} supply pins at the connection points; the metal layers closed outside the keep-out, "
          f"and the supply straps outside the pins")
    layers = list(closed) + sorted(supply_layers)
    open_layers = [layer for layer in layers if not over_keepout.get(layer)]
    closed_layers = [f"{layer} ({len(over_keepout[layer])} shapes, "
                     f"{sum((rect[2] - rect[0]) * (rect[3] - rect[1]) for rect in over_keepout[layer]):.1f} um2)"
                     for layer in layers if over_keepout.get(layer)]
    print("abstract: keep-out ({:g}, {:g}) to ({:g}, {:g})".format(*keepout)
          + f" open on {', '.join(open_layers) or 'no layer'}; closed only over the layout's shapes on "
          + (", ".join(closed_layers) or "no layer"))
    return 0


if __name__ == "__main__":
    sys.exit(main())
