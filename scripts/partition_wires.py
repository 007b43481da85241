#!/usr/bin/env python3
"""Routed wire length of the top's connections from the front end to each lane."""

import argparse
import re
import sys
from collections import defaultdict

# Cells that repair puts on a wire between two partitions
REPEATER = re.compile(r"^(BUF|INV|HB)")
POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")


def read_def(path):
    """Components' masters, and for every net its pins and routed length."""
    masters = {}
    nets = {}
    section = None
    statement = []
    units = None
    with open(path, errors="replace") as layout:
        for line in layout:
            fields = line.split()
            if not fields:
                continue
            if fields[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(fields[3])
            if fields[0] in ("COMPONENTS", "NETS") and section is None:
                section = fields[0]
                continue
            if fields[0] == "END" and len(fields) > 1 and fields[1] == section:
                section = None
                continue
            if section is None:
                continue
            statement.append(line)
            if not line.rstrip().endswith(";"):
                continue
            text = " ".join(statement)
            statement = []
            if section == "COMPONENTS":
                words = text.split()
                if len(words) >= 3 and words[0] == "-":
                    masters[words[1]] = words[2]
            else:
                name, net = parse_net(text)
                if name is not None:
                    nets[name] = net
    if units is None or not masters or not nets:
        sys.exit(f"{path}: no UNITS, COMPONENTS or NETS")
    return units, masters, nets


def parse_net(text):
    words = text.split()
    if len(words) < 2 or words[0] != "-":
        return None, None
    name = words[1]
    head, _, routed = text.partition("+ ROUTED")
    pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
    length = 0
    for segment in re.split(r"\bNEW\b", routed):
        if "RECT" in segment:
            continue
        points = POINT.findall(segment)
        previous = None
        for x, y in points:
            if previous is not None:
                x = previous[0] if x == "*" else int(x)
                y = previous[1] if y == "*" else int(y)
                length += abs(x - previous[0]) + abs(y - previous[1])
            else:
                x, y = int(x), int(y)
            previous = (x, y)
    return name, {"pins": [(inst, pin) for inst, pin in pins if inst != "PIN"], "length": length}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--frontend", default="u_frontend")
    parser.add_argument("--lanes", nargs="+", default=["u_lane0", "u_lane1", "u_lane2", "u_lane3"])
    args = parser.parse_args()
    units, masters, nets = read_def(args.def_file)

    nets_of_pin = defaultdict(list)
    for name, net in nets.items():
        for inst, pin in net["pins"]:
            nets_of_pin[inst].append((pin, name))

    print(f"{'lane':8} {'wires':>5} {'length (um)':>12} {'mean (um)':>10} {'repeaters':>9}")
    total = 0.0
    for number, lane in enumerate(args.lanes):
        prefix = f"lane{number}_"
        starts = [name for pin, name in nets_of_pin[args.frontend] if pin.startswith(prefix)]
        if not starts:
            sys.exit(f"{args.def_file}: no net on {args.frontend} {prefix}*")
        length = 0
        repeaters = set()
        reached = 0
        for start in starts:
            seen = set()
            pending = [start]
            while pending:
                name = pending.pop()
                if name in seen:
                    continue
                seen.add(name)
                length += nets[name]["length"]
                for inst, pin in nets[name]["pins"]:
                    if inst == lane:
                        reached += 1
                    elif inst not in (args.frontend, *args.lanes) and REPEATER.match(masters.get(inst, "")):
                        repeaters.add(inst)
                        for other_pin, other in nets_of_pin[inst]:
                            if other_pin != pin and other not in seen:
                                pending.append(other)
        if reached < len(starts):
            sys.exit(f"{args.def_file}: only {reached} of {len(starts)} wires from {prefix}* reach {lane}")
        microns = length / units
        total += microns
        print(f"{lane:8} {len(starts):5d} {microns:12.1f} {microns / len(starts):10.1f} {len(repeaters):9d}")
    print(f"{'all':8} {'':5} {total:12.1f}")


if __name__ == "__main__":
    main()
