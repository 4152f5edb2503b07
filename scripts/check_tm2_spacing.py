#!/usr/bin/env python3
import argparse
import sys

import klayout.db as db

TOPMETAL2 = (134, 0)
WIDE_UM = 5.0
SPACE_UM = 5.0
RUN_UM = 50.0
# neighbours closer than this are listed even where they pass
SURVEY_UM = 20.0
SHOWN = 10


def main():
    parser = argparse.ArgumentParser(description="TopMetal2 space beside wide lines with long parallel runs (TM2.bR)")
    parser.add_argument("gds", metavar="GDS")
    parser.add_argument("--top", help="top cell, where the file has several")
    args = parser.parse_args()

    # read TopMetal2 alone
    options = db.LoadLayoutOptions()
    layers = db.LayerMap()
    layers.map(db.LayerInfo(*TOPMETAL2), 0)
    options.layer_map = layers
    options.create_other_layers = False
    layout = db.Layout()
    try:
        layout.read(args.gds, options)
    except RuntimeError as error:
        print(f"FAIL TM2.bR: cannot read {args.gds}: {error}")
        return 1

    tops = layout.top_cells()
    if args.top:
        tops = [cell for cell in tops if cell.name == args.top]
    if len(tops) != 1:
        names = ", ".join(cell.name for cell in layout.top_cells())
        print(f"FAIL TM2.bR: choose one top cell with --top (found {names or 'none'})")
        return 1
    top = tops[0]
    index = layout.find_layer(db.LayerInfo(*TOPMETAL2))
    if index is None:
        print(f"FAIL TM2.bR: {args.gds} has no TopMetal2 ({TOPMETAL2[0]}/{TOPMETAL2[1]})")
        return 1
    metal = db.Region(top.begin_shapes_rec(index))
    metal.merge()
    if metal.is_empty():
        print(f"FAIL TM2.bR: {top.name} has no TopMetal2 shapes")
        return 1

    def units(microns):
        return int(round(microns / layout.dbu))

    # parts of lines wider than the limit: an opening by half the width keeps them, and a line of exactly 5 um vanishes
    half = units(WIDE_UM / 2)
    wide = metal.sized(-half).sized(half)
    print(f"{top.name}: {metal.count()} TopMetal2 shapes, {wide.count()} wide parts")

    # Shielding is turned off because every edge of a wide part lies on an edge of the metal, which would
    # otherwise shield it. A pair is then found from both sides, so pairs are counted once by their box.
    def pairs(distance):
        found = metal.separation_check(wide, units(distance), metrics=db.Metrics.Projection,
                                       min_projection=units(RUN_UM) + 1, shielded=False)
        unique = {}
        for pair in found.each():
            unique.setdefault(pair.bbox(), pair)
        return sorted(unique.values(), key=lambda pair: pair.distance())

    near = pairs(SURVEY_UM)
    for pair in near[:SHOWN]:
        box = pair.bbox()
        run = min(pair.first.length(), pair.second.length()) * layout.dbu
        print(f"  {pair.distance() * layout.dbu:.3f} um beside a wide line over about {run:.1f} um, "
              f"at ({box.center().x * layout.dbu:.2f}, {box.center().y * layout.dbu:.2f})")

    count = len(pairs(SPACE_UM))
    if near:
        closest = f"closest {near[0].distance() * layout.dbu:.3f} um"
    else:
        closest = f"none within {SURVEY_UM:g} um"
    verdict = "PASS" if count == 0 else "FAIL"
    places = "place" if count == 1 else "places"
    print(f"{verdict} TM2.bR {count} {places} under {SPACE_UM:g} um beside lines wider than {WIDE_UM:g} um "
          f"over more than {RUN_UM:g} um, {closest}")
    return 0 if count == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
