#!/usr/bin/env python3
"""Check that the hand-off views of each level agree with its netlist and layout."""

import argparse
import fnmatch
import hashlib
import math
import re
import sys
from pathlib import Path

CORNERS = ("SS", "TT", "FF")
MODES = ("func", "shift")
DIRECTIONS = {"input": "input", "output": "output", "inout": "inout",
              "I": "input", "O": "output", "B": "inout"}
SUPPLY_USES = {"POWER", "GROUND"}
TOLERANCE_UM = 0.0005
NUMBER = re.compile(r"-?\d+(?:\.\d+)?")

# Units that the constraints and the timing models must share: the option of
# set_units, the Liberty attribute and the base unit, whose case is free
UNITS = (("time", "time_unit", "s"), ("capacitance", "capacitive_load_unit", "f"),
         ("resistance", "pulling_resistance_unit", "ohm"))
PREFIXES = {"f": 1e-15, "p": 1e-12, "n": 1e-9, "u": 1e-6, "m": 1e-3, "": 1.0, "k": 1e3, "K": 1e3, "M": 1e6}

# DEF orientation as a map of a point relative to the placement
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


class ViewError(Exception):
    pass


def read_text(path):
    try:
        return Path(path).read_text(errors="replace")
    except OSError as error:
        raise ViewError(f"can't read {path}: {error.strerror}") from error


def expand(name, high, low):
    step = 1 if high <= low else -1
    return [f"{name}[{bit}]" for bit in range(high, low + step, step)]


def union(box, other):
    """The bounding box of two boxes given as [left, bottom, right, top], either of which may be None."""
    if len(other) != 4:
        raise ValueError("a rectangle without four coordinates")
    other = [min(other[0], other[2]), min(other[1], other[3]), max(other[0], other[2]), max(other[1], other[3])]
    if box is None:
        return other
    return [min(box[0], other[0]), min(box[1], other[1]), max(box[2], other[2]), max(box[3], other[3])]


def shown(names, limit=4):
    names = sorted(names)
    more = f" and {len(names) - limit} more" if len(names) > limit else ""
    return ", ".join(names[:limit]) + more


def compare_ports(ports, reference):
    """Differences between a view's ports and the netlist's, as text."""
    problems = []
    missing = set(reference) - set(ports)
    extra = set(ports) - set(reference)
    turned = [name for name in set(ports) & set(reference) if ports[name] != reference[name]]
    if missing:
        problems.append(f"{len(missing)} ports missing ({shown(missing)})")
    if extra:
        problems.append(f"{len(extra)} ports not in the netlist ({shown(extra)})")
    if turned:
        problems.append(f"{len(turned)} ports of another direction ({shown(turned)})")
    return problems


# Verilog netlist

def netlist_ports(path, level):
    text = read_text(path)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    match = re.search(r"\bmodule\s+\\?" + re.escape(level) + r"\s*(?:#\s*\(.*?\)\s*)?\((.*?)\)\s*;(.*?)\bendmodule\b",
                      text, flags=re.S)
    if not match:
        raise ViewError(f"no module {level} in {path}")
    header, body = match.groups()
    statements = body.split(";")
    # Ports declared in the header itself
    if re.search(r"\b(input|output|inout)\b", header):
        statements = re.split(r",(?=\s*(?:input|output|inout)\b)", header) + statements
    ports = {}
    for statement in statements:
        declaration = re.match(r"\s*(input|output|inout)\b(.*)", statement, flags=re.S)
        if not declaration:
            continue
        direction, rest = declaration.groups()
        rest = re.sub(r"\b(wire|reg|logic|signed|unsigned|tri)\b", " ", rest)
        width = re.match(r"\s*\[\s*(-?\d+)\s*:\s*(-?\d+)\s*\](.*)", rest, flags=re.S)
        names = width.group(3) if width else rest
        for name in re.findall(r"\\\S+|[A-Za-z_][\w$]*", names):
            name = name.lstrip("\\")
            bits = expand(name, int(width.group(1)), int(width.group(2))) if width else [name]
            for bit in bits:
                ports[bit] = direction
    if not ports:
        raise ViewError(f"module {level} in {path} declares no ports")
    return ports


# LEF abstract

def lef_view(path, level):
    tokens = re.sub(r"#[^\n]*", " ", read_text(path)).split()
    macro = None
    size = None
    pins = {}
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "MACRO":
            name = tokens[index + 1]
            end = tokens.index("END", index)
            while tokens[end + 1] != name:
                end = tokens.index("END", end + 1)
            if name == level:
                macro = tokens[index + 2:end]
            index = end + 2
            continue
        index += 1
    if macro is None:
        raise ViewError(f"no MACRO {level} in {path}")
    index = 0
    while index < len(macro):
        token = macro[index]
        if token == "SIZE":
            size = (float(macro[index + 1]), float(macro[index + 3]))
            index += 4
        elif token == "PIN":
            name = macro[index + 1]
            end = index + 2
            while not (macro[end] == "END" and macro[end + 1] == name):
                end += 1
            body = macro[index + 2:end]
            pin = {"direction": None, "use": "SIGNAL", "layers": set(), "box": None}
            for position, word in enumerate(body[:-1]):
                if word == "DIRECTION":
                    pin["direction"] = body[position + 1].lower()
                elif word == "USE":
                    pin["use"] = body[position + 1]
                elif word == "LAYER":
                    pin["layers"].add(body[position + 1])
                elif word == "RECT":
                    numbers = [float(value) for value in body[position + 1:position + 7] if NUMBER.fullmatch(value)]
                    pin["box"] = union(pin["box"], numbers[:4])
            pins[name] = pin
            index = end + 2
        elif token == "OBS":
            end = macro.index("END", index)
            index = end + 1
        else:
            index += 1
    if size is None:
        raise ViewError(f"MACRO {level} in {path} has no SIZE")
    if not pins:
        raise ViewError(f"MACRO {level} in {path} has no pins")
    return size, pins


# Liberty

LIBERTY_TOKEN = re.compile(r'"(?:\\.|[^"\\])*"|[(){}:;,]|[^\s(){}:;,"]+')


def liberty_groups(path):
    """The file as nested groups of [kind, names, attributes, children]."""
    text = read_text(path)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = LIBERTY_TOKEN.findall(text)
    root = ["", [], {}, []]
    stack = [root]
    index = 0
    try:
        while index < len(tokens):
            token = tokens[index]
            if token == "}":
                stack.pop()
                if not stack:
                    raise ViewError(f"unbalanced braces in {path}")
                index += 1
            elif token == ";":
                index += 1
            elif tokens[index + 1] == ":":
                end = index + 2
                while tokens[end] not in (";", "}") and not (end > index + 2 and tokens[end + 1] in (":", "(")):
                    end += 1
                stack[-1][2][token] = " ".join(word.strip('"') for word in tokens[index + 2:end])
                index = end
            elif tokens[index + 1] == "(":
                end = tokens.index(")", index)
                names = [word.strip('"') for word in tokens[index + 2:end] if word != ","]
                if end + 1 < len(tokens) and tokens[end + 1] == "{":
                    group = [token, names, {}, []]
                    stack[-1][3].append(group)
                    stack.append(group)
                    index = end + 2
                else:
                    # A complex attribute, such as capacitive_load_unit (1,ff)
                    stack[-1][2][token] = ",".join(names)
                    index = end + 1
            else:
                raise ViewError(f"can't parse {path} near '{' '.join(tokens[index:index + 6])}'")
    except (IndexError, ValueError) as error:
        raise ViewError(f"{path} ends inside a statement") from error
    if len(stack) != 1:
        raise ViewError(f"unbalanced braces in {path}")
    return root


def unit_scale(text, base):
    """The size of a unit such as 1ps, fF or 1kohm in its base unit, or None if it is not one of base."""
    match = re.fullmatch(r"(\d+(?:\.\d+)?)?([fpnumkKM]?)(?i:" + base + ")", text.strip())
    if not match:
        return None
    return float(match.group(1) or 1) * PREFIXES[match.group(2)]


def liberty_view(path, level):
    root = liberty_groups(path)
    libraries = [group for group in root[3] if group[0] == "library"]
    if len(libraries) != 1:
        raise ViewError(f"{path} holds {len(libraries)} libraries")
    library = libraries[0]
    units = {}
    for option, attribute, _ in UNITS:
        value = library[2].get(attribute)
        units[option] = value.replace(",", "") if value is not None else None
    types = {}
    for group in library[3]:
        if group[0] == "type" and group[1]:
            attributes = group[2]
            try:
                types[group[1][0]] = (int(attributes["bit_from"]), int(attributes["bit_to"]))
            except (KeyError, ValueError) as error:
                raise ViewError(f"bus type {group[1][0]} in {path} has no bit range") from error
    cells = [group for group in library[3] if group[0] == "cell" and group[1] == [level]]
    if len(cells) != 1:
        raise ViewError(f"{path} holds {len(cells)} cells named {level}")
    ports = {}
    for group in cells[0][3]:
        if group[0] == "pin":
            for name in group[1]:
                ports[name] = group[2].get("direction")
        elif group[0] == "bus":
            name = group[1][0]
            bus_type = group[2].get("bus_type")
            if bus_type not in types:
                raise ViewError(f"bus {name} in {path} has an unknown type {bus_type}")
            direction = group[2].get("direction")
            for bit in expand(name, *types[bus_type]):
                ports[bit] = direction
            for pin in group[3]:
                if pin[0] == "pin":
                    for bit in pin[1]:
                        if bit not in ports:
                            raise ViewError(f"pin {bit} of bus {name} in {path} lies outside its type")
                        ports[bit] = pin[2].get("direction", direction)
    if not ports:
        raise ViewError(f"cell {level} in {path} has no pins")
    unknown = [name for name, direction in ports.items() if direction not in DIRECTIONS]
    if unknown:
        raise ViewError(f"pins without a direction in {path} ({shown(unknown)})")
    return library[1][0] if library[1] else "", ports, units


# SPEF

def spef_view(path):
    name_map = {}
    ports = {}
    design = None
    section = None
    try:
        with open(path, errors="replace") as spef:
            for line in spef:
                fields = line.split()
                if not fields or fields[0].startswith("//"):
                    continue
                if fields[0] == "*DESIGN":
                    design = " ".join(fields[1:]).strip('"')
                elif fields[0] in ("*NAME_MAP", "*PORTS"):
                    section = fields[0]
                elif fields[0] in ("*D_NET", "*R_NET", "*POWER_NETS", "*GROUND_NETS", "*DEFINE", "*PDEFINE"):
                    break
                elif section == "*NAME_MAP" and fields[0].startswith("*") and len(fields) >= 2:
                    name_map[fields[0]] = fields[1]
                elif section == "*PORTS" and len(fields) >= 2:
                    name = name_map.get(fields[0], fields[0]).replace("\\", "")
                    if fields[1] not in DIRECTIONS:
                        raise ViewError(f"port {name} in {path} has direction {fields[1]}")
                    ports[name] = DIRECTIONS[fields[1]]
    except OSError as error:
        raise ViewError(f"can't read {path}: {error.strerror}") from error
    if design is None:
        raise ViewError(f"{path} names no design")
    if not ports:
        raise ViewError(f"{path} lists no ports")
    return design, ports


# SDC

def sdc_references(path):
    text = read_text(path).replace("\\\n", " ")
    text = "\n".join(line for line in text.splitlines() if not line.lstrip().startswith("#"))
    designs = re.findall(r"^\s*current_design\s+(\S+)", text, flags=re.M)
    units = {}
    for line in re.findall(r"^\s*set_units\b([^\n;]*)", text, flags=re.M):
        words = line.split()
        for position, word in enumerate(words[:-1]):
            option = word.lstrip("-")
            if word.startswith("-") and option in [name for name, _, _ in UNITS]:
                units.setdefault(option, []).append(words[position + 1].strip('{}"'))
    names = []
    for options, argument in re.findall(r"get_ports\s+((?:-\w+\s+)*)(\{[^}]*\}|\"[^\"]*\"|(?:\\.|[^\s\]\\])+)", text):
        if "-regexp" in options:
            raise ViewError(f"{path} names ports by regular expression, which this check does not follow")
        names.extend(name.replace("\\", "") for name in argument.strip('{}"').split())
    return designs, names, units


def compare_units(units, libraries):
    """Differences between the units of set_units and those of each Liberty view, as text."""
    if not units:
        return ["no set_units"]
    if not libraries:
        return ["no readable Liberty view to compare its units with"]
    problems = []
    for option, attribute, base in UNITS:
        given = units.get(option)
        if not given:
            problems.append(f"set_units gives no -{option}")
            continue
        if len(set(given)) > 1:
            problems.append(f"set_units gives -{option} as {' and '.join(sorted(set(given)))}")
            continue
        scale = unit_scale(given[0], base)
        if scale is None:
            problems.append(f"-{option} {given[0]} is no {option} unit")
            continue
        for name, library_units in sorted(libraries.items()):
            unit = library_units.get(option)
            if unit is None:
                problems.append(f"{name} has no {attribute}")
            elif unit_scale(unit, base) is None:
                problems.append(f"{name} has {attribute} {unit}, which is no {option} unit")
            elif not math.isclose(scale, unit_scale(unit, base), rel_tol=1e-9):
                problems.append(f"-{option} {given[0]} against {attribute} {unit} in {name}")
    return problems


def unknown_ports(names, reference):
    buses = {name.split("[")[0] for name in reference}
    unknown = set()
    for name in names:
        if any(character in name for character in "*?"):
            if not fnmatch.filter(reference, name) and not fnmatch.filter(buses, name):
                unknown.add(name)
        elif name not in reference and name not in buses:
            unknown.add(name)
    return unknown


# DEF of the placed design

def def_view(path, blocks=()):
    units = None
    die = None
    placed_blocks = set()
    section = None
    finished = set()
    text = []
    try:
        with open(path, errors="replace") as layout:
            for line in layout:
                fields = line.split()
                if not fields:
                    continue
                if fields[0] == "END" and len(fields) > 1 and fields[1] == section:
                    finished.add(section)
                    section = None
                    if {"PINS", "COMPONENTS"} <= finished:
                        break
                elif fields[0] in ("PINS", "COMPONENTS") and section is None:
                    section = fields[0]
                elif section == "PINS":
                    text.append(line)
                elif section == "COMPONENTS":
                    if fields[0] == "-" and len(fields) > 2 and fields[2] in blocks:
                        placed_blocks.add(fields[2])
                elif fields[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = float(fields[3])
                elif fields[0] == "DIEAREA":
                    points = [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?", line)]
                    xs, ys = points[0::2], points[1::2]
                    die = (min(xs), min(ys), max(xs), max(ys))
    except OSError as error:
        raise ViewError(f"can't read {path}: {error.strerror}") from error
    if units is None or die is None:
        raise ViewError(f"{path} has no UNITS or DIEAREA")
    if "PINS" not in finished:
        raise ViewError(f"{path} has no complete PINS section")
    statements = " ".join(text).split(";")
    pins = {}
    for statement in statements:
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 2:
            raise ViewError(f"can't parse the pin '{statement.strip()[:60]}' in {path}")
        name = words[1].replace("\\", "")
        net = name
        pin = {"direction": None, "use": "SIGNAL", "layers": set(), "box": None}
        shapes = []
        for position, word in enumerate(words[:-1]):
            following = words[position + 1]
            if word == "NET":
                net = following.replace("\\", "")
            elif word == "DIRECTION":
                pin["direction"] = following.lower()
            elif word == "USE":
                pin["use"] = following
            elif word in ("LAYER", "POLYGON"):
                pin["layers"].add(following)
                start = words.index("(", position)
                shapes.append([float(value) for value in words[start:start + 8] if NUMBER.fullmatch(value)][:4])
            elif word in ("PLACED", "FIXED", "COVER"):
                x, y = float(words[position + 2]), float(words[position + 3])
                turn = ORIENTATIONS[words[position + 5]]
                for left, bottom, right, top in shapes:
                    corners = [turn(left, bottom), turn(right, top)]
                    box = [(x + corners[0][0] - die[0]) / units, (y + corners[0][1] - die[1]) / units,
                           (x + corners[1][0] - die[0]) / units, (y + corners[1][1] - die[1]) / units]
                    pin["box"] = union(pin["box"], box)
                shapes = []
        # Supply pins of one net may be split over several pins
        key = net if pin["use"] in SUPPLY_USES else name
        if key in pins:
            pins[key]["layers"] |= pin["layers"]
            pins[key]["box"] = union(pins[key]["box"], pin["box"]) if pin["box"] else pins[key]["box"]
        else:
            pins[key] = pin
    width = (die[2] - die[0]) / units
    height = (die[3] - die[1]) / units
    return (width, height), pins, placed_blocks


# GDS

def cell_signature(layout, cell):
    """A hash of the cell's own instances and shapes, which copying into another layout keeps."""
    items = [f"{instance.dcplx_trans} {instance.bbox()}" for instance in cell.each_inst()]
    for layer in layout.layer_indexes():
        info = layout.get_info(layer)
        items.extend(f"{info} {shape}" for shape in cell.shapes(layer).each())
    items.sort()
    return hashlib.sha256("\n".join(items).encode()).hexdigest()


def gds_view(path, level, signed, blocks):
    try:
        import klayout.db
    except ImportError as error:
        raise ViewError("the GDS can't be read without the klayout module") from error
    layout = klayout.db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        raise ViewError(f"can't read {path}: {str(error).splitlines()[0]}") from error
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [level]:
        raise ViewError(f"{path} has the top cells {' '.join(tops) or 'none'}, not {level}")
    top = layout.top_cell()
    box = top.dbbox()
    signature = cell_signature(layout, top) if signed else None

    # Each placed block: None if it holds no cells, as an abstract left in place
    # of its own GDS does, else its signature
    children = {}
    for index in top.each_child_cell():
        cell = layout.cell(index)
        if cell.name in blocks:
            children[cell.name] = cell_signature(layout, cell) if cell.child_cells() else None
    return (box.width(), box.height()), signature, children


# Judging

def guarded(reader, path, *args):
    """A view that ends early or holds a malformed statement fails like an unreadable one."""
    try:
        return reader(path, *args)
    except (IndexError, ValueError, KeyError) as error:
        raise ViewError(f"can't parse {path} ({error.__class__.__name__}: {error})") from error


class Judge:
    def __init__(self):
        self.failed = False
        self.signatures = {}

    def result(self, level, view, problems, passed_text):
        if problems:
            self.failed = True
            print(f"FAIL {level} {view}: " + "; ".join(problems))
        else:
            print(f"PASS {level} {view}: {passed_text}")


def format_box(box):
    return "none" if box is None else "(" + " ".join(f"{value:g}" for value in box) + ")"


def signal_ports(pins):
    return {name: pin["direction"] for name, pin in pins.items() if pin["use"] not in SUPPLY_USES}


def check_level(level, folder, placed, placed_error, inside, judge):
    folder = Path(folder)
    reference = None
    try:
        reference = guarded(netlist_ports, folder / f"{level}.v", level)
        judge.result(level, "netlist", [], f"{len(reference)} ports in module {level}")
    except ViewError as error:
        judge.result(level, "netlist", [str(error)], "")

    # Abstract
    problems = []
    try:
        size, pins = guarded(lef_view, folder / f"{level}.lef", level)
        ports = signal_ports(pins)
        problems += compare_ports(ports, reference) if reference else ["no netlist to compare with"]
        if placed is None:
            problems.append(placed_error)
        else:
            (width, height), placed_pins, _ = placed
            if abs(size[0] - width) > TOLERANCE_UM or abs(size[1] - height) > TOLERANCE_UM:
                problems.append(f"SIZE {size[0]:g} BY {size[1]:g} against the DIEAREA's {width:g} x {height:g} um")
            lost = set(pins) - set(placed_pins)
            added = set(placed_pins) - set(pins)
            if lost:
                problems.append(f"{len(lost)} pins not in the placed design ({shown(lost)})")
            if added:
                problems.append(f"{len(added)} placed pins not in the LEF ({shown(added)})")
            layered = [name for name in set(pins) & set(placed_pins)
                       if pins[name]["layers"] != placed_pins[name]["layers"]]
            if layered:
                name = sorted(layered)[0]
                problems.append(f"{len(layered)} pins on other layers than placed ({shown(layered)}; {name} on "
                                f"{'/'.join(sorted(pins[name]['layers']))} against "
                                f"{'/'.join(sorted(placed_pins[name]['layers']))})")
            # Signal pins only, since the abstract may trim supply straps
            moved = [name for name in set(ports) & set(placed_pins)
                     if pins[name]["box"] is None or placed_pins[name]["box"] is None
                     or max(abs(a - b) for a, b in zip(pins[name]["box"], placed_pins[name]["box"])) > TOLERANCE_UM]
            if moved:
                name = sorted(moved)[0]
                problems.append(f"{len(moved)} pins elsewhere than placed ({shown(moved)}; {name} at "
                                f"{format_box(pins[name]['box'])} against {format_box(placed_pins[name]['box'])})")
        layers = sorted({layer for pin in pins.values() for layer in pin["layers"]})
        judge.result(level, "lef", problems,
                     f"{len(ports)} ports, SIZE {size[0]:g} BY {size[1]:g}, pin layers "
                     f"{'/'.join(layers)} and signal pin shapes as placed")
    except ViewError as error:
        judge.result(level, "lef", [str(error)], "")

    # Layout
    problems = []
    try:
        placed_blocks = placed[2] if placed else set()
        size, signature, children = guarded(gds_view, folder / f"{level}.gds", level, level in inside, placed_blocks)
        judge.signatures[level] = signature
        merged = []
        if placed is None:
            problems.append(placed_error)
        else:
            width, height = placed[0]
            if abs(size[0] - width) > TOLERANCE_UM or abs(size[1] - height) > TOLERANCE_UM:
                problems.append(f"outline {size[0]:g} x {size[1]:g} against the DIEAREA's {width:g} x {height:g} um")
        for block in sorted(placed_blocks):
            if not children.get(block):
                problems.append(f"no layout of the placed {block}")
            elif judge.signatures.get(block) is None:
                problems.append(f"no readable GDS of {block} to compare its copy with")
            elif children[block] != judge.signatures[block]:
                problems.append(f"its {block} differs from the GDS of {block}")
            else:
                merged.append(block)
        judge.result(level, "gds", problems, f"top cell {level}, {size[0]:g} x {size[1]:g} um as placed"
                     + (f", with {' and '.join(merged)} merged as handed off" if merged else ""))
    except ViewError as error:
        judge.result(level, "gds", [str(error)], "")

    # Timing models
    library_units = {}
    for corner in CORNERS:
        view = f"lib {corner}"
        try:
            library, ports, units = guarded(liberty_view, folder / f"{level}_{corner}.lib", level)
            library_units[f"{level}_{corner}.lib"] = units
            problems = compare_ports(ports, reference) if reference else ["no netlist to compare with"]
            if library != f"{level}_{corner}":
                problems.append(f"library {library}, not {level}_{corner}")
            problems += [f"no {attribute}" for option, attribute, _ in UNITS if units[option] is None]
            judge.result(level, view, problems, f"{len(ports)} ports in library {library}, units "
                         + " ".join(str(units[option]) for option, _, _ in UNITS))
        except ViewError as error:
            judge.result(level, view, [str(error)], "")

    # Parasitics
    for corner in CORNERS:
        view = f"spef {corner}"
        try:
            design, ports = guarded(spef_view, folder / f"{level}_{corner}.spef")
            problems = compare_ports(ports, reference) if reference else ["no netlist to compare with"]
            if design != level:
                problems.append(f"design {design}, not {level}")
            judge.result(level, view, problems, f"{len(ports)} ports of design {design}")
        except ViewError as error:
            judge.result(level, view, [str(error)], "")

    # Constraints
    for mode in MODES:
        view = f"sdc {mode}"
        try:
            designs, names, units = guarded(sdc_references, folder / f"{level}_{mode}.sdc")
            problems = compare_units(units, library_units)
            if 0 < len(library_units) < len(CORNERS):
                problems.append(f"units compared with {len(library_units)} of {len(CORNERS)} Liberty views")
            if not names:
                problems.append("names no port")
            if any(design != level for design in designs):
                problems.append(f"current_design {' '.join(designs)}, not {level}")
            if reference:
                unknown = unknown_ports(names, reference)
                if unknown:
                    problems.append(f"{len(unknown)} names that are no port ({shown(unknown)})")
            else:
                problems.append("no netlist to compare with")
            shown_units = " ".join(units[option][0] for option, _, _ in UNITS) if not problems else ""
            judge.result(level, view, problems,
                         f"{len(set(names))} port names, all in the netlist, and units {shown_units} as in the Liberty views")
        except ViewError as error:
            judge.result(level, view, [str(error)], "")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", nargs=3, action="append", required=True, metavar=("NAME", "FOLDER", "DEF"),
                        help="a level, the folder of its views and the DEF of its placed design")
    args = parser.parse_args()

    # Placed designs first, so that a level placed inside another is checked
    # before it, and its GDS can be compared with the copy in the other's
    levels = [level for level, _, _ in args.level]
    placed = {}
    for level, _, layout_def in args.level:
        try:
            placed[level] = (guarded(def_view, layout_def, [other for other in levels if other != level]), None)
        except ViewError as error:
            placed[level] = (None, str(error))
    inside = {block for layout, _ in placed.values() if layout for block in layout[2]}

    judge = Judge()
    for level, folder, _ in sorted(args.level, key=lambda entry: entry[0] not in inside):
        check_level(level, folder, *placed[level], inside, judge)
    print(f"views: {'FAIL' if judge.failed else 'PASS'}")
    return 1 if judge.failed else 0


if __name__ == "__main__":
    sys.exit(main())
