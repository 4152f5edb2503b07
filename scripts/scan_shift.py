#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

import gatesim

LEVELS = {
    "meb_part": {"clocks": ["clk_core"], "resets": ["rst_n"]},
    "meb_top": {"clocks": ["clk_core", "clk_up", "clk_dn"], "resets": ["rst_core_n", "rst_up_n", "rst_dn_n"]},
}
SCAN_ENABLE = "scan_en"
TEST_MODE = "test_mode"
SCAN_IN = "scan_in"
SCAN_OUT = "scan_out"
SHIFT_PERIOD_NS = 40.0
PATTERN_BITS = 64


def pattern(chain):
    """A bit sequence of its own for each chain, opening with a 1 and holding runs of both values."""
    state = 0xACE1 ^ (chain * 0x1F35)
    bits = [1]
    while len(bits) < PATTERN_BITS:
        state = (state >> 1) ^ (0xB400 if state & 1 else 0)
        bits.append(state & 1)
    return bits


def harness(level, ports, chains, flush, cycles):
    settings = LEVELS[level]
    connections = []
    for name, (direction, width) in ports.items():
        if direction == "output":
            connections.append(f".{name}({SCAN_OUT})" if name == SCAN_OUT else f".{name}()")
        elif name in settings["clocks"]:
            connections.append(f".{name}(clock)")
        elif name in settings["resets"] or name in (SCAN_ENABLE, TEST_MODE):
            connections.append(f".{name}({width}'b1)" if width == 1 else f".{name}('1)")
        elif name == SCAN_IN:
            connections.append(f".{name}({SCAN_IN})")
        else:
            connections.append(f".{name}('0)")
    rows = []
    for bit in range(PATTERN_BITS):
        word = "".join(str(pattern(chain)[bit]) for chain in reversed(range(chains)))
        rows.append(f"{chains}'b{word}")
    joined = ",\n    ".join(rows)
    wired = ",\n    ".join(connections)
    half = SHIFT_PERIOD_NS / 2
    return f"""`timescale 1ns/1ps
module scan_harness;
  localparam int FLUSH = {flush};
  localparam int CYCLES = {cycles};
  localparam int BITS = {PATTERN_BITS};

  logic clock = 1'b1;
  logic [{chains - 1}:0] {SCAN_IN} = '0;
  wire [{chains - 1}:0] {SCAN_OUT};
  logic [{chains - 1}:0] sequence_bits [BITS] = '{{
    {joined}
  }};

  {level} dut (
    {wired}
  );

  always #({half}) clock = ~clock;

  // sample after each rising edge, and change the input half a period before the next
  initial begin
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clock);
      $display("SHIFT %0d %b", cycle, {SCAN_OUT});
      if (cycle >= FLUSH && cycle < FLUSH + BITS) {SCAN_IN} = sequence_bits[cycle - FLUSH];
      else {SCAN_IN} = '0;
    end
    $finish;
  end
endmodule
"""


def cut(netlist, out, scan_names):
    """A copy of the netlist with the scan input of one flop in the middle of a chain tied low."""
    text = pathlib.Path(netlist).read_text()
    flops = [match for match in re.finditer(r"\b(\w+)\s+(\\\S+|\w+)\s*\(([^;]*?)\.SCD\(\s*([^()]*?)\s*\)", text)
             if match[1] in scan_names and not match[4].startswith(SCAN_IN)]
    if not flops:
        raise gatesim.CannotRun(f"{netlist} has no scan flop fed by another flop to cut")
    victim = flops[len(flops) // 2]
    start = victim.start(4)
    pathlib.Path(out).write_text(text[:start] + "1'b0" + text[victim.end(4):])
    return victim[2], victim[4]


def main():
    parser = argparse.ArgumentParser(description="scan shift through every chain of a level's netlist")
    parser.add_argument("level", choices=sorted(LEVELS))
    parser.add_argument("netlists", metavar="NETLIST", nargs="+", help="the level's netlist, then those of its blocks")
    parser.add_argument("--out", help="work folder (default build/targets/scan/LEVEL, or scan/LEVEL under TARGETS_OUT)")
    parser.add_argument("--cut", action="store_true", help="cut one scan connection of the first netlist first")
    args = parser.parse_args()
    out = pathlib.Path(args.out or gatesim.TARGETS / "scan" / (args.level + ("_cut" if args.cut else "")))
    out.mkdir(parents=True, exist_ok=True)

    try:
        models = gatesim.cell_models(gatesim.TARGETS / "cells")
        scan_names = gatesim.scan_cells(models)
        netlists = [pathlib.Path(path).resolve() for path in args.netlists]
        if args.cut:
            victim, net = cut(netlists[0], out / "cut.v", scan_names)
            print(f"cut: scan input of {victim} (was {net}) tied low in {out / 'cut.v'}")
            netlists[0] = out / "cut.v"
        found = gatesim.modules(netlists)
        if args.level not in found:
            raise gatesim.CannotRun(f"no module {args.level} in {', '.join(map(str, netlists))}")
        ports = found[args.level]["ports"]
        if SCAN_IN not in ports or SCAN_OUT not in ports or ports[SCAN_IN][1] != ports[SCAN_OUT][1]:
            raise gatesim.CannotRun(f"{args.level} has no matching {SCAN_IN} and {SCAN_OUT} ports")
        missing = [name for name in LEVELS[args.level]["clocks"] + LEVELS[args.level]["resets"] + [SCAN_ENABLE, TEST_MODE]
                   if name not in ports]
        if missing:
            raise gatesim.CannotRun(f"{args.level} lacks the ports {', '.join(missing)}")
        chains = ports[SCAN_IN][1]
        flops = gatesim.count_cells(found, args.level, scan_names)
        flush = flops + 8
        cycles = 2 * flush + PATTERN_BITS + 8

        (out / "scan_harness.sv").write_text(harness(args.level, ports, chains, flush, cycles))
        files = [*gatesim.kit_cell_models(), *gatesim.SRAM_MODELS, *netlists, out / "scan_harness.sv"]
        gatesim.four_state(files, "scan_harness", out, out / "shift.log", timeout=3600)
    except gatesim.CannotRun as error:
        print(f"FAIL scan shift {args.level}: {error}")
        return 1

    # read the samples, unknowns included
    samples = {}
    for line in (out / "shift.log").read_text().splitlines():
        match = re.fullmatch(r"SHIFT (\d+) ([01xzXZ]+)", line.strip())
        if match and len(match[2]) == chains:
            samples[int(match[1])] = match[2]
    if sorted(samples) != list(range(cycles)):
        print(f"FAIL scan shift {args.level}: the simulation gave {len(samples)} of {cycles} samples; "
              f"see {out / 'shift.log'}")
        return 1

    print(f"{args.level}: {chains} chains, {flops} scan flops, {flush} flush cycles, period {SHIFT_PERIOD_NS:g} ns")
    failed = False
    total = 0
    for chain in range(chains):
        stream = [samples[cycle][chains - 1 - chain].lower() for cycle in range(cycles)]
        # every flop starts unknown, and the flush must leave none
        unknown = [cycle for cycle in range(flush, cycles) if stream[cycle] not in "01"]
        if unknown:
            print(f"FAIL chain {chain}: {SCAN_OUT}[{chain}] unknown in {len(unknown)} cycles after the flush, "
                  f"first at cycle {unknown[0]}")
            failed = True
            continue
        stream = [int(value) if value in "01" else 0 for value in stream]
        expected = pattern(chain)
        first = next((cycle for cycle in range(flush, cycles) if stream[cycle]), None)
        if first is None:
            print(f"FAIL chain {chain}: the pattern never came out (output stuck at 0)")
            failed = True
            continue
        length = first - flush
        seen = stream[first:first + PATTERN_BITS]
        after = stream[first + PATTERN_BITS:]
        if length == 0:
            print(f"FAIL chain {chain}: {SCAN_OUT}[{chain}] follows {SCAN_IN}[{chain}] with no flop between")
            failed = True
        elif seen != expected or any(after):
            wrong = sum(a != b for a, b in zip(seen, expected)) + sum(after)
            print(f"FAIL chain {chain}: {wrong} bits differ from the pattern after {length} shifts")
            failed = True
        else:
            print(f"PASS chain {chain} length {length}, {PATTERN_BITS} bits out as shifted in")
            total += length
    if not failed:
        verdict = "PASS" if total == flops else "FAIL"
        failed = verdict == "FAIL"
        print(f"{verdict} chains hold {total} of {flops} scan flops")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
