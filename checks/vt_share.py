#!/usr/bin/env python3
import argparse
import re
import sys

import netlist

STANDARD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def count(path, top):
    modules = netlist.read([path])
    if top not in modules:
        raise ValueError(f"no module {top} in {path}")
    cells = 0
    slvt = 0
    physical = 0
    for master, name, pins in modules[top].instances:
        if not STANDARD_CELL.search(master):
            continue
        if PHYSICAL_ONLY.match(master):
            physical += 1
            continue
        cells += 1
        slvt += master.endswith("_SL")
    return cells, slvt, physical


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--limit", type=float, required=True, help="largest SLVT share, percent")
    parser.add_argument("levels", nargs="+", help="MODULE=NETLIST for each level")
    arguments = parser.parse_args()

    # Taps, fill and decap cells do no logic and are left out of both counts.
    failures = 0
    for level in arguments.levels:
        top, _, path = level.partition("=")
        try:
            cells, slvt, physical = count(path, top)
        except (OSError, ValueError) as error:
            print(f"FAIL vt {top}: {error}")
            failures += 1
            continue
        if cells == 0:
            print(f"FAIL vt {top}: no standard cells in {path}")
            failures += 1
            continue
        share = 100.0 * slvt / cells
        verdict = "PASS" if share <= arguments.limit else "FAIL"
        failures += verdict == "FAIL"
        print(f"{verdict} vt {top}: SLVT {slvt} of {cells} cells, {share:.1f}% "
              f"(limit {arguments.limit:g}%; {physical} tap and fill cells left out) in {path}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
