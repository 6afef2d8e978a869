#!/usr/bin/env python3
import argparse
import re
import sys

from layout_files import is_repeater, read_components, read_macros

LOGIC_CLASSES = {"CORE", "CORE TIEHIGH", "CORE TIELOW"}

# The router names the buffers of its hold repair holdN. A register of the
# design can carry hold in its name too, so the cell must be a buffer as well.
HOLD_NAME = re.compile(r"(^|[./])hold[0-9]+$")


# Taps, fillers, decaps and macros are left out. A block whose own counts
# are given adds them.
def count(def_path, macros, blocks):
    totals = {"cells": 0, "slvt": 0, "area": 0.0, "hold_cells": 0, "hold_area": 0.0}
    unknown = set()
    for instance, master in read_components(def_path).items():
        if master in blocks:
            for key, value in blocks[master].items():
                totals[key] += value
            continue
        if master not in macros:
            unknown.add(master)
            continue
        kind, width, height, _ = macros[master]
        if kind not in LOGIC_CLASSES:
            continue
        totals["cells"] += 1
        totals["area"] += width * height
        if master.endswith("_SL"):
            totals["slvt"] += 1
        if HOLD_NAME.search(instance) and is_repeater(macros[master]):
            totals["hold_cells"] += 1
            totals["hold_area"] += width * height
    if unknown:
        raise ValueError(f"{def_path}: no LEF for {' '.join(sorted(unknown))}")
    return totals


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--name", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--block", action="append", default=[], metavar="MASTER=DEF")
    parser.add_argument("--slvt-max", type=float, required=True, help="percent of cells, at most")
    parser.add_argument("--hold-max", type=float, required=True, help="percent of cell area, under")
    arguments = parser.parse_args()

    try:
        macros = read_macros(arguments.lef)
        blocks = {}
        for block in arguments.block:
            master, path = block.split("=", 1)
            blocks[master] = count(path, macros, {})
            print(f"{master}: {blocks[master]['cells']} cells from {path}")
        totals = count(arguments.def_path, macros, blocks)
    except (OSError, ValueError) as error:
        print(f"{arguments.name}: FAIL, cannot count the cells: {error}")
        return 1
    if totals["cells"] == 0:
        print(f"{arguments.name}: FAIL, no cells in {arguments.def_path}")
        return 1

    slvt = 100.0 * totals["slvt"] / totals["cells"]
    hold = 100.0 * totals["hold_area"] / totals["area"]
    passed = slvt <= arguments.slvt_max and hold < arguments.hold_max
    print(f"{arguments.name}: {'PASS' if passed else 'FAIL'}, SLVT {slvt:.1f}% of {totals['cells']} cells "
          f"(at most {arguments.slvt_max:g}%), hold buffers {hold:.2f}% of {totals['area']:.1f} um2 "
          f"in {totals['hold_cells']} cells (under {arguments.hold_max:g}%), from {arguments.def_path}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
