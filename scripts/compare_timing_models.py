#!/usr/bin/env python3
"""Compare a partition's timing models written with its constraints read before and after its parasitics."""

import argparse
import re
import sys
from pathlib import Path

from check_views import ViewError, guarded, liberty_groups, unit_scale

ORDERS = ("constraints", "parasitics")
KINDS = {
    "setup": ("setup_rising", "setup_falling"),
    "hold": ("hold_rising", "hold_falling"),
    "clock to output": ("rising_edge", "falling_edge"),
    "clock tree": ("min_clock_tree_path", "max_clock_tree_path"),
}


def kind_of(timing_type):
    for kind, types in KINDS.items():
        if timing_type in types:
            return kind
    return "other"


def numbers(text):
    return [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?", text or "")]


def timing_tables(path, level):
    """{arc: {table: (template, index text, values)}} of the cell's pins, and the time unit in ps."""
    root = liberty_groups(path)
    libraries = [group for group in root[3] if group[0] == "library"]
    if len(libraries) != 1:
        raise ViewError(f"{path} holds {len(libraries)} libraries")
    library = libraries[0]
    time_unit = library[2].get("time_unit")
    scale = unit_scale(time_unit, "s") if time_unit else None
    if scale is None:
        raise ViewError(f"{path} has no readable time_unit")
    templates = {group[1][0]: {name: value for name, value in group[2].items() if name.startswith("index_")}
                 for group in library[3] if group[0] == "lu_table_template" and group[1]}
    cells = [group for group in library[3] if group[0] == "cell" and group[1] == [level]]
    if len(cells) != 1:
        raise ViewError(f"{path} holds {len(cells)} cells named {level}")

    arcs = {}
    pending = [(group, None) for group in cells[0][3]]
    while pending:
        group, bus = pending.pop()
        if group[0] == "bus":
            pending.extend((child, group[1][0]) for child in group[3])
            continue
        if group[0] != "pin":
            continue
        for pin in group[1]:
            for timing in (child for child in group[3] if child[0] == "timing"):
                attributes = timing[2]
                base = (pin, attributes.get("related_pin", ""), attributes.get("timing_type", "combinational"),
                        attributes.get("timing_sense", ""), attributes.get("when", ""))
                arc = base + (sum(1 for key in arcs if key[:5] == base),)
                tables = {}
                for table in timing[3]:
                    template = table[1][0] if table[1] else ""
                    index = {name: value for name, value in table[2].items() if name.startswith("index_")}
                    index = index or templates.get(template, {})
                    tables[table[0]] = (template, index, [value * scale / 1e-12
                                                         for value in numbers(table[2].get("values"))])
                arcs[arc] = tables
    if not arcs:
        raise ViewError(f"cell {level} in {path} has no timing arcs")
    return arcs


def arc_name(arc, table, position):
    pin, related, timing_type, sense, when, occurrence = arc
    name = f"{related} to {pin}" if related else pin
    name += f" {timing_type} {table}[{position}]"
    if when:
        name += f" when {when}"
    return name + (f" (arc {occurrence + 1})" if occurrence else "")


def compare(first, second):
    """Largest difference in ps per kind of arc, with its arc, and the arcs or tables that only one file has."""
    largest = {}
    unmatched = []
    for arc in sorted(set(first) | set(second)):
        if arc not in first or arc not in second:
            unmatched.append(f"{arc_name(arc, '', 0)} only in the {'first' if arc in first else 'second'} model")
            continue
        for table in sorted(set(first[arc]) | set(second[arc])):
            if table not in first[arc] or table not in second[arc]:
                unmatched.append(f"{arc_name(arc, table, 0)} only in one model")
                continue
            template, index, values = first[arc][table]
            other_template, other_index, other_values = second[arc][table]
            if index != other_index or len(values) != len(other_values):
                unmatched.append(f"{arc_name(arc, table, 0)} on other indices")
                continue
            kind = kind_of(arc[2])
            for position, (value, other) in enumerate(zip(values, other_values)):
                difference = abs(value - other)
                if kind not in largest or difference > largest[kind][0]:
                    largest[kind] = (difference, arc_name(arc, table, position), value, other)
    return largest, unmatched


def reference(path):
    """The mean clock arrival and the reference registers with their arrival, midway between early and late."""
    mean = None
    pins = {}
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise ViewError(f"can't read {path}: {error.strerror}") from error
    for line in lines:
        fields = line.split()
        if fields[:1] == ["mean"] and len(fields) == 2:
            mean = float(fields[1])
        elif fields[:1] == ["reference"] and len(fields) == 4:
            pins[fields[1]] = (float(fields[2]) + float(fields[3])) / 2
        elif fields:
            raise ViewError(f"can't parse '{line}' in {path}")
    if mean is None or not pins:
        raise ViewError(f"{path} gives no mean arrival or no reference register")
    return mean, pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--case", nargs=3, action="append", required=True, metavar=("LEVEL", "CORNER", "FOLDER"),
                        help="a level and corner, and the folder that holds a subfolder for each order")
    parser.add_argument("--release", required=True, metavar="FOLDER",
                        help="the layout folder whose LEVEL/LEVEL_CORNER.lib the constraints-first model must equal")
    args = parser.parse_args()

    failed = False
    overall = None
    for level, corner, folder in args.case:
        folder = Path(folder)
        name = f"{level}_{corner}.lib"
        try:
            models = {order: guarded(timing_tables, folder / order / name, level) for order in ORDERS}
            references = {order: guarded(reference, folder / order / "reference.txt") for order in ORDERS}
            released = guarded(timing_tables, Path(args.release) / level / name, level)
        except ViewError as error:
            print(f"FAIL {level} {corner}: {error}")
            failed = True
            continue

        # The constraints-first run must repeat the released model, or it measures something else
        largest, unmatched = compare(models["constraints"], released)
        if unmatched or any(entry[0] > 0 for entry in largest.values()):
            worst = max(largest.values(), default=(0.0, "no arc"))
            print(f"FAIL {level} {corner}: the constraints-first model is not the released one "
                  f"({len(unmatched)} unmatched, largest difference {worst[0]:.3f} ps at {worst[1]})")
            failed = True
            continue

        largest, unmatched = compare(models["constraints"], models["parasitics"])
        count = sum(len(tables) for tables in models["constraints"].values())
        print(f"{level} {corner}: {len(models['constraints'])} arcs, {count} tables, "
              f"constraints-first model equal to the released one")
        for line in unmatched[:5]:
            print(f"  unmatched: {line}")
        if len(unmatched) > 5:
            print(f"  unmatched: {len(unmatched) - 5} more")
        if unmatched:
            failed = True
        for kind in list(KINDS) + ["other"]:
            if kind in largest:
                difference, arc, value, other = largest[kind]
                if difference > 0:
                    print(f"  {kind:16} largest difference {difference:8.3f} ps at {arc} ({value:.3f} against {other:.3f})")
                else:
                    print(f"  {kind:16} largest difference {difference:8.3f} ps, no value differs")
                if overall is None or difference > overall[0]:
                    overall = (difference, f"{level} {corner} {arc}")

        mean = references["parasitics"][0]
        for order in ORDERS:
            order_mean, pins = references[order]
            for pin, arrival in sorted(pins.items()):
                print(f"  reference, {order} first: {pin} at {arrival:.3f} ps, "
                      f"{arrival - mean:+.3f} ps from the mean {mean:.3f} ps on extracted wires")
        shift = max(abs(first - second) for first in references["constraints"][1].values()
                    for second in references["parasitics"][1].values())
        print(f"  reference arrival differs by {shift:.3f} ps between the orders")

    if overall is not None:
        print(f"largest arc difference: {overall[0]:.3f} ps" + (f", {overall[1]}" if overall[0] > 0 else ""))
    print(f"comparison: {'FAIL' if failed else 'done'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
