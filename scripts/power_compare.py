#!/usr/bin/env python3
"""Power of two sign-off runs of one level side by side: the report's power
lines, then each macro and the standard cells from the instance report."""

import argparse
import csv
import json
import os
import sys

LINES = ["power_mw", "macro_power_mw", "clock_power_mw", "internal_power_mw",
         "switching_power_mw", "leakage_power_mw"]
MACROS = ("fakeram", "pcc_lane", "pcc_frontend")


def load(folder):
    report_path = os.path.join(folder, "report.json")
    instances_path = os.path.join(folder, "power", "instances.tsv")
    for path in (report_path, instances_path):
        if not os.path.isfile(path):
            sys.exit(f"missing {path}")
    with open(report_path) as handle:
        figures = json.load(handle)["figures"]
    missing = [line for line in LINES if line not in figures]
    if missing:
        sys.exit(f"{report_path}: no {', '.join(missing)}")
    macros = {}
    cells = [0.0, 0.0, 0.0, 0.0]
    with open(instances_path) as handle:
        rows = csv.DictReader(handle, delimiter="\t")
        for row in rows:
            try:
                values = [float(row[key]) * 1e3 for key in ("internal_w", "switching_w", "leakage_w", "total_w")]
            except (KeyError, TypeError, ValueError):
                sys.exit(f"{instances_path}: unparsed row {row}")
            if row["cell"].startswith(MACROS):
                macros[row["instance"]] = (row["cell"], values)
            else:
                cells = [total + value for total, value in zip(cells, values)]
    return figures, macros, cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True, help="sign-off output folder of the earlier run")
    parser.add_argument("--after", required=True, help="sign-off output folder of the later run")
    parser.add_argument("--names", nargs=2, default=["before", "after"], help="column titles")
    arguments = parser.parse_args()

    before, after = load(arguments.before), load(arguments.after)
    print(f"{'figure (mW)':<34} {arguments.names[0]:>10} {arguments.names[1]:>10}")
    for line in LINES:
        print(f"{line:<34} {before[0][line]:>10.3f} {after[0][line]:>10.3f}")
    print(f"{'instance (mW: internal, leakage, total)':<34}")
    for name in sorted(set(before[1]) | set(after[1])):
        columns = []
        for side in (before, after):
            if name in side[1]:
                internal, _, leakage, total = side[1][name][1]
                columns.append(f"{internal:.3f} {leakage:.3f} {total:.3f}")
            else:
                columns.append("absent")
        print(f"  {name:<32} {columns[0]:>22} | {columns[1]}")
    for title, index in (("standard cells, internal", 0), ("standard cells, switching", 1),
                         ("standard cells, leakage", 2), ("standard cells, total", 3)):
        print(f"{title:<34} {before[2][index]:>10.3f} {after[2][index]:>10.3f}")


if __name__ == "__main__":
    main()
