#!/usr/bin/env python3
"""Placed cells of a final DEF by class, fill left out, and the whole design's total."""

import argparse
import re
import sys

# classes by the name that the flow gives a cell it adds; every other cell comes from synthesis
ADDED = [
    ("port buffers", re.compile(r"(input|output)\d+$")),
    ("clock tree", re.compile(r"clk(buf|load|inv|trunk|delay|free|gate)_")),
    ("hold cells", re.compile(r"hold\d+$")),
    ("repair buffers", re.compile(r"(rebuffer|fanout|load_slew|split|wire|max_cap|max_length)\d+$")),
    ("antenna diodes", re.compile(r"(block_)?antenna_?\d+$|ANTENNA")),
]
CLASSES = ["synthesized logic"] + [name for name, _pattern in ADDED]


def classes(def_path):
    counts = dict.fromkeys(CLASSES + ["fill"], 0)
    blocks = {}
    inside = False
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not inside or not line.lstrip().startswith("- "):
                continue
            name, master = line.split()[1:3]
            if re.match(r"sg13g2_(fill|decap)", master) or name.startswith("FILLER"):
                counts["fill"] += 1
            elif master.startswith("sg13g2_antenna"):
                counts["antenna diodes"] += 1
            elif not master.startswith("sg13g2_"):
                blocks[master] = blocks.get(master, 0) + 1
            else:
                kind = next((label for label, pattern in ADDED if pattern.match(name)), "synthesized logic")
                counts[kind] += 1
    if not inside:
        raise ValueError(f"{def_path} has no COMPONENTS section")
    return counts, blocks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--part", required=True, help="final DEF of the partition")
    parser.add_argument("--top", required=True, help="final DEF of the top")
    parser.add_argument("--copies", type=int, default=4, help="partitions in the top")
    parser.add_argument("--planned", type=int, default=71000, help="placed cells that the Specification plans")
    args = parser.parse_args()
    try:
        part, part_blocks = classes(args.part)
        top, top_blocks = classes(args.top)
    except (OSError, ValueError) as error:
        print(f"FAIL cell classes: {error}")
        return 1
    if top_blocks.get("meb_part") != args.copies:
        print(f"FAIL cell classes: the top holds {top_blocks.get('meb_part', 0)} partitions, not {args.copies}")
        return 1
    print(f"{'class':20} {'meb_part':>9} {'meb_top':>9} {'design':>9}")
    totals = [0, 0, 0]
    for kind in CLASSES:
        row = [part[kind], top[kind], args.copies * part[kind] + top[kind]]
        totals = [a + b for a, b in zip(totals, row)]
        print(f"{kind:20} {row[0]:9d} {row[1]:9d} {row[2]:9d}")
    print(f"{'placed cells':20} {totals[0]:9d} {totals[1]:9d} {totals[2]:9d}")
    print(f"{'fill (left out)':20} {part['fill']:9d} {top['fill']:9d} {args.copies * part['fill'] + top['fill']:9d}")
    print(f"{'macros':20} {sum(part_blocks.values()):9d} {sum(v for k, v in top_blocks.items() if k != 'meb_part'):9d} "
          f"{args.copies * sum(part_blocks.values()) + sum(v for k, v in top_blocks.items() if k != 'meb_part'):9d}")
    print(f"design: {totals[2]} placed cells against the planned {args.planned} ({100.0 * totals[2] / args.planned:.0f}%)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
