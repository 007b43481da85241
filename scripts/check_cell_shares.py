#!/usr/bin/env python3
"""Hold a finished layout to the SLVT and hold-buffer share targets."""

import argparse
import sys

from check_floorplan import read_def, read_lefs

# Targets of the specification, by level: hold-buffer share of cell area
HOLD_AREA_PCT = {"pcc_lane": 8.0, "pcc_top": 8.0, "pcc_frontend": 10.0}
SLVT_CELLS_PCT = 25.0

# The repair stage names every buffer it adds for hold with this prefix
HOLD_PREFIX = "hold"
PHYSICAL_ONLY = ("TAPCELL", "FILLER", "DECAP")

# Spare cells serve no function, so the targets are judged without them
# and the shares with them are printed beside
SPARE_PREFIX = "spare_"


def shares(components, masters, with_spares):
    cells = slvt = hold_cells = 0
    area = hold_area = 0.0
    for name, component in components.items():
        master_name = component["master"]
        master = masters.get(master_name)
        if master is None:
            raise SystemExit(f"check_cell_shares: no LEF for {master_name}")
        if not master["class"].startswith("CORE") or master_name.startswith(PHYSICAL_ONLY):
            continue
        leaf = name.split("/")[-1]
        if leaf.startswith(SPARE_PREFIX) and not with_spares:
            continue
        width, height = master["size"]
        cells += 1
        area += width * height
        if master_name.endswith("_ASAP7_75t_SL"):
            slvt += 1
        if leaf.startswith(HOLD_PREFIX):
            hold_cells += 1
            hold_area += width * height
    if cells == 0:
        raise SystemExit("check_cell_shares: no standard cells in the layout")
    return cells, slvt, area, hold_cells, hold_area


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    arguments = parser.parse_args()

    masters = read_lefs(arguments.lef)
    layout = read_def(arguments.def_file)
    design = layout["design"]
    if design not in HOLD_AREA_PCT:
        raise SystemExit(f"check_cell_shares: unknown level {design}")

    cells, slvt, area, hold_cells, hold_area = shares(layout["components"], masters, False)
    all_cells, all_slvt, all_area, _, all_hold_area = shares(layout["components"], masters, True)

    failed = 0
    slvt_pct = 100.0 * slvt / cells
    hold_pct = 100.0 * hold_area / area
    limit = HOLD_AREA_PCT[design]
    verdict = "FAIL" if slvt_pct > SLVT_CELLS_PCT else "pass"
    failed += verdict == "FAIL"
    print(f"{design}: {verdict} SLVT cells {slvt} of {cells}, {slvt_pct:.2f} % (limit {SLVT_CELLS_PCT:.0f} %)")
    verdict = "FAIL" if hold_pct > limit else "pass"
    failed += verdict == "FAIL"
    print(f"{design}: {verdict} hold buffers {hold_cells}, {hold_area:.1f} of {area:.1f} um2, {hold_pct:.2f} % (limit {limit:.0f} %)")
    print(f"{design}: with the {all_cells - cells} spare cells, SLVT {100.0 * all_slvt / all_cells:.2f} %, "
          f"hold buffers {100.0 * all_hold_area / all_area:.2f} %")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
