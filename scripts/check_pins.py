#!/usr/bin/env python3
"""Compare a level's layout with its pin table's DEF: die, core and every signal pin."""

import argparse
import re
import sys

TRANSFORMS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
    "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


# Site width and height in nm
SITE_SIZE = {"asap7sc7p5t": (54, 270)}


class Unreadable(Exception):
    pass


def read_layout(path):
    try:
        with open(path, errors="replace") as handle:
            text = handle.read()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}") from None
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text, re.M)
    design = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.M)
    pins = re.search(r"^\s*PINS\s+(\d+)\s*;(.*?)^\s*END\s+PINS\b", text, re.M | re.S)
    for name, found in (("DESIGN", design), ("UNITS", units), ("DIEAREA", die), ("PINS", pins)):
        if not found:
            raise Unreadable(f"{path}: no {name}")
    scale = int(units.group(1))

    rows = re.findall(r"^\s*ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)\s*;",
                      text, re.M)
    if not rows or len(rows) != len(re.findall(r"^\s*ROW\s", text, re.M)):
        raise Unreadable(f"{path}: no rows, or a row that cannot be read")
    boxes = []
    for site, *numbers in rows:
        if site not in SITE_SIZE:
            raise Unreadable(f"{path}: rows of the unknown site {site}")
        x, y, count_x, count_y, step_x, step_y = map(int, numbers)
        width, height = SITE_SIZE[site]
        boxes.append((x, y, x + (count_x - 1) * step_x + width, y + (count_y - 1) * step_y + height))
    core = (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))

    signal = {}
    statements = [item for item in pins.group(2).split(";") if item.strip()]
    if len(statements) != int(pins.group(1)):
        raise Unreadable(f"{path}: PINS says {pins.group(1)} pins and holds {len(statements)}")
    for statement in statements:
        head = re.match(r"\s*-\s+(\S+)", statement)
        if not head:
            raise Unreadable(f"{path}: cannot read the pin '{statement.strip()[:60]}'")
        name = head.group(1).replace("\\", "")
        use = re.search(r"\+\s+USE\s+(\w+)", statement)
        if "+ SPECIAL" in statement or (use and use.group(1) in ("POWER", "GROUND")):
            continue
        shapes = re.findall(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        placed = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", statement)
        if not shapes or not placed:
            signal[name] = None
            continue
        if placed.group(3) not in TRANSFORMS:
            raise Unreadable(f"{path}: pin {name} has the orientation {placed.group(3)}")
        x, y = int(placed.group(1)), int(placed.group(2))
        turn = TRANSFORMS[placed.group(3)]
        rectangles = []
        for layer, *corners in shapes:
            first = turn(int(corners[0]), int(corners[1]))
            second = turn(int(corners[2]), int(corners[3]))
            rectangles.append((layer, x + min(first[0], second[0]), y + min(first[1], second[1]),
                               x + max(first[0], second[0]), y + max(first[1], second[1])))
        signal[name] = sorted(rectangles)
    if scale != 1000:
        raise Unreadable(f"{path}: units of {scale} per um, the tables use 1000")
    return {"design": design.group(1), "die": tuple(int(v) for v in die.groups()), "core": core, "pins": signal}


def microns(box):
    return "(" + " ".join(f"{value / 1000:.3f}" for value in box) + ")"


def shape_text(shapes):
    if shapes is None:
        return "unplaced"
    return ", ".join(f"{layer} {microns(box)}" for layer, *box in shapes)


def compare(layout, table):
    differences = []
    if layout["design"] != table["design"]:
        differences.append(f"design {layout['design']}, the table's is {table['design']}")
    for part in ("die", "core"):
        if layout[part] != table[part]:
            differences.append(f"{part} {microns(layout[part])}, the table's is {microns(table[part])}")
    for name in sorted(set(table["pins"]) | set(layout["pins"])):
        wanted = table["pins"].get(name)
        found = layout["pins"].get(name)
        if name not in layout["pins"]:
            differences.append(f"pin {name} missing, the table has {shape_text(wanted)}")
        elif name not in table["pins"]:
            differences.append(f"pin {name} added at {shape_text(found)}, the table has no such pin")
        elif found != wanted:
            differences.append(f"pin {name} at {shape_text(found)}, the table has {shape_text(wanted)}")
    return differences


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layout", help="DEF of the level")
    parser.add_argument("table", help="the level's DEF from its pin table (flow/pins/LEVEL.def)")
    arguments = parser.parse_args()
    try:
        layout = read_layout(arguments.layout)
        table = read_layout(arguments.table)
    except Unreadable as error:
        print(f"check-pins: FAIL {error}")
        return 1
    differences = compare(layout, table)
    for line in differences:
        print(f"check-pins: {table['design']}: FAIL {line}")
    print(f"check-pins: {table['design']}: {len(table['pins'])} pins against {arguments.table}, "
          f"{len(differences)} differences")
    return 1 if differences else 0


if __name__ == "__main__":
    sys.exit(main())
