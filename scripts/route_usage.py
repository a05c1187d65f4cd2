#!/usr/bin/env python3
"""Usage of each gcell on met1 to met3 in a global route, from its segments, the layout's tracks and the router's report.

usage: route_usage.py --def DEF --tech-lef LEF --macro-lef LEF... --segments FILE --settings TCL --output FILE
                      [--report CONGESTION_REPORT]
"""
import argparse
import math
import re
import sys
from collections import defaultdict

import numpy as np

LAYERS = ["met1", "met2", "met3", "met4", "met5"]
USAGE_LAYERS = ["met1", "met2", "met3"]


def fail(message):
    sys.exit(f"route_usage: {message}")


def read_tech(path):
    layers = {}
    name = None
    with open(path) as lef:
        for line in lef:
            words = line.split("#")[0].split()
            if words[:1] == ["LAYER"] and len(words) == 2:
                name = words[1]
                layers[name] = {}
            elif words[:1] == ["END"] and len(words) == 2 and words[1] == name:
                name = None
            elif name and words[:1] == ["DIRECTION"]:
                layers[name]["direction"] = "h" if words[1] == "HORIZONTAL" else "v"
    for layer in LAYERS:
        if "direction" not in layers.get(layer, {}):
            fail(f"{path} gives no direction of {layer}")
    return layers


def read_macro_sizes(paths):
    sizes = {}
    for path in paths:
        with open(path) as lef:
            macro = None
            for line in lef:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif macro and words[:1] == ["SIZE"]:
                    sizes[macro] = (float(words[1]), float(words[3]))
                    macro = None
    return sizes


def read_adjustments(path):
    with open(path) as settings:
        match = re.search(r"^set layer_adjustment \{([^}]*)\}", settings.read(), re.M)
    if not match:
        fail(f"{path} sets no layer_adjustment")
    words = match[1].split()
    adjustments = {layer: float(value) for layer, value in zip(words[0::2], words[1::2])}
    for layer in LAYERS:
        if layer not in adjustments:
            fail(f"{path} gives no adjustment for {layer}")
    return adjustments


def read_def(path, macro_sizes):
    design = {"tracks": {}, "macros": []}
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    design["dbu"] = int(match[1])
    match = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    design["die"] = tuple(int(value) for value in match.groups())
    for axis, start, count, step, layer in re.findall(r"^TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+) ;", text, re.M):
        if layer in LAYERS:
            design["tracks"][(layer, axis)] = int(start) + int(step) * np.arange(int(count))

    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    for name, master, x, y in re.findall(r"- (\S+) (\S+) \+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \) \S+", components[1]):
        if master in macro_sizes:
            width, height = macro_sizes[master]
            design["macros"].append((int(x), int(y), int(x) + round(width * design["dbu"]),
                                     int(y) + round(height * design["dbu"])))
    if not design["macros"]:
        fail(f"no macro of the given LEF files in {path}")
    return design


def read_segments(path, die):
    points = (set(), set())
    edges = defaultdict(int)
    nets = 0
    seen = set()
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            words = line.split()
            if len(words) == 6:
                x0, y0, layer0, x1, y1, layer1 = words
                x0, y0, x1, y1 = int(x0), int(y0), int(x1), int(y1)
                points[0].update((x0, x1))
                points[1].update((y0, y1))
                if layer0 == layer1 and layer0 in LAYERS and (x0, y0) != (x1, y1):
                    if x0 != x1 and y0 != y1:
                        fail(f"{path}:{number}: diagonal segment")
                    seen.add((layer0, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
            elif line == ")":
                for segment in seen:
                    edges[segment] += 1
                seen = set()
                nets += 1
            elif line != "(" and len(words) != 1:
                fail(f"{path}:{number}: unparsed line: {line}")
    if not nets:
        fail(f"{path} holds no route")

    # gcell centres, the last gcell of each axis taking the rest of the die
    gcell = 0
    for values in points:
        values = sorted(values)[:-1]
        for value in values[1:]:
            gcell = math.gcd(gcell, value - values[0])
    counts = [die[2] // gcell, die[3] // gcell] if gcell else [0, 0]
    for axis, values in enumerate(points):
        last = ((counts[axis] - 1) * gcell + die[2 + axis]) // 2
        if gcell == 0 or any(value % gcell != gcell // 2 and value != last for value in values):
            fail(f"{path}: segment points are not gcell centres")
    return edges, gcell, counts, nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--macro-lef", action="append", default=[])
    parser.add_argument("--segments", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--report")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    tech = read_tech(args.tech_lef)
    adjustments = read_adjustments(args.settings)
    design = read_def(args.def_file, read_macro_sizes(args.macro_lef))
    segments, gcell, (columns, rows), nets = read_segments(args.segments, design["die"])
    dbu = design["dbu"]

    # usage of each edge: east edges of gcell (i, j) for horizontal layers, north edges for vertical ones
    usage = {layer: np.zeros((columns, rows), dtype=np.int32) for layer in LAYERS}
    for (layer, x0, y0, x1, y1), count in segments.items():
        i0, j0, i1, j1 = (min(value // gcell, limit - 1) for value, limit in
                          ((x0, columns), (y0, rows), (x1, columns), (y1, rows)))
        if y0 == y1:
            usage[layer][i0:i1, j0] += count
        else:
            usage[layer][i0, j0:j1] += count

    # capacity of each edge: tracks across it, less the layer's adjustment, where no macro blocks them
    # The power grid's vias block a few more tracks beside each strap, which the router's own report shows only on the
    # edges that overflow, so those edges count as full instead.
    capacity = {}
    for layer in LAYERS:
        direction = tech[layer]["direction"]
        tracks = design["tracks"][(layer, "Y" if direction == "h" else "X")]
        across_count = rows if direction == "h" else columns
        along_count = columns if direction == "h" else rows
        blocked = np.zeros((len(tracks), along_count), dtype=bool)
        for x0, y0, x1, y1 in (design["macros"] if layer != "met5" else []):
            low, high = (y0, y1) if direction == "h" else (x0, x1)
            start, end = (x0, x1) if direction == "h" else (y0, y1)
            first = np.searchsorted(tracks, low, side="left")
            last = np.searchsorted(tracks, high, side="right")
            edge_first = max(0, math.ceil((start - 1.5 * gcell) / gcell))
            edge_last = min(along_count - 1, math.floor((end - 0.5 * gcell) / gcell))
            if first < last and edge_first <= edge_last:
                blocked[first:last, edge_first:edge_last + 1] = True
        owner = np.minimum(tracks // gcell, across_count - 1)
        free = np.zeros((across_count, along_count), dtype=np.int32)
        np.add.at(free, owner, ~blocked)
        edge_capacity = np.floor(free * (1.0 - adjustments[layer])).astype(np.int32)
        capacity[layer] = edge_capacity.T if direction == "h" else edge_capacity

    # usage of a gcell on met1 to met3: tracks used over tracks free, each layer taken at the fuller of the gcell's two
    # edges in its direction
    used = np.zeros((columns, rows))
    room = np.zeros((columns, rows))
    for layer in USAGE_LAYERS:
        layer_used = usage[layer].astype(float)
        layer_room = capacity[layer].astype(float)
        pairs = [(layer_used, layer_room)]
        before_used = np.zeros_like(layer_used)
        before_room = np.zeros_like(layer_room)
        if tech[layer]["direction"] == "h":
            layer_room[-1, :] = 0
            layer_used[-1, :] = 0
            before_used[1:, :] = layer_used[:-1, :]
            before_room[1:, :] = layer_room[:-1, :]
        else:
            layer_room[:, -1] = 0
            layer_used[:, -1] = 0
            before_used[:, 1:] = layer_used[:, :-1]
            before_room[:, 1:] = layer_room[:, :-1]
        with np.errstate(divide="ignore", invalid="ignore"):
            after_fuller = layer_used * np.maximum(before_room, 1) >= before_used * np.maximum(layer_room, 1)
        used += np.where(after_fuller, layer_used, before_used)
        room += np.where(after_fuller, layer_room, before_room)
    ratio = np.where(room > 0, used / np.maximum(room, 1), np.where(used > 0, 99.0, 0.0))

    # edges over capacity in the router's report
    overflowing = 0
    if args.report:
        with open(args.report) as handle:
            text = handle.read()
        entries = re.findall(r"violation type: (\w+) congestion\s+srcs:[^\n]*\s+comment: capacity:(\d+) usage:(\d+)[^\n]*"
                             r"\s+bbox = \(([0-9.]+), ([0-9.]+)\)", text)
        if text.count("violation type") != len(entries):
            fail(f"{args.report}: unparsed entries")
        for kind, router_capacity, router_usage, x, y in entries:
            i = int(round(float(x) * dbu)) // gcell
            j = int(round(float(y) * dbu)) // gcell
            neighbour = (i + 1, j) if kind == "Horizontal" else (i, j + 1)
            for cell in ((i, j), neighbour):
                if cell[0] < columns and cell[1] < rows:
                    ratio[cell] = max(ratio[cell], int(router_usage) / max(int(router_capacity), 1))
            overflowing += 1


    with open(args.output, "w") as output:
        output.write(f"gcell {gcell / dbu:g} columns {columns} rows {rows} nets {nets}\n")
        for i, j in zip(*np.nonzero(ratio > 0.5)):
            output.write(f"{i} {j} {ratio[i, j]:.3f}\n")
    print(f"route_usage: {nets} nets, {columns} x {rows} gcells of {gcell / dbu:g} um, {overflowing} edges over capacity "
          f"in the router's report, {int((ratio > 0.9).sum())} gcells over 90% on met1 to met3")


if __name__ == "__main__":
    main()
