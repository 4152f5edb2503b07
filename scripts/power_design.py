#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

LIMIT_PCT = 15.0
LINE = re.compile(r"^(?:PASS|FAIL|REPORT) idle power ([0-9.]+) mW is [0-9.]+% of the workload's ([0-9.]+) mW"
                  r" \([^)]*\)(?: in (\S+))?\s*$", re.M)
PARTITIONS = ["u_part0", "u_part1", "u_part2", "u_part3"]


def figures(log):
    """Idle and workload power of each instance that a power.log gives, keyed '' where a line names none."""
    try:
        found = LINE.findall(pathlib.Path(log).read_text(errors="replace"))
    except OSError as error:
        raise ValueError(f"{log}: {error.strerror}")
    instances = {}
    for idle, workload, instance in found:
        if instance in instances:
            raise ValueError(f"{log} gives {instance or 'the level'} twice")
        if float(workload) <= 0.0:
            raise ValueError(f"{log} gives {instance or 'the level'} a workload power of {workload} mW")
        instances[instance] = (float(idle), float(workload))
    return instances


def main():
    parser = argparse.ArgumentParser(description="idle against sustained standard-cell power of the whole design")
    parser.add_argument("partition_log", help="power.log of power_ratio.py on the partition, one line for each instance")
    parser.add_argument("top_log", help="power.log of power_ratio.py on the top, partitions left out")
    parser.add_argument("--instances", nargs="+", default=PARTITIONS, help="partition instances in the top")
    args = parser.parse_args()
    try:
        partitions = figures(args.partition_log)
        missing = [name for name in args.instances if name not in partitions]
        if missing:
            raise ValueError(f"{args.partition_log} has no figures for {', '.join(missing)}")
        extra = sorted(set(partitions) - set(args.instances))
        if extra:
            raise ValueError(f"{args.partition_log} gives instances that the top does not hold: {', '.join(extra)}")
        top = figures(args.top_log)
        if len(top) != 1:
            raise ValueError(f"{args.top_log} holds {len(top)} idle power lines, expected one")
        top_idle, top_workload = next(iter(top.values()))
    except ValueError as error:
        print(f"FAIL idle power of the design: {error}")
        return 1

    # each partition instance at its own activity, then the top's own cells
    for name in args.instances:
        idle, workload = partitions[name]
        print(f"partition {name} {idle:.3f} of {workload:.3f} mW")
    print(f"top {top_idle:.3f} of {top_workload:.3f} mW")
    idle = sum(partitions[name][0] for name in args.instances) + top_idle
    workload = sum(partitions[name][1] for name in args.instances) + top_workload
    if workload <= 0.0:
        print(f"FAIL idle power of the design: the workload's power is {workload:.4g} mW")
        return 1
    ratio = 100.0 * idle / workload
    verdict = "PASS" if ratio <= LIMIT_PCT else "FAIL"
    print(f"{verdict} idle power of the design {idle:.3f} mW is {ratio:.1f}% of the workload's {workload:.3f} mW "
          f"(at most {LIMIT_PCT:g}%)")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
