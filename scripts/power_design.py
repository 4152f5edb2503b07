#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

LIMIT_PCT = 15.0
LINE = re.compile(r"^(?:PASS|FAIL|REPORT) idle power ([0-9.]+) mW is [0-9.]+% of the workload's ([0-9.]+) mW", re.M)


def figures(log):
    try:
        found = LINE.findall(pathlib.Path(log).read_text(errors="replace"))
    except OSError as error:
        raise ValueError(f"{log}: {error.strerror}")
    if len(found) != 1:
        raise ValueError(f"{log} holds {len(found)} idle power lines, expected one")
    return float(found[0][0]), float(found[0][1])


def main():
    parser = argparse.ArgumentParser(description="idle against sustained standard-cell power of the whole design")
    parser.add_argument("partition_log", help="power.log of power_ratio.py on the partition")
    parser.add_argument("top_log", help="power.log of power_ratio.py on the top, partitions left out")
    parser.add_argument("--copies", type=int, default=4, help="partition instances in the top")
    args = parser.parse_args()
    try:
        part_idle, part_workload = figures(args.partition_log)
        top_idle, top_workload = figures(args.top_log)
    except ValueError as error:
        print(f"FAIL idle power of the design: {error}")
        return 1

    # every copy is taken at the activity of the one that the traces follow
    idle = args.copies * part_idle + top_idle
    workload = args.copies * part_workload + top_workload
    if workload <= 0.0:
        print(f"FAIL idle power of the design: the workload's power is {workload:.4g} mW")
        return 1
    ratio = 100.0 * idle / workload
    print(f"partition {part_idle:.3f} of {part_workload:.3f} mW, {args.copies} copies; top {top_idle:.3f} of {top_workload:.3f} mW")
    verdict = "PASS" if ratio <= LIMIT_PCT else "FAIL"
    print(f"{verdict} idle power of the design {idle:.3f} mW is {ratio:.1f}% of the workload's {workload:.3f} mW "
          f"(at most {LIMIT_PCT:g}%)")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
