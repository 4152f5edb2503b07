#!/usr/bin/env python3
import argparse
import collections
import glob
import pathlib
import re
import sys

import gatesim

# meb_reader's trailer-read strobe: high in the cycle before a trailer address is registered at port B
STROBE = "issue_trailer"
# a read of a slot begins; no interval spans it
START = "start"
# the reader wants a read but has no buffer credit, because the merger holds rd_ready low
WANTED = "issue_wanted"
CREDITS = "credits"

BENCH_TOP = "meb_tb"
CLOCK = "meb_tb.clk_core"
READERS = [f"meb_tb.dut.u_part{index}.u_store.u_reader" for index in range(4)]
TEST = "workload"
LIMIT_CYCLES = 5

SOURCES = ["rtl/common/*.sv", "rtl/ihp/*.sv", "rtl/part/*.sv", "rtl/top/*.sv",
           "tb/models/*.v", "tb/meb_tb_pkg.sv", "tb/meb_tb.sv"]


def build(out):
    vcd = out / "reader.vcd"
    (out / "reader_trace.sv").write_text(
        "module reader_trace;\n"
        "  initial begin\n"
        f"    $dumpfile(\"{vcd}\");\n"
        f"    $dumpvars(0, {BENCH_TOP});\n"
        "  end\n"
        "endmodule\n")
    # Verilator dumps the whole design whatever the scope given to $dumpvars, so the configuration limits it.
    scopes = [f'tracing_on -scope "{scope}" -levels 1' for scope in [BENCH_TOP, *READERS]]
    (out / "reader_trace.vlt").write_text("`verilator_config\ntracing_off -scope \"*\"\n" + "\n".join(scopes) + "\n")

    files = [path for pattern in SOURCES for path in sorted(glob.glob(str(gatesim.ROOT / pattern)))]
    if not any(path.endswith("meb_tb.sv") for path in files):
        raise gatesim.CannotRun("the testbench tb/meb_tb.sv is missing")
    files = [out / "reader_trace.vlt", *gatesim.SRAM_MODELS, *files, out / "reader_trace.sv"]
    binary = gatesim.verilate(files, out / "obj", out / "build.log", extra=["--trace", f"+incdir+{gatesim.ROOT / 'tb'}"])
    gatesim.run([str(binary), f"+test={TEST}"], out / "run.log", cwd=gatesim.ROOT, timeout=3600)
    lines = (out / "run.log").read_text(errors="replace").splitlines()
    passed = any(line.strip() == "BENCH PASS" for line in lines) and not any("BENCH FAIL" in line for line in lines)
    return vcd, passed


def read_vcd(path, wanted):
    """Values of the wanted signals (by full name) before each rising edge of the clock."""
    codes = collections.defaultdict(list)
    scope = []
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "$scope":
                scope.append(words[2])
            elif words[0] == "$upscope":
                scope.pop()
            elif words[0] == "$var":
                name = ".".join(scope + [words[4]])
                if name in wanted:
                    codes[words[3]].append(name)
            elif words[0] == "$enddefinitions":
                break
        if CLOCK not in {name for names in codes.values() for name in names}:
            raise gatesim.CannotRun(f"{path} has no {CLOCK}")

        state = {}
        before = {}
        edges = []
        for line in stream:
            line = line.strip()
            if not line or line.startswith("$"):
                continue
            if line[0] == "#":
                if before.get(CLOCK) == 0 and state.get(CLOCK) == 1:
                    edges.append(dict(before))
                before = dict(state)
                continue
            if line[0] in "bB":
                value, code = line[1:].split()
            else:
                value, code = line[0], line[1:]
            for name in codes.get(code, ()):
                state[name] = int(value, 2) if re.fullmatch(r"[01]+", value) else None
        if before.get(CLOCK) == 0 and state.get(CLOCK) == 1:
            edges.append(dict(before))
    return edges, {name for names in codes.values() for name in names}


def main():
    parser = argparse.ArgumentParser(description="reader turnaround from one trailer read to the next, in the workload")
    parser.add_argument("--vcd", help="read this trace instead of building and running the testbench")
    parser.add_argument("--out", help="work folder (default build/targets/reader)")
    args = parser.parse_args()
    out = pathlib.Path(args.out or gatesim.ROOT / "build/targets/reader")
    out.mkdir(parents=True, exist_ok=True)

    bench_passed = True
    try:
        if args.vcd:
            vcd = pathlib.Path(args.vcd)
        else:
            vcd, bench_passed = build(out)
        signals = {CLOCK} | {f"{reader}.{name}" for reader in READERS for name in (STROBE, START, WANTED, CREDITS)}
        edges, found = read_vcd(vcd, signals)
    except (gatesim.CannotRun, OSError, ValueError) as error:
        print(f"FAIL reader turnaround: {error}")
        return 1

    readers = [reader for reader in READERS if all(f"{reader}.{name}" in found for name in (STROBE, START, WANTED, CREDITS))]
    if not readers or (not args.vcd and readers != READERS):
        print(f"FAIL reader turnaround: the trace holds {len(readers)} of the {len(READERS)} readers' signals")
        return 1

    free = collections.Counter()
    held = collections.Counter()
    for reader in readers:
        last = None
        waited = False
        reads = 0
        for cycle, values in enumerate(edges):
            if values.get(f"{reader}.{START}"):
                last = None
                waited = False
            if values.get(f"{reader}.{WANTED}") and values.get(f"{reader}.{CREDITS}") == 0:
                waited = True
            if values.get(f"{reader}.{STROBE}"):
                reads += 1
                if last is not None:
                    (held if waited else free)[cycle - last] += 1
                last = cycle
                waited = False
        print(f"{reader}: {reads} trailer reads")

    print(f"{len(edges)} core cycles; intervals free-running: "
          + (", ".join(f"{length} cycles x{count}" for length, count in sorted(free.items())) or "none"))
    if held:
        print(f"intervals that waited for rd_ready: {sum(held.values())}, longest {max(held)} cycles")
    if not free:
        print("FAIL reader turnaround: no interval between two trailer reads was measured")
        return 1
    worst = max(free)
    verdict = "PASS" if worst <= LIMIT_CYCLES else "FAIL"
    print(f"{verdict} reader turnaround {worst} core cycles worst over {sum(free.values())} intervals "
          f"(at most {LIMIT_CYCLES})")
    if not bench_passed:
        print(f"FAIL reader turnaround: the {TEST} run did not end in BENCH PASS; see {out / 'run.log'}")
        return 1
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
