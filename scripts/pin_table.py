#!/usr/bin/env python3
"""Write the pin order of each level, from its pin table or a placed DEF, as a reStructuredText page."""

import argparse
import re
import sys
import textwrap
from pathlib import Path

from check_views import ORIENTATIONS, SUPPLY_USES

SIDES = ("west", "south", "east", "north")


def read_def(path):
    design = None
    units = None
    die = None
    pins_text = []
    inside = False
    with open(path, errors="replace") as layout:
        for line in layout:
            fields = line.split()
            if not fields:
                continue
            if not inside:
                if fields[0] == "DESIGN":
                    design = fields[1]
                elif fields[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = float(fields[3])
                elif fields[0] == "DIEAREA":
                    points = [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?", line)]
                    die = (min(points[0::2]), min(points[1::2]), max(points[0::2]), max(points[1::2]))
                elif fields[0] == "PINS":
                    inside = True
            elif fields[:2] == ["END", "PINS"]:
                break
            else:
                pins_text.append(line)
    if design is None or units is None or die is None or not pins_text:
        sys.exit(f"{path}: no DESIGN, UNITS, DIEAREA or PINS")
    return design, units, die, " ".join(pins_text).split(";")


def pin_rows(statements, units, die, path):
    rows = []
    supplies = {}
    for statement in statements:
        words = statement.split()
        if not words:
            continue
        if words[0] != "-":
            sys.exit(f"{path}: can't read the pin '{statement.strip()[:60]}'")
        name = words[1].replace("\\", "")
        direction = "inout"
        use = "SIGNAL"
        layer = None
        rectangle = None
        placement = None
        for position, word in enumerate(words):
            if word == "DIRECTION":
                direction = words[position + 1].lower()
            elif word == "USE":
                use = words[position + 1]
            elif word == "LAYER":
                layer = words[position + 1]
                start = words.index("(", position)
                rectangle = [float(value) for value in words[start:start + 8] if re.fullmatch(r"-?\d+", value)]
            elif word in ("PLACED", "FIXED", "COVER"):
                placement = (float(words[position + 2]), float(words[position + 3]), words[position + 5])
        if use in SUPPLY_USES:
            supplies.setdefault(name, set()).update(re.findall(r"LAYER (\S+)", statement))
            continue
        if layer is None or placement is None or len(rectangle) != 4:
            sys.exit(f"{path}: pin {name} has no placed shape")
        if statement.count("LAYER") > 1:
            sys.exit(f"{path}: pin {name} has more than one shape")
        x, y, orientation = placement
        if orientation not in ORIENTATIONS:
            sys.exit(f"{path}: pin {name} has the orientation {orientation}")
        corners = [ORIENTATIONS[orientation](rectangle[0], rectangle[1]),
                   ORIENTATIONS[orientation](rectangle[2], rectangle[3])]
        center_x = (x + (corners[0][0] + corners[1][0]) / 2 - die[0]) / units
        center_y = (y + (corners[0][1] + corners[1][1]) / 2 - die[1]) / units
        width = (die[2] - die[0]) / units
        height = (die[3] - die[1]) / units
        distances = {"west": center_x, "east": width - center_x, "south": center_y, "north": height - center_y}
        side = min(SIDES, key=lambda edge: distances[edge])
        rows.append({"name": name, "direction": direction, "side": side, "layer": layer,
                     "x": center_x, "y": center_y})
    return rows, supplies


def read_pin_table(path):
    """Design, die and rows of a pin table from scripts/pin_assign.py, in um."""
    design = None
    die = None
    supplies = {}
    rows = []
    with open(path) as source:
        for line in source:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "design" and len(words) == 2:
                design = words[1]
            elif words[0] == "die" and len(words) == 5:
                die = tuple(float(value) for value in words[1:])
            elif words[0] == "supply" and len(words) >= 3:
                for name in words[1:-1]:
                    supplies[name] = {words[-1]}
            elif words[0] == "pin" and len(words) == 9:
                rows.append({"name": words[1], "direction": words[2], "side": words[3], "layer": words[4],
                             "x": float(words[5]) - die[0], "y": float(words[6]) - die[1]})
            elif words[0] not in ("core",):
                sys.exit(f"{path}: can't read the line '{line.strip()[:60]}'")
    if design is None or die is None or not rows:
        sys.exit(f"{path}: no design, die or pin rows")
    return design, 1.0, die, rows, supplies


def table(headers, rows):
    widths = [max(len(header), *(len(row[column]) for row in rows)) for column, header in enumerate(headers)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(header.ljust(width) for header, width in zip(headers, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def write_page(path, source, design, units, die, rows, supplies):
    width = (die[2] - die[0]) / units
    height = (die[3] - die[1]) / units
    counts = {side: sum(row["side"] == side for row in rows) for side in SIDES}
    present = [side for side in SIDES if counts[side]]
    title = f"Pin order of {design}"
    lines = [f".. Generated by scripts/pin_table.py from {source}. Do not edit.", "",
             title, "=" * len(title), ""]
    edges = ", ".join(f"{counts[side]} on the {side} edge" for side in present)
    text = (f"{design} is {width:g} x {height:g} um and has {len(rows)} signal pins: {edges}. "
            "Each edge lists its pins from south to north or from west to east. A position is the "
            "center of the pin's shape, in um from the south-west corner of the outline.")
    if supplies:
        names = " and ".join(sorted(supplies))
        layers = "/".join(sorted(set().union(*supplies.values())))
        text += f" The supply pins {names} are straps on {layers} and are not listed."
    lines += textwrap.wrap(text, 78) + [""]
    for side in present:
        along = "y" if side in ("west", "east") else "x"
        chosen = sorted((row for row in rows if row["side"] == side), key=lambda row: (row[along], row["name"]))
        heading = f"{side.capitalize()} edge"
        lines += [heading, "-" * len(heading), ""]
        lines += table(["Order", "Pin", "Direction", "Layer", "X (um)", "Y (um)"],
                       [[str(index), f"``{row['name']}``", row["direction"], row["layer"],
                         f"{row['x']:.3f}", f"{row['y']:.3f}"] for index, row in enumerate(chosen, 1)])
        lines.append("")
    path.write_text("\n".join(lines[:-1]) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--output", type=Path, required=True, help="folder of the pages")
    parser.add_argument("sources", nargs="+", help="pin table (LEVEL.pins) or placed DEF of each level")
    args = parser.parse_args()

    args.output.mkdir(parents=True, exist_ok=True)
    for source in args.sources:
        if source.endswith(".pins"):
            design, units, die, rows, supplies = read_pin_table(source)
        else:
            design, units, die, statements = read_def(source)
            rows, supplies = pin_rows(statements, units, die, source)
        page = args.output / f"{design}.rst"
        write_page(page, source, design, units, die, rows, supplies)
        print(f"pin-tables: {len(rows)} pins of {design} in {page}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
