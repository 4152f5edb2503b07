#!/usr/bin/env python3
import argparse
import fnmatch
import sys

from lefdef import Def, Unreadable, read_lef_macros, read_lef_sites

# utilization in percent: target, and the band read around it
TARGETS = {
    "meb_part": (52.0, 49.0, 53.0),
}

# fill and decap are left out, whatever class their LEF gives them
EXCLUDED_CLASSES = {"CORE SPACER"}
EXCLUDED_NAMES = ["*fill*", "*decap*"]


def main():
    parser = argparse.ArgumentParser(description="utilization of a placed level against the floorplan's target")
    parser.add_argument("level")
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("lefs", metavar="LEF", nargs="+")
    args = parser.parse_args()

    try:
        macros = read_lef_macros(args.lefs)
        sites = read_lef_sites(args.lefs)
        layout = Def(args.def_file)
    except Unreadable as error:
        print(f"FAIL utilization {args.level}: {error}")
        return 1

    # core area: the rows' bounding box
    if not layout.rows:
        print(f"FAIL utilization {args.level}: {args.def_file} has no rows, so no core area")
        return 1
    try:
        boxes = [layout.row_box(row, sites) for row in layout.rows]
    except Unreadable as error:
        print(f"FAIL utilization {args.level}: {error}")
        return 1
    core = (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))
    core_area = (core[2] - core[0]) * (core[3] - core[1])

    # cell and macro area
    missing = sorted({component["master"] for component in layout.components if component["master"] not in macros})
    if missing:
        print(f"FAIL utilization {args.level}: no LEF gives the size of {', '.join(missing[:5])}")
        return 1
    cell_area = macro_area = left_out_area = 0.0
    cells = macro_count = left_out = unplaced = 0
    for component in layout.components:
        kind, width, height = macros[component["master"]]
        area = width * height
        if component["status"] == "UNPLACED":
            unplaced += 1
        if kind in EXCLUDED_CLASSES or any(fnmatch.fnmatch(component["master"], name) for name in EXCLUDED_NAMES):
            left_out += 1
            left_out_area += area
        elif kind.startswith("BLOCK"):
            macro_count += 1
            macro_area += area
        elif kind.startswith("CORE") or kind.startswith("ENDCAP"):
            cells += 1
            cell_area += area
        else:
            left_out += 1
            left_out_area += area

    utilization = 100.0 * (cell_area + macro_area) / core_area
    print(f"core {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um, {core_area:.0f} um2")
    print(f"standard cells {cells}, {cell_area:.0f} um2 (taps and buffers included)")
    print(f"macros {macro_count}, {macro_area:.0f} um2")
    print(f"left out {left_out} fill, decap and other cells, {left_out_area:.0f} um2")
    if unplaced:
        print(f"FAIL utilization {args.level}: {unplaced} components are not placed")
        return 1

    if args.level not in TARGETS:
        print(f"PASS utilization {args.level} {utilization:.2f}% (reported, no target at this level)")
        return 0
    target, low, high = TARGETS[args.level]
    verdict = "PASS" if low <= utilization <= high else "FAIL"
    print(f"{verdict} utilization {args.level} {utilization:.2f}% (target {target:g}%, band {low:g}% to {high:g}%)")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
