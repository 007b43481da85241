#!/usr/bin/env python3
"""Write each level's pin table and start DEF from its ordered port list and macro table."""

import argparse
import difflib
import fnmatch
import json
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
LEVELS = ("pcc_lane", "pcc_frontend", "pcc_top")
RTL = {"pcc_lane": "rtl/lane/pcc_lane.sv", "pcc_frontend": "rtl/frontend/pcc_frontend.sv",
       "pcc_top": "rtl/top/pcc_top.sv"}

# Geometry in nm
TRACK_OFFSET = 12
TRACK_PITCH = 48
MIN_TRACKS_APART = 2
PIN_WIDTH = 24
PIN_DEPTH = 84
SITE_WIDTH = 54
ROW_HEIGHT = 270
SITE = "asap7sc7p5t"
EDGE_LAYER = {"west": "M4", "east": "M4", "south": "M5", "north": "M5"}
EDGES = ("west", "south", "east", "north")
ORIENTATIONS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")

# M5 straps as the grid scripts draw them: pairs from the core edge plus an
# offset, the second strap of a pair 72 nm beyond the first. A strap is wider
# than 25 nm, so the deck asks 72 nm from it to a pin. The partitions give
# their offset in their settings, and the top's grid script its own.
TOP_STRAP_OFFSET = 2000
STRAP_PITCH = {"pcc_lane": 5400, "pcc_frontend": 5400, "pcc_top": 10800}
TOP_STRAP_WIDTH = 120
STRAP_GAP = 72
STRAP_SPACING = 72

SETTINGS_DUMP = r"""
package require json::write
source [lindex $argv 0]
set fields {}
foreach name {die_width die_height core_margin power_strap_width power_strap_offset} {
  if {[info exists $name]} {
    lappend fields $name [set $name]
  }
}
set sides {}
foreach {side patterns} $pin_sides {
  set quoted {}
  foreach pattern $patterns {
    lappend quoted [json::write string $pattern]
  }
  lappend sides $side [json::write array {*}$quoted]
}
lappend fields pin_sides [json::write object {*}$sides]
puts [json::write object {*}$fields]
"""


class PinError(Exception):
    pass


def nm(value):
    return int(round(float(value) * 1000))


def um(value):
    return f"{value / 1000:.3f}"


def read_settings(design):
    path = ROOT / "flow" / f"{design}.tcl"
    result = subprocess.run(["tclsh", "/dev/stdin", str(path)], input=SETTINGS_DUMP,
                            capture_output=True, text=True, cwd=ROOT)
    if result.returncode != 0:
        raise PinError(f"cannot read {path}: {result.stderr.strip()}")
    return json.loads(result.stdout)


def read_ports(design):
    path = ROOT / RTL[design]
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", path.read_text(), flags=re.S)
    header = re.search(rf"\bmodule\s+{design}\b(.*?)\)\s*;", text, re.S)
    if not header:
        raise PinError(f"{path}: no header of module {design}")
    body = header.group(1)
    ports = {}
    for match in re.finditer(r"\b(input|output|inout)\s+(?:logic|wire)?\s*(?:\[(\d+):(\d+)\])?\s*(\w+)", body):
        direction, high, low, name = match.groups()
        if high is None:
            ports[name] = direction
        else:
            for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                ports[f"{name}[{bit}]"] = direction
    if not ports:
        raise PinError(f"{path}: module {design} has no ports")
    return ports


def expand(word):
    match = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", word)
    if not match:
        return [word]
    name, first, last = match.group(1), int(match.group(2)), int(match.group(3))
    step = 1 if last >= first else -1
    return [f"{name}[{bit}]" for bit in range(first, last + step, step)]


def read_macros(path):
    """Rows of instance, master, x and y in nm, and orientation, in the order of the file."""
    macros = []
    for number, raw in enumerate(path.read_text().splitlines(), 1):
        words = raw.split("#", 1)[0].split()
        if not words:
            continue
        where = f"{path.name}:{number}"
        if len(words) != 5 or words[4] not in ORIENTATIONS:
            raise PinError(f"{where}: cannot read '{raw.strip()}'")
        name, master, x, y, orientation = words
        try:
            location = (float(x) * 1000, float(y) * 1000)
        except ValueError:
            raise PinError(f"{where}: cannot read '{raw.strip()}'") from None
        if any(abs(value - round(value)) > 1e-6 for value in location):
            raise PinError(f"{where}: {name} is off the 1 nm grid")
        if any(name == macro[0] for macro in macros):
            raise PinError(f"{where}: {name} has two rows")
        macros.append((name, master, round(location[0]), round(location[1]), orientation))
    return macros


def read_order(path):
    """Groups as dictionaries, in the order of the file."""
    groups = []
    supply = None
    for number, raw in enumerate(path.read_text().splitlines(), 1):
        line = raw.split("#", 1)[0].rstrip()
        if not line:
            continue
        words = line.split()
        where = f"{path.name}:{number}"
        if raw[0].isspace():
            if not groups or groups[-1]["kind"] == "pin":
                raise PinError(f"{where}: ports outside a group")
            for word in words:
                top, _, partition = word.partition("=")
                names = expand(top)
                sources = expand(partition) if partition else names
                if len(names) != len(sources):
                    raise PinError(f"{where}: {word} pairs ranges of different lengths")
                groups[-1]["ports"] += list(zip(names, sources))
            continue
        keyword, arguments = words[0], words[1:]
        within = None
        if "within" in arguments:
            at = arguments.index("within")
            within = (nm(arguments[at + 1]), nm(arguments[at + 2]))
            arguments = arguments[:at] + arguments[at + 3:]
        try:
            if keyword == "supply":
                supply = arguments
            elif keyword == "group":
                edge, layer, start, pitch = arguments
                groups.append({"kind": "group", "edge": edge, "layer": layer, "start": nm(start),
                               "pitch": nm(pitch), "within": within, "ports": [], "where": where})
            elif keyword == "pin":
                exact = "exact" in arguments
                port, edge, layer, position = [word for word in arguments if word != "exact"]
                groups.append({"kind": "pin", "edge": edge, "layer": layer, "start": nm(position),
                               "exact": exact, "within": within, "ports": [(port, port)], "where": where})
            elif keyword == "from":
                shift = nm(arguments[1]) if len(arguments) > 1 else 0
                groups.append({"kind": "from", "level": arguments[0], "shift": shift,
                               "within": within, "ports": [], "where": where})
            else:
                raise PinError(f"{where}: unknown keyword {keyword}")
        except ValueError:
            raise PinError(f"{where}: cannot read '{line.strip()}'") from None
    if supply is None or len(supply) < 2:
        raise PinError(f"{path.name}: no supply line")
    return groups, supply


class Level:
    def __init__(self, design, settings, macros):
        self.design = design
        self.settings = settings
        self.macros = macros
        self.die = (0, 0, nm(settings["die_width"]), nm(settings["die_height"]))
        margin = nm(settings["core_margin"])
        self.sites = (self.die[2] - 2 * margin) // SITE_WIDTH
        self.rows = (self.die[3] - 2 * margin) // ROW_HEIGHT
        self.core = (margin, margin, margin + self.sites * SITE_WIDTH, margin + self.rows * ROW_HEIGHT)
        self.straps = []
        width = nm(settings["power_strap_width"]) if "power_strap_width" in settings else TOP_STRAP_WIDTH
        first = margin + (nm(settings["power_strap_offset"]) if "power_strap_offset" in settings else TOP_STRAP_OFFSET)
        while first - width // 2 < self.core[2]:
            self.straps.append((first - width // 2, first + width + STRAP_GAP + width // 2))
            first += STRAP_PITCH[design]

    def span(self, edge):
        return (self.core[1], self.core[3]) if edge in ("west", "east") else (self.core[0], self.core[2])

    def blocked(self, layer, center):
        if layer != "M5":
            return False
        low, high = center - PIN_WIDTH // 2, center + PIN_WIDTH // 2
        return any(high > west - STRAP_SPACING and low < east + STRAP_SPACING for west, east in self.straps)


def on_track(position):
    return (position - TRACK_OFFSET) % TRACK_PITCH == 0


def snap(position):
    return TRACK_OFFSET + round((position - TRACK_OFFSET) / TRACK_PITCH) * TRACK_PITCH


def assign(level, groups, tables, notes):
    """Position along the edge of every port, as {port: (edge, layer, along)}."""
    placed = {}
    for group in groups:
        where = group["where"]
        if group["kind"] == "from":
            partition = tables.get(group["level"])
            if partition is None:
                raise PinError(f"{where}: no table of {group['level']} yet")
            instances = [macro for macro in level.macros if macro[1] == group["level"]]
            if not instances:
                raise PinError(f"{where}: the macro table of {level.design} has no {group['level']}")
            origin = instances[0][2:4]
            for port, source in group["ports"]:
                if source not in partition:
                    raise PinError(f"{where}: {group['level']} has no pin {source}")
                edge, layer, along = partition[source]
                along += origin[1] if edge in ("west", "east") else origin[0]
                along += group["shift"]
                if level.blocked(layer, along):
                    raise PinError(f"{where}: {port} at {um(along)} beside {group['level']}'s {source} is on a strap")
                placed[port] = (edge, layer, along)
            continue

        edge, layer = group["edge"], group["layer"]
        if edge not in EDGE_LAYER or EDGE_LAYER[edge] != layer:
            raise PinError(f"{where}: {layer} is not the pin layer of the {edge} edge")
        if group["kind"] == "group" and group["pitch"] % TRACK_PITCH:
            raise PinError(f"{where}: pitch {um(group['pitch'])} is not a whole number of tracks")
        previous = None
        for index, (port, _) in enumerate(group["ports"]):
            wanted = group["start"] + index * group.get("pitch", 0)
            along = snap(wanted)
            if along != wanted:
                notes.append(f"{level.design}: {port} snapped from {um(wanted)} to the track at {um(along)}")
            if previous is not None and along < previous + MIN_TRACKS_APART * TRACK_PITCH:
                along = previous + MIN_TRACKS_APART * TRACK_PITCH
            if level.blocked(layer, along):
                if group.get("exact"):
                    raise PinError(f"{where}: {port} must stand at {um(along)}, on a strap")
                start = along
                if group["kind"] == "group":
                    while level.blocked(layer, along):
                        along += TRACK_PITCH
                else:
                    step = 1
                    while all(level.blocked(layer, start + sign * step * TRACK_PITCH) for sign in (1, -1)):
                        step += 1
                    along = start + step * TRACK_PITCH
                    if level.blocked(layer, along):
                        along = start - step * TRACK_PITCH
                notes.append(f"{level.design}: {port} moved from the strap at {um(start)} to the free track at {um(along)}")
            if group.get("exact") and along != wanted:
                raise PinError(f"{where}: {port} must stand at {um(wanted)} exactly")
            placed[port] = (edge, layer, along)
            previous = along

    for group in groups:
        if group["within"]:
            low, high = group["within"]
            for port, _ in group["ports"]:
                if not low <= placed[port][2] <= high:
                    raise PinError(f"{group['where']}: {port} at {um(placed[port][2])} is outside {um(low)} to {um(high)}")
    return placed


def check(level, ports, groups, placed):
    listed = [port for group in groups for port, _ in group["ports"]]
    twice = sorted({port for port in listed if listed.count(port) > 1})
    if twice:
        raise PinError(f"{level.design}: listed more than once: {' '.join(twice)}")
    missing = sorted(set(ports) - set(listed))
    extra = sorted(set(listed) - set(ports))
    if missing:
        raise PinError(f"{level.design}: ports without a pin: {' '.join(missing)}")
    if extra:
        raise PinError(f"{level.design}: pins of no port: {' '.join(extra)}")
    sides = level.settings["pin_sides"]
    for port, (edge, layer, along) in placed.items():
        if not on_track(along):
            raise PinError(f"{level.design}: {port} at {um(along)} is off the {layer} tracks")
        low, high = level.span(edge)
        if along - PIN_WIDTH // 2 < low or along + PIN_WIDTH // 2 > high:
            raise PinError(f"{level.design}: {port} at {um(along)} is outside the core span {um(low)} to {um(high)}")
        if level.blocked(layer, along):
            raise PinError(f"{level.design}: {port} at {um(along)} is too close to an M5 strap")
        side = next((side for side, patterns in sides.items()
                     if any(fnmatch.fnmatchcase(port, p) or fnmatch.fnmatchcase(port.split("[")[0], p)
                            for p in patterns)), None)
        if side != edge:
            raise PinError(f"{level.design}: {port} is on the {edge} edge, the floorplan gives it {side}")
    for edge in EDGES:
        row = sorted((along, port) for port, (side, _, along) in placed.items() if side == edge)
        for (along, port), (next_along, other) in zip(row, row[1:]):
            if next_along - along < MIN_TRACKS_APART * TRACK_PITCH:
                raise PinError(f"{level.design}: {port} and {other} are {um(next_along - along)} apart")


def rectangle(level, edge, along):
    """Center, and size in x and y, of a pin flush with its edge."""
    if edge == "west":
        return (PIN_DEPTH // 2, along), (PIN_DEPTH, PIN_WIDTH)
    if edge == "east":
        return (level.die[2] - PIN_DEPTH // 2, along), (PIN_DEPTH, PIN_WIDTH)
    if edge == "south":
        return (along, PIN_DEPTH // 2), (PIN_WIDTH, PIN_DEPTH)
    return (along, level.die[3] - PIN_DEPTH // 2), (PIN_WIDTH, PIN_DEPTH)


def ordered(placed):
    return sorted(placed.items(), key=lambda item: (EDGES.index(item[1][0]), item[1][2]))


def table_text(header, level, ports, placed, supply):
    rows = [["pin", port, ports[port], edge, layer, um(rectangle(level, edge, along)[0][0]),
             um(rectangle(level, edge, along)[0][1]), um(PIN_WIDTH), um(PIN_DEPTH)]
            for port, (edge, layer, along) in ordered(placed)]
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    lines = [header,
             "# Each pin row gives the port, its direction, edge and layer, the center of",
             "# its rectangle in um from the south-west corner, and its width along and",
             "# depth into the edge.",
             f"design {level.design}",
             "die " + " ".join(um(value) for value in level.die),
             "core " + " ".join(um(value) for value in level.core),
             "supply " + " ".join(supply)]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return "\n".join(lines) + "\n"


def def_text(header, level, ports, placed):
    lines = [header, "VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;',
             f"DESIGN {level.design} ;", "UNITS DISTANCE MICRONS 1000 ;",
             f"DIEAREA ( {level.die[0]} {level.die[1]} ) ( {level.die[2]} {level.die[3]} ) ;"]
    for row in range(level.rows):
        orientation = "N" if row % 2 == 0 else "FS"
        lines.append(f"ROW ROW_{row} {SITE} {level.core[0]} {level.core[1] + row * ROW_HEIGHT} "
                     f"{orientation} DO {level.sites} BY 1 STEP {SITE_WIDTH} 0 ;")
    lines.append(f"COMPONENTS {len(level.macros)} ;")
    for name, master, x, y, orientation in level.macros:
        lines.append(f"    - {name} {master} + FIXED ( {x} {y} ) {orientation} ;")
    lines += ["END COMPONENTS", f"PINS {len(placed)} ;"]
    for port, (edge, layer, along) in sorted(placed.items()):
        (x, y), (width, height) = rectangle(level, edge, along)
        lines += [f"    - {port} + NET {port} + DIRECTION {ports[port].upper()} + USE SIGNAL",
                  "      + PORT",
                  f"        + LAYER {layer} ( {-width // 2} {-height // 2} ) ( {width // 2} {height // 2} )",
                  f"        + FIXED ( {x} {y} ) N ;"]
    lines += ["END PINS", "END DESIGN"]
    return "\n".join(lines) + "\n"


def compare(path, text):
    """Lines that tell how the committed file at path differs from text, or none."""
    if not path.is_file():
        return [f"{path} is missing"]
    committed = path.read_text()
    if committed == text:
        return []
    diff = difflib.unified_diff(committed.splitlines(), text.splitlines(), str(path), "generated", lineterm="", n=0)
    return list(diff)[2:12] + [f"{path} is not what scripts/pin_assign.py writes"]


def header_line(sources):
    return f"# Generated by scripts/pin_assign.py from {', '.join(sources)}. Do not edit."


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--output", type=Path, default=ROOT / "flow" / "pins",
                        help="folder of the tables and DEFs (flow/pins)")
    parser.add_argument("--check", type=Path, metavar="DIR",
                        help="write nothing, and fail unless the tables and DEFs in DIR are what would be written")
    arguments = parser.parse_args()
    if not arguments.check:
        arguments.output.mkdir(parents=True, exist_ok=True)

    tables = {}
    notes = []
    differences = []
    try:
        for design in LEVELS:
            order = ROOT / "flow" / "pins" / f"{design}.order"
            groups, supply = read_order(order)
            macros = ROOT / "flow" / "pins" / f"{design}.macros"
            level = Level(design, read_settings(design), read_macros(macros))
            ports = read_ports(design)
            placed = assign(level, groups, tables, notes)
            check(level, ports, groups, placed)
            tables[design] = placed
            # The macro table is a source of the pin table only where partition pins follow it
            sources = [f"flow/pins/{design}.order", RTL[design], f"flow/{design}.tcl"]
            partitions = list(dict.fromkeys(f"flow/pins/{group['level']}.pins"
                                            for group in groups if group["kind"] == "from"))
            def_sources = sources + [f"flow/pins/{design}.macros"] + partitions
            table_sources = def_sources if partitions else sources
            texts = {"pins": table_text(header_line(table_sources), level, ports, placed, supply),
                     "def": def_text(header_line(def_sources), level, ports, placed)}
            for kind, text in texts.items():
                if arguments.check:
                    differences += compare(arguments.check / f"{design}.{kind}", text)
                else:
                    (arguments.output / f"{design}.{kind}").write_text(text)
            counts = ", ".join(f"{sum(side == edge for side, _, _ in placed.values())} {edge}" for edge in EDGES)
            print(f"pin-assign: {design}: {len(placed)} pins ({counts})")
    except (PinError, OSError, KeyError) as error:
        for line in notes:
            print(line)
        print(f"pin-assign: {error}", file=sys.stderr)
        return 1
    for line in notes:
        print(line)
    if differences:
        for line in differences:
            print(f"pin-assign: {line}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
