#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

DESCRIPTION = """A targeted capture pattern from a counterexample of the redundancy proof.

The counterexample is a state of the flops and inputs in a gate's fan-in cone in which forcing the gate's enable to
the other value changes a flop or macro port below it. Its flops become 'flop' lines and the level's own inputs
'input' lines. Partition inputs seen from the top, macro outputs, block outputs and clock gate outputs cannot be loaded,
so they are kept as comments only: the simulation decides whether the loaded part of the state is enough."""


def main():
    parser = argparse.ArgumentParser(description=DESCRIPTION, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("witness", help="a counterexample file of tests/proofs/gate_redundancy.py --witness")
    parser.add_argument("--instance", action="append", default=[],
                        help="a partition instance at the top, for a partition's gate (repeatable)")
    parser.add_argument("--clock", default="clk_core", help="the clock of the gate (default clk_core)")
    parser.add_argument("--edges", type=int, default=1, help="capture edges of that clock (default 1)")
    parser.add_argument("--repeat", type=int, default=4, help="loads with other random bits (default 4)")
    parser.add_argument("--serial", action="store_true", help="load serially, so that the macros keep what the shift wrote")
    parser.add_argument("--input", action="append", default=[], metavar="PORT=TOP_PORT",
                        help="a partition input that a top input drives unchanged, such as adc_valid=adc_valid[1]")
    parser.add_argument("--block-output", action="append", default=[], metavar="PORT=FLOP",
                        help="a block output that a flop drives unchanged, %%d for the bit, such as "
                             "slot_closed=u_store.u_writer.slot_closed[%%d]$_DFFE_PN0P_")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    lines = pathlib.Path(args.witness).read_text().splitlines()
    header = re.match(r"# (meb_part|meb_top) (\S+) at ([01]): (.*)$", lines[0]) if lines else None
    if not header:
        print(f"FAIL witness: {args.witness} does not open with the proof's header line")
        return 1
    level, gate, value, detail = header.groups()
    if (level == "meb_part") != bool(args.instance):
        print("FAIL witness: give --instance for a partition's gate, and only then")
        return 1
    inputs = dict(entry.split("=", 1) for entry in args.input)
    outputs = dict(entry.split("=", 1) for entry in args.block_output)
    blocks = []
    for instance in args.instance or [""]:
        block = convert(lines, f"{instance}." if instance else "", inputs, outputs, args.witness)
        if block is None:
            return 1
        blocks.append((f"{instance}." if instance else "", block))

    prefix = "" if len(blocks) > 1 else blocks[0][0]
    text = [f"# {prefix}{gate} at {value}, from the redundancy proof's counterexample ({detail[:200]})",
            f"# written by scripts/witness_pattern.py from {pathlib.Path(args.witness).name}",
            "edges " + " ".join([args.clock] * args.edges),
            f"repeat {args.repeat}"]
    if args.serial:
        text.append("load serial")
    for prefix, (loaded, kept) in blocks:
        text += ["", f"aims {prefix}{gate} {value}", *loaded, *kept]
    pathlib.Path(args.output).write_text("\n".join(text) + "\n")
    print(f"{args.output}: {sum(len(loaded) for _, (loaded, _) in blocks)} loaded bits, "
          f"{sum(len(kept) for _, (_, kept) in blocks)} kept as comments")
    return 0


def convert(lines, prefix, inputs, outputs, witness):
    """The loadable lines of a counterexample for one instance, and the rest as comments."""
    loaded, kept = [], []
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split()
        if len(fields) >= 3 and fields[0] == "flop" and fields[-1] in ("0", "1"):
            loaded.append(f"flop {prefix}{fields[1]} {fields[-1]}")
        elif len(fields) == 3 and fields[0] == "input" and fields[2] in ("0", "1") and not prefix and \
                not fields[1].startswith("scan_in"):
            loaded.append(f"input {fields[1]} {fields[2]}")
        elif len(fields) == 3 and fields[0] == "input" and fields[2] in ("0", "1") and fields[1] in inputs:
            loaded.append(f"input {inputs[fields[1]]} {fields[2]}")
        elif len(fields) == 4 and fields[0] == "block" and fields[3] in ("0", "1") and \
                re.fullmatch(r"(\w+)\[(\d+)\]", fields[2]) and fields[2].split("[")[0] in outputs:
            port, bit = re.fullmatch(r"(\w+)\[(\d+)\]", fields[2]).groups()
            loaded.append(f"flop {fields[1]}.{outputs[port].replace('%d', bit)} {fields[3]}")
        elif fields and fields[0] in ("input", "macro", "block", "gate", "undriven"):
            kept.append(f"# not loaded: {line}")
        else:
            print(f"FAIL witness: cannot read line {number} of {witness}: '{line}'")
            return None
    return loaded, kept


if __name__ == "__main__":
    sys.exit(main())
