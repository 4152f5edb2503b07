#!/usr/bin/env python3
import argparse
import json
import re
import sys

SUM_LIMIT_PCT = 3.0
SHARE_PCT = {"partition": 1.5, "top": 1.5}
FIGURE = "ir_drop_pct"
RAIL_ITEM = re.compile(r"drop/(?P<net>.+)")
RAIL_TEXT = re.compile(r"\s*(?P<value>[-+]?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?) %")


class Unreadable(Exception):
    pass


def rails(path):
    try:
        with open(path) as stream:
            report = json.load(stream)
    except (OSError, ValueError) as error:
        raise Unreadable(f"cannot read {path}: {error}")

    figure = report.get("figures", {}).get(FIGURE)
    if not isinstance(figure, (int, float)) or isinstance(figure, bool):
        raise Unreadable(f"{path} has no figure {FIGURE}")
    items = report.get("checks", {}).get("ir", {}).get("items")
    if not items:
        raise Unreadable(f"{path} has no items of the check ir")

    drops = {}
    for item in items:
        name = RAIL_ITEM.fullmatch(item.get("name", ""))
        if not name:
            continue
        value = RAIL_TEXT.match(item.get("text", ""))
        if not value:
            raise Unreadable(f"{path}: cannot read the drop of {item.get('name')}: {item.get('text')!r}")
        drops[name["net"]] = float(value["value"])
    if not drops:
        raise Unreadable(f"{path}: the check ir names no rail")

    # the figure is the worst rail; a mismatch means the items were misread
    if abs(max(drops.values()) - figure) > 1e-3 * max(abs(figure), 1e-3):
        raise Unreadable(f"{path}: the worst rail ({max(drops.values()):.5g}%) is not the figure {FIGURE} ({figure:.5g}%)")
    return drops


def main():
    parser = argparse.ArgumentParser(description="static IR drop of each rail, summed over the partition and the top")
    parser.add_argument("partition_report", metavar="PART_REPORT")
    parser.add_argument("top_report", metavar="TOP_REPORT")
    args = parser.parse_args()

    try:
        levels = {"partition": rails(args.partition_report), "top": rails(args.top_report)}
    except Unreadable as error:
        print(f"FAIL ir drop sum: {error}")
        return 1

    unpaired = set(levels["partition"]) ^ set(levels["top"])
    if unpaired:
        print(f"FAIL ir drop sum: rails found at one level only: {', '.join(sorted(unpaired))}")
        return 1

    failed = False
    for net in sorted(levels["partition"]):
        part, top = levels["partition"][net], levels["top"][net]
        total = part + top
        verdict = "PASS" if total <= SUM_LIMIT_PCT else "FAIL"
        failed |= verdict == "FAIL"
        print(f"{verdict} ir drop {net} {total:.3f}% = partition {part:.3f}% (share {SHARE_PCT['partition']:g}%) "
              f"+ top {top:.3f}% (share {SHARE_PCT['top']:g}%), at most {SUM_LIMIT_PCT:g}%")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
