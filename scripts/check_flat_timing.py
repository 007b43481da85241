#!/usr/bin/env python3
"""Judge the flat timing summaries of the slow and fast corners."""

import argparse
import re
import sys
from pathlib import Path

CORNERS = ("SS", "FF")
MAX_INSERTION = 595.0
MAX_SKEW = 100.0
LEVELS = ("top", "frontend", "lane0", "lane1", "lane2", "lane3")
BUDGET_PARTS = ("launch", "wire", "capture", "uncertainty", "setup", "tree_skew")
SEGMENTS = ("launch", "wire", "capture")

NUMBER = r"-?\d+(?:\.\d+)?"
LEVEL = "(?:" + "|".join(LEVELS) + ")"
KEY_FORMATS = [
    (r"corner", r"SS|FF"),
    (r"mode", r"func|shift"),
    (r"(?:setup|hold)_(?:wns|tns)", NUMBER),
    (r"(?:setup|hold)_wns_internal", NUMBER + "|none"),
    (r"(?:sdc_warning|unconstrained)_lines", r"\d+"),
    (r"cross_(?:setup|hold)\." + LEVEL + r"\." + LEVEL, NUMBER + "|none"),
    (r"sinks|sinks_unmeasured|budget_paths", r"\d+"),
    (r"arrival\.(?:" + "|".join(LEVELS) + r"|all|flops)\.count", r"\d+"),
    (r"arrival\.(?:" + "|".join(LEVELS) + r"|all|flops)\.(?:min|mean|max)", NUMBER),
    (r"insertion|skew|skew_flops", NUMBER),
    (r"budget\.(?:" + "|".join(BUDGET_PARTS) + r"|sum|period)", NUMBER),
    (r"budget_longest\.(?:launch|wire|capture)", NUMBER),
    (r"budget_over\.(?:launch|wire|capture)", r"\d+"),
]
REQUIRED = [
    "corner", "mode", "setup_wns", "setup_tns", "hold_wns", "hold_tns",
    "setup_wns_internal", "hold_wns_internal", "sdc_warning_lines", "unconstrained_lines",
    "sinks", "sinks_unmeasured", "insertion", "skew", "skew_flops",
    "budget.sum", "budget.period", "budget_paths",
] + [f"budget.{part}" for part in BUDGET_PARTS] \
  + [f"budget_{kind}.{segment}" for kind in ("longest", "over") for segment in SEGMENTS]


class Judge:
    def __init__(self):
        self.failed = False

    def result(self, passed, item, text):
        print(f"{'PASS' if passed else 'FAIL'} {item}: {text}")
        if not passed:
            self.failed = True

    def fail(self, item, text):
        self.result(False, item, text)


def read_summary(path, judge):
    if not path.is_file():
        judge.fail("summary", f"{path} is missing")
        return None
    values = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        known = len(fields) == 2 and any(
            re.fullmatch(key, fields[0]) and re.fullmatch(value, fields[1]) for key, value in KEY_FORMATS)
        if not known:
            judge.fail("summary", f"{path}:{number} can't be read: {line!r}")
            continue
        if fields[0] in values:
            judge.fail("summary", f"{path}:{number} repeats {fields[0]}")
        values[fields[0]] = fields[1]
    missing = [key for key in REQUIRED if key not in values]
    if missing:
        judge.fail("summary", f"{path} lacks {', '.join(missing)}")
        return None
    return values


def check_corner(corner, values, judge):
    def number(key):
        return float(values[key])

    judge.result(values["corner"] == corner, f"{corner} corner", f"summary is of {values['corner']}")
    # Port delays count from the mean arrival at the top's own registers. Here
    # the mean takes in every partition's registers too, so paths from and to
    # ports are only shown, and the top's own sign-off run judges them.
    for check in ("setup", "hold"):
        internal = values[f"{check}_wns_internal"]
        judge.result(internal != "none" and float(internal) >= 0, f"{corner} {check} slack",
                     f"{internal} ps between registers")
        print(f"INFO {corner} {check} slack with port paths: {number(f'{check}_wns'):.1f} ps, "
              f"TNS {number(f'{check}_tns'):.1f} ps")
    judge.result(number("sdc_warning_lines") == 0, f"{corner} constraints",
                 f"{values['sdc_warning_lines']} warning lines")
    judge.result(number("unconstrained_lines") == 0, f"{corner} unconstrained endpoints",
                 f"{values['unconstrained_lines']} report lines")

    sinks = int(values["sinks"])
    unmeasured = int(values["sinks_unmeasured"])
    judge.result(sinks > 0 and unmeasured == 0, f"{corner} clock sinks",
                 f"{sinks} sinks, {unmeasured} without an arrival")
    insertion = number("insertion")
    judge.result(insertion <= MAX_INSERTION, f"{corner} insertion", f"{insertion:.1f} ps (limit {MAX_INSERTION:.0f})")
    skew = number("skew")
    judge.result(skew <= MAX_SKEW, f"{corner} skew across both levels",
                 f"{skew:.1f} ps (limit {MAX_SKEW:.0f}), flip-flops only {number('skew_flops'):.1f} ps")
    for level in LEVELS:
        keys = [f"arrival.{level}.{stat}" for stat in ("min", "mean", "max")]
        if all(key in values for key in keys):
            print(f"INFO {corner} arrival {level}: " + " / ".join(values[key] for key in keys) + " ps")
        else:
            judge.fail(f"{corner} arrival {level}", "no sinks measured")


def check_budget(values, judge):
    parts = {part: float(values[f"budget.{part}"]) for part in BUDGET_PARTS}
    total = sum(parts.values())
    period = float(values["budget.period"])
    terms = " + ".join(f"{part} {parts[part]:g}" for part in BUDGET_PARTS)
    judge.result(abs(total - float(values["budget.sum"])) < 0.05, "budget sum",
                 f"recomputed {total:g} ps, summary {values['budget.sum']} ps")
    judge.result(total <= period, "budgets add up", f"{terms} = {total:g} ps against a period of {period:g} ps")
    count = int(values["budget_paths"])
    judge.result(count > 0, "partition to partition paths", f"{count} split at the boundaries")
    for segment in SEGMENTS:
        print(f"INFO SS {segment} share: longest {values[f'budget_longest.{segment}']} ps of {parts[segment]:g}, "
              f"{values[f'budget_over.{segment}']} of {count} paths over")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--results", type=Path, required=True, help="folder of the summaries")
    parser.add_argument("--mode", default="func", choices=("func", "shift"))
    args = parser.parse_args()

    judge = Judge()
    summaries = {}
    for corner in CORNERS:
        summaries[corner] = read_summary(args.results / f"flat_{args.mode}_{corner}.txt", judge)
    for corner, values in summaries.items():
        if values is None:
            continue
        if values["mode"] != args.mode:
            judge.fail(f"{corner} mode", f"summary is of {values['mode']}, not {args.mode}")
        check_corner(corner, values, judge)
    # The budgets are set against the functional period
    if args.mode == "func" and summaries["SS"] is not None:
        check_budget(summaries["SS"], judge)

    print(f"flat timing {args.mode}: {'FAIL' if judge.failed else 'PASS'}")
    return 1 if judge.failed else 0


if __name__ == "__main__":
    sys.exit(main())
