#!/usr/bin/env python3
"""Hold a placed DEF and its layout settings to the floorplan and scan targets."""

import argparse
import fnmatch
import json
import re
import subprocess
import sys
from pathlib import Path

# Targets of the specification, by level
UTILIZATION = {"pcc_lane": 54.0, "pcc_frontend": 50.0}
UTILIZATION_TOLERANCE = 5.0
TOP_LAYER = {"pcc_lane": "M5", "pcc_frontend": "M5", "pcc_top": "M7"}
TOP_LEVEL = "pcc_top"
KEEPOUT_SHARE = 0.06
KEEPOUT_CENTRE = (0.30, 0.60)
CHANNEL_MAX = 12.0
CHAIN_SPREAD = 2
FACING_DEPTH = 1.5
PIN_SPACING = 0.045

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
PASS_THROUGH = ("BUF", "INV", "HB")

SETTINGS_DUMP = r"""
package require json::write
source [lindex $argv 0]
proc string_list {items} {
  set out {}
  foreach item $items { lappend out [json::write string $item] }
  return [json::write array {*}$out]
}
set fields {}
foreach name {die_width die_height core_margin} {
  lappend fields $name [set $name]
}
foreach name {top_routing_layer signal_layers sync_first_stage} {
  lappend fields $name [json::write string [set $name]]
}
if {[info exists utilization_target]} {
  lappend fields utilization_target $utilization_target
}
set sides {}
foreach {side patterns} $pin_sides {
  lappend sides $side [string_list $patterns]
}
lappend fields pin_sides [json::write object {*}$sides]
set chains {}
foreach chain $scan_chains {
  lassign $chain index clock
  lappend chains [json::write array $index [json::write string $clock]]
}
lappend fields scan_chains [json::write array {*}$chains]
if {[info exists keepout]} {
  lappend fields keepout [json::write array {*}$keepout]
  lappend fields keepout_layers [string_list $keepout_layers]
}
puts [json::write object {*}$fields]
"""


class Check:
    def __init__(self):
        self.failures = []
        self.notes = []
        self.keys_failed = set()

    # A failure with a key is open, not failed, while the pending list
    # carries that key with its reason
    def fail(self, text, key=None):
        self.failures.append((text, key))
        if key:
            self.keys_failed.add(key)

    def note(self, text):
        self.notes.append(text)


def read_settings(path):
    result = subprocess.run(["tclsh", "/dev/stdin", path], input=SETTINGS_DUMP,
                            capture_output=True, text=True)
    if result.returncode != 0:
        raise SystemExit(f"check_floorplan: cannot read settings {path}: {result.stderr.strip()}")
    return json.loads(result.stdout)


def read_lefs(paths):
    """Macro sizes, classes, pin directions and pin boxes, in microns."""
    masters = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", text, re.S | re.M):
            name, body = match.group(1), match.group(2)
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+(\w+(?:\s+\w+)?)\s*;", body)
            pins = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\b", body, re.S | re.M):
                direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
                use = re.search(r"USE\s+(\w+)", pin.group(2))
                rect = re.search(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", pin.group(2))
                pins[pin.group(1)] = {
                    "direction": direction.group(1) if direction else "INPUT",
                    "use": use.group(1) if use else "SIGNAL",
                    "rect": tuple(float(v) for v in rect.groups()) if rect else None,
                }
            masters[name] = {
                "size": (float(size.group(1)), float(size.group(2))) if size else (0.0, 0.0),
                "class": kind.group(1) if kind else "CORE",
                "pins": pins,
            }
    return masters


def unescape(name):
    return name.replace("\\", "")


def sections(text):
    found = {}
    for match in re.finditer(r"^(COMPONENTS|PINS|NETS|SPECIALNETS|BLOCKAGES)\s+\d+\s*;(.*?)^END\s+\1", text, re.S | re.M):
        found[match.group(1)] = match.group(2)
    return found


def statements(body):
    return [item.strip() for item in re.split(r";\s*\n", body) if item.strip().startswith("-")]


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    design = re.search(r"^DESIGN\s+(\S+)\s*;", text, re.M)
    units = re.search(r"^UNITS DISTANCE MICRONS\s+(\d+)", text, re.M)
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    if not (design and units and die):
        raise SystemExit(f"check_floorplan: {path} has no DESIGN, UNITS or DIEAREA")
    scale = float(units.group(1))
    parts = sections(text)
    for needed in ("COMPONENTS", "PINS", "NETS"):
        if needed not in parts:
            raise SystemExit(f"check_floorplan: {path} has no {needed} section")

    layout = {
        "design": design.group(1),
        "die": tuple(int(v) / scale for v in die.groups()),
        "components": {},
        "pins": {},
        "nets": {},
        "routing": [],
        "special_layers": set(),
        "placement_blockages": [],
        "layer_blockages": [],
    }

    for item in statements(parts["COMPONENTS"]):
        match = re.match(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", item, re.S)
        head = re.match(r"-\s+(\S+)\s+(\S+)", item)
        if match:
            layout["components"][unescape(match.group(1))] = {
                "master": match.group(2), "status": match.group(3),
                "x": int(match.group(4)) / scale, "y": int(match.group(5)) / scale, "orient": match.group(6)}
        elif head:
            layout["components"][unescape(head.group(1))] = {"master": head.group(2), "status": "UNPLACED"}

    for item in statements(parts["PINS"]):
        name = re.match(r"-\s+(\S+)", item).group(1)
        net = re.search(r"\+\s+NET\s+(\S+)", item)
        direction = re.search(r"\+\s+DIRECTION\s+(\w+)", item)
        layers = re.findall(r"\+\s+LAYER\s+(\S+)", item)
        placed = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", item)
        layout["pins"][unescape(name)] = {
            "net": unescape(net.group(1)) if net else None,
            "direction": direction.group(1) if direction else "INPUT",
            "layers": layers,
            "special": "+ SPECIAL" in item,
            "xy": (int(placed.group(1)) / scale, int(placed.group(2)) / scale) if placed else None,
        }

    for item in statements(parts["NETS"]):
        name = unescape(re.match(r"-\s+(\S+)", item).group(1))
        head = item.split("+")[0]
        connections = [(unescape(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
        layout["nets"][name] = connections
        wiring = re.search(r"\+\s+(?:ROUTED|FIXED|COVER|NOSHIELD)\s+(.*?)(?=\+\s+(?:USE|SOURCE|WEIGHT|PROPERTY|SHAPE)\b|$)", item, re.S)
        if wiring:
            for piece in re.split(r"\bNEW\b", wiring.group(1)):
                words = piece.split()
                if not words:
                    continue
                points = re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)", piece.split("RECT")[0])
                layout["routing"].append((name, words[0], points, scale))

    for item in statements(parts.get("SPECIALNETS", "")):
        layout["special_layers"].update(re.findall(r"(?:ROUTED|FIXED|COVER|SHIELD\s+\S+|NEW)\s+(M\d|Pad)\b", item))

    for item in statements(parts.get("BLOCKAGES", "")):
        box = re.search(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", item)
        if not box:
            continue
        rect = tuple(int(v) / scale for v in box.groups())
        layer = re.search(r"-\s+LAYER\s+(\S+)", item)
        if layer:
            layout["layer_blockages"].append((layer.group(1), rect))
        elif "PLACEMENT" in item:
            layout["placement_blockages"].append(rect)
    return layout


def component_box(component, masters):
    width, height = masters[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def inside(inner, outer, slack=0.001):
    return (inner[0] >= outer[0] - slack and inner[1] >= outer[1] - slack
            and inner[2] <= outer[2] + slack and inner[3] <= outer[3] + slack)


def area(box):
    return max(0.0, box[2] - box[0]) * max(0.0, box[3] - box[1])


def is_cell(master):
    return master["class"].startswith("CORE") and "WELLTAP" not in master["class"] and "SPACER" not in master["class"]


def check_utilization(check, layout, settings, masters, design):
    target = UTILIZATION.get(design)
    if target is None:
        return
    if settings.get("utilization_target") != target:
        check.fail(f"utilization: settings aim at {settings.get('utilization_target')} %, the specification at {target} %")
    margin = settings["core_margin"]
    core = (margin, margin, settings["die_width"] - margin, settings["die_height"] - margin)
    cells = 0.0
    macros = 0.0
    for component in layout["components"].values():
        master = masters.get(component["master"])
        if master is None:
            check.fail(f"utilization: no LEF for {component['master']}")
            return
        width, height = master["size"]
        if master["class"].startswith("BLOCK"):
            if component.get("status") == "UNPLACED":
                check.fail("utilization: a macro is not placed")
                return
            macros += area(component_box(component, masters)) if overlaps(component_box(component, masters), core) else 0.0
        elif is_cell(master):
            cells += width * height
    utilization = 100.0 * cells / (area(core) - macros)
    line = f"utilization {utilization:.1f} % of the core beside the macros (target {target:.0f} +- {UTILIZATION_TOLERANCE:.0f})"
    if abs(utilization - target) > UTILIZATION_TOLERANCE:
        check.fail(line, key=f"{design.removeprefix('pcc_')}_utilization")
    else:
        check.note(line)


def check_outline(check, layout, settings):
    die = layout["die"]
    if abs(die[2] - die[0] - settings["die_width"]) > 0.01 or abs(die[3] - die[1] - settings["die_height"]) > 0.01:
        check.fail(f"outline: die {die} is not {settings['die_width']} x {settings['die_height']} as set")


def check_keepout(check, layout, settings, masters, design):
    if design != TOP_LEVEL:
        return
    if "keepout" not in settings:
        check.fail("keep-out: the settings of the top give none")
        return
    keepout = tuple(settings["keepout"])
    width, height = settings["die_width"], settings["die_height"]
    side = (width * height * KEEPOUT_SHARE) ** 0.5
    centre = (width * KEEPOUT_CENTRE[0], height * KEEPOUT_CENTRE[1])
    expected = (centre[0] - side / 2, centre[1] - side / 2, centre[0] + side / 2, centre[1] + side / 2)
    if any(abs(a - b) > 0.5 for a, b in zip(keepout, expected)):
        check.fail(f"keep-out: {keepout} is not the specification's square {tuple(round(v, 1) for v in expected)}")
    for name, component in layout["components"].items():
        if component.get("status") == "UNPLACED":
            continue
        if overlaps(component_box(component, masters), keepout):
            check.fail(f"keep-out: {name} ({component['master']}) lies in it")
    for pin, data in layout["pins"].items():
        if data["xy"] and keepout[0] < data["xy"][0] < keepout[2] and keepout[1] < data["xy"][1] < keepout[3]:
            check.fail(f"keep-out: pin {pin} lies in it")
    if not any(inside(keepout, box) for box in layout["placement_blockages"]):
        check.fail("keep-out: no placement blockage covers it")
    for layer in settings["keepout_layers"]:
        if not any(name == layer and inside(keepout, box) for name, box in layout["layer_blockages"]):
            check.fail(f"keep-out: no routing blockage on {layer} covers it")
    for layer in ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]:
        if layer not in settings["keepout_layers"]:
            check.fail(f"keep-out: {layer} is not blocked")
    for net, layer, points, scale in layout["routing"]:
        if layer not in LAYERS[:7]:
            continue
        if any(overlaps(segment, keepout) for segment in segments(points, scale)):
            check.fail(f"keep-out: net {net} is routed on {layer} in it")


def segments(points, scale):
    """Boxes of the wire pieces of one routed path, with '*' taken from the point before."""
    boxes = []
    previous = None
    for x, y in points:
        x = previous[0] if x == "*" else int(x) / scale
        y = previous[1] if y == "*" else int(y) / scale
        if previous is not None:
            boxes.append((min(x, previous[0]), min(y, previous[1]), max(x, previous[0]), max(y, previous[1])))
        else:
            boxes.append((x, y, x, y))
        previous = (x, y)
    return [(a - 0.001, b - 0.001, c + 0.001, d + 0.001) for a, b, c, d in boxes]


def check_channels(check, layout, masters, design):
    if design != TOP_LEVEL:
        return
    blocks = [(name, component_box(c, masters)) for name, c in layout["components"].items()
              if c.get("status") != "UNPLACED" and masters[c["master"]]["class"].startswith("BLOCK")]
    for name, box in blocks:
        for other, neighbour in blocks:
            if other == name:
                continue
            if box[2] <= neighbour[0] and min(box[3], neighbour[3]) > max(box[1], neighbour[1]):
                gap = neighbour[0] - box[2]
            elif box[3] <= neighbour[1] and min(box[2], neighbour[2]) > max(box[0], neighbour[0]):
                gap = neighbour[1] - box[3]
            else:
                continue
            between = [b for n, b in blocks if n not in (name, other)
                       and overlaps((min(box[2], neighbour[0]), min(box[3], neighbour[1]),
                                     max(box[2], neighbour[0]), max(box[3], neighbour[1])), b)]
            if gap > CHANNEL_MAX + 0.01 and not between:
                check.fail(f"channel: {gap:.1f} um between {name} and {other}, over {CHANNEL_MAX}")


def pin_edge(xy, die):
    x, y = xy
    distances = {"west": abs(x - die[0]), "east": abs(die[2] - x), "south": abs(y - die[1]), "north": abs(die[3] - y)}
    return min(distances, key=distances.get)


def read_pin_table(path):
    """Center and layer of every pin row, or None where the level has no table."""
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except FileNotFoundError:
        return None
    table = {}
    for line in lines:
        words = line.split()
        if words and words[0] == "pin":
            if len(words) != 9:
                raise SystemExit(f"check_floorplan: cannot read the row '{line}' of {path}")
            table[words[1]] = (words[4], float(words[5]), float(words[6]))
    if not table:
        raise SystemExit(f"check_floorplan: {path} has no pin rows")
    return table


def check_pins(check, layout, settings, table):
    die = layout["die"]
    for name, data in layout["pins"].items():
        if data["special"]:
            continue
        if data["xy"] is None:
            check.fail(f"pins: {name} is not placed")
            continue
        port = name.split("[")[0]
        side = next((s for s, patterns in settings["pin_sides"].items()
                     if any(fnmatch.fnmatchcase(name, p) or fnmatch.fnmatchcase(port, p) for p in patterns)), None)
        if side is None:
            check.fail(f"pins: {name} has no side in the settings")
            continue
        edge = pin_edge(data["xy"], die)
        if edge != side:
            check.fail(f"pins: {name} is on the {edge} edge, not {side}")
    placed = sorted((data["layers"][0] if data["layers"] else "", data["xy"], name)
                    for name, data in layout["pins"].items() if data["xy"] and not data["special"])
    for (layer, xy, name), (other_layer, other_xy, other) in zip(placed, placed[1:]):
        if layer == other_layer and abs(xy[0] - other_xy[0]) + abs(xy[1] - other_xy[1]) < PIN_SPACING:
            check.fail(f"pins: {name} and {other} overlap at {xy} on {layer}")
    if table is None:
        check.fail("pins: the level has no pin table")
        return
    signal = {name for name, data in layout["pins"].items() if not data["special"]}
    moved = sorted(name for name in signal & set(table)
                   if layout["pins"][name]["xy"] is None or layout["pins"][name]["layers"] != [table[name][0]]
                   or abs(layout["pins"][name]["xy"][0] - table[name][1]) > 0.0005
                   or abs(layout["pins"][name]["xy"][1] - table[name][2]) > 0.0005)
    if moved:
        check.fail(f"pins: {len(moved)} pins stand off their table's place, such as {moved[:3]}")
    extra = sorted(signal - set(table))
    if extra:
        check.fail(f"pins: {len(extra)} pins have no row in the pin table, such as {extra[:3]}")
    missing = sorted(set(table) - signal)
    if missing:
        check.fail(f"pins: {len(missing)} pins of the pin table are missing, such as {missing[:3]}")


def pin_side_of_macro(master):
    width, height = master["size"]
    sides = set()
    for pin in master["pins"].values():
        if pin["use"] in ("POWER", "GROUND") or pin["rect"] is None:
            continue
        x1, y1, x2, y2 = pin["rect"]
        distances = {"left": x1, "right": width - x2, "bottom": y1, "top": height - y2}
        sides.add(min(distances, key=distances.get))
    return sides.pop() if len(sides) == 1 else None


ORIENTED_SIDE = {
    ("left", "N"): "left", ("left", "FN"): "right", ("left", "S"): "right", ("left", "FS"): "left",
    ("right", "N"): "right", ("right", "FN"): "left", ("right", "S"): "left", ("right", "FS"): "right",
}


def check_macros(check, layout, settings, masters):
    margin = settings["core_margin"]
    core = (margin, margin, settings["die_width"] - margin, settings["die_height"] - margin)
    macros = [(name, c) for name, c in layout["components"].items() if masters[c["master"]]["class"].startswith("BLOCK")]
    for name, component in macros:
        if component.get("status") == "UNPLACED":
            check.fail(f"macros: {name} is not placed")
            continue
        master = masters[component["master"]]
        drawn = pin_side_of_macro(master)
        if drawn is None:
            continue
        side = ORIENTED_SIDE.get((drawn, component["orient"]))
        box = component_box(component, masters)
        if side is None:
            check.fail(f"macros: {name} in orientation {component['orient']} is not allowed")
            continue
        if side == "left":
            strip = (box[0] - FACING_DEPTH, box[1], box[0], box[3])
        else:
            strip = (box[2], box[1], box[2] + FACING_DEPTH, box[3])
        blocked = [other for other, c in macros if other != name and overlaps(strip, component_box(c, masters))]
        if not inside(strip, core) or blocked:
            check.fail(f"macros: the pins of {name} face {'the core edge' if not blocked else blocked[0]}, not the logic")


def driver_of(layout, masters, net):
    for inst, pin in layout["nets"].get(net, []):
        if inst == "PIN":
            if layout["pins"][pin]["direction"] == "INPUT":
                return ("PIN", pin)
            continue
        master = masters[layout["components"][inst]["master"]]
        if master["pins"].get(pin, {}).get("direction") == "OUTPUT":
            return (inst, pin)
    return None


def source_port(layout, masters, nets_of, inst, pin):
    """Port behind an input pin, through clock gates, buffers and inverters."""
    net = nets_of.get((inst, pin))
    for _ in range(64):
        if net is None:
            return None
        driver = driver_of(layout, masters, net)
        if driver is None:
            return None
        if driver[0] == "PIN":
            return driver[1]
        master_name = layout["components"][driver[0]]["master"]
        if master_name.startswith("ICG"):
            net = nets_of.get((driver[0], "CLK"))
        elif master_name.startswith(PASS_THROUGH):
            net = nets_of.get((driver[0], "A"))
        else:
            return None
    return None


def check_chains(check, layout, settings, masters):
    nets_of = {}
    for net, connections in layout["nets"].items():
        for connection in connections:
            nets_of[connection] = net
    flops = sorted(name for name, c in layout["components"].items() if c["master"].startswith("SDFH"))
    others = sorted(name for name, c in layout["components"].items()
                    if re.match(r"(DFF|DHL|DLL|SDFL|ASYNC)", c["master"]))
    for name in others[:5]:
        check.fail(f"scan: {name} ({layout['components'][name]['master']}) is no scan flop")
    if not flops:
        check.fail("scan: no scan flops")
        return

    domain = {}
    for flop in flops:
        domain[flop] = source_port(layout, masters, nets_of, flop, "CLK")
        if domain[flop] is None:
            check.fail(f"scan: no clock port found behind {flop}")
        if source_port(layout, masters, nets_of, flop, "SE") != "scan_en":
            check.fail(f"scan: SE of {flop} is not driven from scan_en")

    def successors(net):
        found = []
        seen = set()
        pending = [net]
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in layout["nets"].get(current, []):
                if inst == "PIN":
                    if pin.startswith("scan_out["):
                        found.append(("PIN", pin))
                    continue
                master_name = layout["components"][inst]["master"]
                if pin == "SI" and master_name.startswith("SDFH"):
                    found.append((inst, pin))
                elif pin == "A" and master_name.startswith(PASS_THROUGH):
                    output = nets_of.get((inst, "Y"))
                    if output:
                        pending.append(output)
        return found

    on_chain = {}
    lengths = {}
    expected = {int(index): clock for index, clock in settings["scan_chains"]}
    for index, clock in sorted(expected.items()):
        start = nets_of.get(("PIN", f"scan_in[{index}]"))
        chain = []
        following = successors(start) if start else []
        ending = None
        while True:
            if len(following) != 1:
                check.fail(f"scan: chain {index} forks or breaks after {chain[-1] if chain else 'its input'} ({len(following)} successors)")
                break
            inst, pin = following[0]
            if inst == "PIN":
                ending = pin
                break
            if inst in on_chain:
                check.fail(f"scan: {inst} is on chains {on_chain[inst]} and {index}")
                break
            on_chain[inst] = index
            chain.append(inst)
            following = successors(nets_of.get((inst, "QN")))
        if ending is not None and ending != f"scan_out[{index}]":
            check.fail(f"scan: chain {index} ends on {ending}")
        if not chain:
            check.fail(f"scan: chain {index} holds no flop")
            continue
        clocks = {domain[flop] for flop in chain}
        if clocks != {clock}:
            check.fail(f"scan: chain {index} runs on {sorted(c or '?' for c in clocks)}, not {clock} alone")
        if fnmatch.fnmatchcase(chain[-1], settings["sync_first_stage"]):
            check.fail(f"scan: chain {index} ends on a synchronizer's first stage, {chain[-1]}")
        lengths.setdefault(clock, []).append(len(chain))
        check.note(f"scan chain {index} on {clock}: {len(chain)} flops")

    missing = [flop for flop in flops if flop not in on_chain]
    if missing:
        check.fail(f"scan: {len(missing)} flops on no chain, such as {missing[:3]}")
    for clock, counts in lengths.items():
        if max(counts) - min(counts) > CHAIN_SPREAD:
            check.fail(f"scan: chains on {clock} are not balanced ({counts})")
    used = {domain[flop] for flop in flops}
    for clock in used - set(expected.values()):
        check.fail(f"scan: flops on {clock} but no chain for it")


def check_layers(check, layout, settings, design):
    allowed = TOP_LAYER[design]
    if settings["top_routing_layer"] != allowed:
        check.fail(f"layers: settings route up to {settings['top_routing_layer']}, the specification allows {allowed}")
    if not settings["signal_layers"].endswith("-" + allowed):
        check.fail(f"layers: signal layers {settings['signal_layers']} do not end at {allowed}")
    limit = LAYERS.index(allowed)
    for name, data in layout["pins"].items():
        for layer in data["layers"]:
            if data["special"]:
                if design != TOP_LEVEL and layer != "M5":
                    check.fail(f"layers: supply pin {name} on {layer}, not on the M5 straps")
            elif LAYERS.index(layer) > limit:
                check.fail(f"layers: pin {name} on {layer}, above {allowed}")
    for net, layer, points, scale in layout["routing"]:
        if layer in LAYERS and LAYERS.index(layer) > limit:
            check.fail(f"layers: net {net} routed on {layer}, above {allowed}")
            break
    if design != TOP_LEVEL:
        above = sorted(layer for layer in layout["special_layers"] if layer in LAYERS and LAYERS.index(layer) > limit)
        if above:
            check.fail(f"layers: supply wires on {above}, above {allowed}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--pending", help="the pending list, whose own keys mark known misses")
    arguments = parser.parse_args()

    pending = set()
    if arguments.pending:
        with open(arguments.pending) as handle:
            for row in handle:
                words = row.split()
                if len(words) >= 2 and ":" not in words[0]:
                    pending.add(words[0])

    settings = read_settings(arguments.settings)
    masters = read_lefs(arguments.lef)
    layout = read_def(arguments.def_file)
    design = layout["design"]
    if design not in TOP_LAYER:
        raise SystemExit(f"check_floorplan: unknown level {design}")
    unknown = sorted({c["master"] for c in layout["components"].values() if c["master"] not in masters})
    if unknown:
        raise SystemExit(f"check_floorplan: no LEF for {unknown[:5]}")

    check = Check()
    check_outline(check, layout, settings)
    check_utilization(check, layout, settings, masters, design)
    check_keepout(check, layout, settings, masters, design)
    check_channels(check, layout, masters, design)
    table_path = Path(arguments.settings).resolve().parent / "pins" / f"{design}.pins"
    check_pins(check, layout, settings, read_pin_table(table_path))
    check_macros(check, layout, settings, masters)
    check_chains(check, layout, settings, masters)
    check_layers(check, layout, settings, design)

    for line in check.notes:
        print(f"{design}: {line}")
    failed = 0
    for line, key in check.failures:
        if key in pending:
            print(f"{design}: OPEN {line} (listed as {key})")
        else:
            print(f"{design}: FAIL {line}")
            failed += 1
    level_prefix = design.removeprefix("pcc_") + "_"
    for key in sorted(pending):
        if key.startswith(level_prefix) and key.endswith("_utilization") and key not in check.keys_failed:
            print(f"{design}: FAIL {key} is listed as pending but nothing fails under it")
            failed += 1
    print(f"{design}: floorplan check {'failed' if failed else 'passed'} ({failed} failures)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
