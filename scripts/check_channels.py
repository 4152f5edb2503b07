#!/usr/bin/env python3
import argparse
import sys

from lefdef import Def, Unreadable, placed_box, read_lef_macros

PARTITION_MASTER = "meb_part"
PARTITIONS = 4
CHANNEL_LIMIT_UM = 40.0


def main():
    parser = argparse.ArgumentParser(description="channels between the partitions of the top")
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("lefs", metavar="LEF", nargs="+", help="LEF files that give the partition's size")
    args = parser.parse_args()

    try:
        macros = read_lef_macros(args.lefs)
        layout = Def(args.def_file)
    except Unreadable as error:
        print(f"FAIL channels: {error}")
        return 1
    if PARTITION_MASTER not in macros:
        print(f"FAIL channels: no LEF gives the size of {PARTITION_MASTER}")
        return 1

    partitions = [component for component in layout.components if component["master"] == PARTITION_MASTER]
    if len(partitions) != PARTITIONS:
        print(f"FAIL channels: {len(partitions)} instances of {PARTITION_MASTER} in {args.def_file}, expected {PARTITIONS}")
        return 1
    unplaced = [component["name"] for component in partitions if component["status"] == "UNPLACED"]
    if unplaced:
        print(f"FAIL channels: {', '.join(unplaced)} not placed")
        return 1

    boxes = sorted((placed_box(component, macros, layout.units), component["name"]) for component in partitions)
    for box, name in boxes:
        print(f"{name} at ({box[0]:.2f}, {box[1]:.2f}) to ({box[2]:.2f}, {box[3]:.2f}) um")

    failed = False
    for (west, west_name), (east, east_name) in zip(boxes, boxes[1:]):
        label = f"channel {west_name} to {east_name}"
        beside = min(west[3], east[3]) - max(west[1], east[1])
        if beside <= 0:
            print(f"FAIL {label}: the partitions do not stand side by side (no common height)")
            failed = True
            continue
        width = east[0] - west[2]
        if width < 0:
            print(f"FAIL {label}: the partitions overlap by {-width:.2f} um")
            failed = True
            continue
        verdict = "PASS" if width <= CHANNEL_LIMIT_UM else "FAIL"
        failed |= verdict == "FAIL"
        print(f"{verdict} {label} {width:.2f} um wide over {beside:.2f} um (at most {CHANNEL_LIMIT_UM:g} um)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
