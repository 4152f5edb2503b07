#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

HEADER = """# Written by scripts/ir_sources.py from the top's final DEF: the partition's supply is fed
# where the top's TopMetal2 straps join its TopMetal1 pins, one point at each via between them.
"""


def special_vias(text, via_prefix):
    start = text.find("\nSPECIALNETS")
    end = text.find("END SPECIALNETS")
    if start < 0 or end < 0:
        raise ValueError("no SPECIALNETS section")
    vias = {}
    for block in re.split(r"\n\s*-\s+", text[start:end])[1:]:
        net = block.split()[0]
        for x, y, via in re.findall(r"(?:ROUTED|NEW) \S+ \d+ \+ SHAPE STRIPE \( (\d+) (\d+) \) (\S+)", block):
            if via.startswith(via_prefix):
                vias.setdefault(net, set()).add((int(x), int(y)))
    return vias


def main():
    parser = argparse.ArgumentParser(description="supply feed points of a partition, from the top's layout")
    parser.add_argument("top_def", metavar="TOP_DEF")
    parser.add_argument("part_def", metavar="PART_DEF")
    parser.add_argument("--master", default="meb_part")
    parser.add_argument("--via", default="via6_7_", help="name prefix of the TopMetal1 to TopMetal2 vias")
    parser.add_argument("--layer", default="TopMetal1")
    parser.add_argument("--out", required=True, help="TOML file to write, or to compare with --check")
    parser.add_argument("--check", action="store_true", help="fail where the file differs from what the layout gives")
    args = parser.parse_args()

    try:
        top = pathlib.Path(args.top_def).read_text()
        part = pathlib.Path(args.part_def).read_text()
    except OSError as error:
        print(f"FAIL ir sources: {error}")
        return 1
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", top).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", part)
    if not die:
        print(f"FAIL ir sources: {args.part_def} has no DIEAREA")
        return 1
    width, height = int(die.group(3)) - int(die.group(1)), int(die.group(4)) - int(die.group(2))
    copies = re.findall(rf"^\s*-\s+(\S+)\s+{args.master}\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", top, re.M)
    if not copies:
        print(f"FAIL ir sources: no instance of {args.master} in {args.top_def}")
        return 1
    vias = special_vias(top, args.via)

    # the feed points of each copy in the partition's own coordinates; every copy must give the same
    found = None
    for name, x0, y0, orientation in copies:
        if orientation != "N":
            print(f"FAIL ir sources: {name} is placed {orientation}, and only N is handled")
            return 1
        x0, y0 = int(x0), int(y0)
        points = {}
        for net, places in vias.items():
            inside = sorted((x - x0, y - y0) for x, y in places if x0 < x < x0 + width and y0 < y < y0 + height)
            if inside:
                points[net] = inside
        if found is None:
            found = points
        elif points != found:
            print(f"FAIL ir sources: {name} is fed at other points than {copies[0][0]}")
            return 1
    if not found or any(net not in found for net in ("VDD", "VSS")):
        print(f"FAIL ir sources: no {args.via}* via on VDD and VSS inside {args.master}")
        return 1

    lines = [HEADER, "[power]"]
    for net in sorted(found):
        entries = ", ".join(f'["{args.layer}", {x / units:.3f}, {y / units:.3f}]' for x, y in found[net])
        lines.append(f"sources.{net} = [{entries}]")
    text = "\n".join(lines) + "\n"
    summary = ", ".join(f"{net} {len(found[net])}" for net in sorted(found))
    target = pathlib.Path(args.out)
    if args.check:
        current = target.read_text() if target.exists() else ""
        if current != text:
            print(f"FAIL ir sources: {target} differs from the feed points of {args.top_def} ({summary})")
            return 1
        print(f"PASS ir sources: {target} holds the {summary} feed points of {args.top_def}")
        return 0
    target.write_text(text)
    print(f"wrote {target}: {summary} feed points from {len(copies)} copies")
    return 0


if __name__ == "__main__":
    sys.exit(main())
