#!/usr/bin/env python3
"""Drop along the worst path of a static IR analysis, piece by piece."""

import argparse
import csv
import heapq
import math
import re
import sys
from collections import defaultdict

# Sheet resistance (ohm a square) and cut resistance (ohm a cut) of the
# analysis that wrote the current table, as its run log states them
DEFAULT_OHMS = "M1=1.268,V1=17.2,M2=0.832,V2=17.2,M3=0.654,V3=17.2,M4=0.487,V4=11.8,M5=0.463,V5=11.8," \
               "M6=0.38,V6=8.2,M7=0.401,V7=8.2,M8=0.401,V8=6.3,M9=0.401"

LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]


def parse_args():
    parser = argparse.ArgumentParser()
    parser.add_argument("--current", required=True, help="current table of one net (CSV)")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the level that was analysed")
    parser.add_argument("--lef", nargs="*", default=[], help="LEFs of the hardened blocks placed in it")
    parser.add_argument("--tech-lef", help="technology LEF, for the vias that the DEF does not define")
    parser.add_argument("--net", required=True)
    parser.add_argument("--sources", required=True, help="feed points as x,y;x,y;... in um")
    parser.add_argument("--ohms", default=DEFAULT_OHMS)
    parser.add_argument("--worst", help="x,y of the node to follow (default: the node with the largest drop)")
    return parser.parse_args()


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


# Shapes of the net: wires as rectangles, vias with their cut count
def read_def(path, net):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    vias = {}
    section = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", text, re.S | re.M)
    if section:
        for entry in section.group(1).split(";"):
            name = re.search(r"-\s+(\S+)", entry)
            if not name:
                continue
            layers = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", entry)
            rowcol = re.search(r"\+ ROWCOL (\d+) (\d+)", entry)
            if layers and rowcol:
                vias[name.group(1)] = {layers.group(2): int(rowcol.group(1)) * int(rowcol.group(2))}
            else:
                cuts = defaultdict(int)
                for layer in re.findall(r"\+ RECT (V\d) ", entry):
                    cuts[layer] += 1
                vias[name.group(1)] = dict(cuts)
    block = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M)
    if not block:
        fail(f"{path}: no SPECIALNETS")
    wires = []
    placed = []
    for entry in block.group(1).split("\n    - "):
        if not entry.lstrip("- ").startswith(net + " "):
            continue
        for segment in re.split(r"\+ ROUTED|\bNEW\b", entry):
            match = re.match(r"\s*(M\d)\s+(\d+)\s+(?:\+ SHAPE \S+\s+)?(.*)", segment, re.S)
            if not match:
                continue
            layer, width, rest = match.group(1), int(match.group(2)), match.group(3)
            points = re.findall(r"\(\s*(\S+)\s+(\S+)\s*(?:\S+\s*)?\)", rest)
            via = re.search(r"\)\s+(\S+)\s*$", rest.strip())
            if len(points) == 1 and via:
                x, y = int(points[0][0]), int(points[0][1])
                placed.append((x / units, y / units, via.group(1)))
            elif len(points) >= 2 and width > 0:
                xs, ys = [], []
                last = None
                for px, py in points:
                    x = last[0] if px == "*" else int(px)
                    y = last[1] if py == "*" else int(py)
                    xs.append(x)
                    ys.append(y)
                    last = (x, y)
                half = width / 2
                for index in range(len(xs) - 1):
                    x0, x1 = sorted((xs[index], xs[index + 1]))
                    y0, y1 = sorted((ys[index], ys[index + 1]))
                    if y0 == y1:
                        wires.append((layer, x0 / units, (y0 - half) / units, x1 / units, (y1 + half) / units))
                    else:
                        wires.append((layer, (x0 - half) / units, y0 / units, (x1 + half) / units, y1 / units))
    return units, vias, placed, wires


# Fixed vias of the technology, with their cut count
def read_lef_vias(path):
    vias = {}
    for match in re.finditer(r"^VIA (\S+)(.*?)^END \1", open(path).read(), re.S | re.M):
        cuts = defaultdict(int)
        layer = None
        for line in match.group(2).splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"] and layer and layer.startswith("V"):
                cuts[layer] += 1
        vias[match.group(1)] = dict(cuts)
    return vias


# Power pins of the hardened blocks, moved to where they are placed
def read_blocks(def_path, lef_paths, net):
    text = open(def_path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    pins = {}
    for path in lef_paths:
        lef = open(path).read()
        for macro in re.finditer(r"^MACRO (\S+)(.*?)^END \1", lef, re.S | re.M):
            shapes = []
            pin = re.search(rf"PIN {net}\b(.*?)END {net}\b", macro.group(2), re.S)
            if pin:
                layer = None
                for line in pin.group(1).splitlines():
                    words = line.split()
                    if words[:1] == ["LAYER"]:
                        layer = words[1]
                    elif words[:1] == ["RECT"]:
                        shapes.append((layer, *map(float, words[1:5])))
            pins[macro.group(1)] = shapes
    rects = []
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)\s+.*?\+ (?:FIXED|PLACED|FIRM) \(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", components, re.S):
        master = match.group(2)
        if master not in pins:
            continue
        if match.group(5) != "N":
            fail(f"block {match.group(1)} is not in orientation N")
        x, y = int(match.group(3)) / units, int(match.group(4)) / units
        for layer, x0, y0, x1, y1 in pins[master]:
            rects.append((layer, x + x0, y + y0, x + x1, y + y1, match.group(1)))
    return rects


class Index:
    def __init__(self, size=5.0):
        self.size = size
        self.cells = defaultdict(list)

    def add(self, box, item):
        x0, y0, x1, y1 = box
        for i in range(int(x0 // self.size), int(x1 // self.size) + 1):
            for j in range(int(y0 // self.size), int(y1 // self.size) + 1):
                self.cells[(i, j)].append((box, item))

    def find(self, x, y, tolerance=0.002):
        for box, item in self.cells.get((int(x // self.size), int(y // self.size)), []):
            if box[0] - tolerance <= x <= box[2] + tolerance and box[1] - tolerance <= y <= box[3] + tolerance:
                yield box, item


def main():
    args = parse_args()
    ohms = {key: float(value) for key, value in (pair.split("=") for pair in args.ohms.split(","))}
    units, vias, placed, wires = read_def(args.def_file, args.net)
    if args.tech_lef:
        for name, cuts in read_lef_vias(args.tech_lef).items():
            vias.setdefault(name, cuts)
    blocks = read_blocks(args.def_file, args.lef, args.net) if args.lef else []

    wire_index = {layer: Index() for layer in LAYER_ORDER}
    for layer, x0, y0, x1, y1 in wires:
        wire_index[layer].add((x0, y0, x1, y1), "top")
    for layer, x0, y0, x1, y1, name in blocks:
        wire_index[layer].add((x0, y0, x1, y1), name)
    via_index = defaultdict(Index)
    for x, y, name in placed:
        if name not in vias:
            fail(f"via {name} has no definition")
        for cut, count in vias[name].items():
            via_index[cut].add((x - 1.5, y - 1.5, x + 1.5, y + 1.5), (x, y, count))

    # Edges with their resistance
    graph = defaultdict(list)
    unresolved = defaultdict(int)
    edges = 0
    with open(args.current) as table:
        reader = csv.reader(table)
        header = next(reader)
        if len(header) != 7 or header[-1].strip() != "Current":
            fail(f"{args.current}: unexpected header {header}")
        for row in reader:
            layer0, x0, y0, layer1, x1, y1, current = row
            x0, y0, x1, y1, current = float(x0), float(y0), float(x1), float(y1), float(current)
            edges += 1
            if layer0 == layer1:
                length = math.hypot(x1 - x0, y1 - y0)
                width = None
                for box, owner in wire_index[layer0].find((x0 + x1) / 2, (y0 + y1) / 2):
                    along_x = abs(x1 - x0) >= abs(y1 - y0)
                    span = (box[3] - box[1]) if along_x else (box[2] - box[0])
                    width = span if width is None else max(width, span)
                if width is None:
                    unresolved[layer0] += 1
                    continue
                resistance = ohms[layer0] * length / width
                piece = layer0 + ("" if owner == "top" else " pin")
            else:
                low, high = sorted((layer0, layer1), key=LAYER_ORDER.index)
                cut = "V" + low[1:]
                best = None
                for box, (vx, vy, count) in via_index[cut].find((x0 + x1) / 2, (y0 + y1) / 2):
                    distance = math.hypot(vx - (x0 + x1) / 2, vy - (y0 + y1) / 2)
                    if best is None or distance < best[0]:
                        best = (distance, count)
                if best is None:
                    unresolved[cut] += 1
                    continue
                resistance = ohms[cut] / best[1]
                piece = cut
            drop = abs(current) * resistance
            node0, node1 = (layer0, round(x0, 4), round(y0, 4)), (layer1, round(x1, 4), round(y1, 4))
            graph[node0].append((node1, drop, piece, current, resistance))
            graph[node1].append((node0, drop, piece, current, resistance))
    missing = ", ".join(f"{layer} {count}" for layer, count in sorted(unresolved.items()))
    print(f"edges {edges}, left out for want of a shape or via: {missing or 'none'}")

    # Drop from the nearest feed point: with sinks only, the current flows
    # downhill, so the smallest sum of I*R to a node is its drop
    sources = [tuple(map(float, point.split(","))) for point in args.sources.split(";")]
    start = []
    for node in graph:
        if node[0] == "M9" and any(abs(node[1] - x) <= 0.81 and abs(node[2] - y) <= 0.81 for x, y in sources):
            start.append(node)
    if not start:
        fail("no node at the feed points")
    drop = {node: 0.0 for node in start}
    previous = {}
    queue = [(0.0, node) for node in start]
    heapq.heapify(queue)
    while queue:
        value, node = heapq.heappop(queue)
        if value > drop.get(node, math.inf):
            continue
        for other, edge_drop, piece, current, resistance in graph[node]:
            candidate = value + edge_drop
            if candidate < drop.get(other, math.inf) - 1e-15:
                drop[other] = candidate
                previous[other] = (node, piece, edge_drop, current, resistance)
                heapq.heappush(queue, (candidate, other))

    if args.worst:
        x, y = map(float, args.worst.split(","))
        worst = min(drop, key=lambda node: (math.hypot(node[1] - x, node[2] - y), -drop[node]))
    else:
        worst = max(drop, key=drop.get)
    print(f"worst node {worst[0]} ({worst[1]:.3f}, {worst[2]:.3f}): {1000 * drop[worst]:.2f} mV")

    pieces = defaultdict(float)
    path = []
    node = worst
    while node in previous:
        before, piece, edge_drop, current, resistance = previous[node]
        pieces[piece] += edge_drop
        path.append((node, piece, edge_drop, current, resistance))
        node = before
    print(f"feed point {node[0]} ({node[1]:.3f}, {node[2]:.3f})")
    print("piece      drop (mV)  share")
    for piece in sorted(pieces, key=pieces.get, reverse=True):
        print(f"{piece:9s}  {1000 * pieces[piece]:9.2f}  {100 * pieces[piece] / drop[worst]:5.1f} %")
    print("path from the worst node (edges over 0.2 mV)")
    for node, piece, edge_drop, current, resistance in path:
        if edge_drop > 2e-4:
            print(f"  {piece:7s} at {node[0]} ({node[1]:.3f}, {node[2]:.3f})  {1000 * current:7.3f} mA  "
                  f"{resistance:7.3f} ohm  {1000 * edge_drop:6.2f} mV")


if __name__ == "__main__":
    main()
