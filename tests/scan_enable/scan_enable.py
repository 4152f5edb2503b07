#!/usr/bin/env python3
import argparse
import collections
import concurrent.futures
import pathlib
import re
import shutil
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "scripts"))

import gatesim  # noqa: E402

HERE = pathlib.Path(__file__).resolve().parent
BENCH = HERE / "enable_bench.sv"
RTL_FOLDERS = ["rtl/common", "rtl/ihp", "rtl/part", "rtl/top"]
TIMEOUT_S = 120

# every clock gate of the RTL by module and instance, with its copies in meb_top
GATES = {
    ("meb_part", "u_gate_capture"): 4,
    ("meb_part", "u_gate_ring"): 4,
    ("meb_part", "u_gate_window"): 4,
    ("meb_part", "u_gate_config"): 4,
    ("meb_ring", "u_gate"): 48,
    ("meb_lane", "u_gate_lane"): 32,
    ("meb_event_store", "u_writer_gate"): 4,
    ("meb_event_store", "u_reader_gate"): 4,
    ("meb_bank", "u_write_gate"): 8,
    ("meb_bank", "u_read_gate"): 8,
    ("meb_top", "u_cg_cmd"): 1,
    ("meb_top", "u_cg_slot"): 1,
    ("meb_top", "u_cg_cfg"): 1,
    ("meb_top", "u_cg_merge"): 1,
    ("meb_top", "u_cg_up"): 1,
    ("meb_merger", "u_gate"): 4,
    ("meb_dl_rx", "u_gate_decode"): 1,
    ("meb_cmd_fifo", "u_cg"): 8,
}

# bad copies of the RTL: name, file, text, replacement, occurrences
MUTANTS = [
    ("ring_entries_tied_low", "rtl/part/meb_ring.sv", ".test_en(scan_en)", ".test_en(1'b0)", 1),
    ("bank_write_tied_low", "rtl/part/meb_bank.sv", ".en(wr_en),\n    .test_en(scan_en)",
     ".en(wr_en),\n    .test_en(1'b0)", 1),
    ("lanes_on_test_mode", "rtl/part/meb_part.sv", ".scan_en(scan_en),\n      .channel",
     ".scan_en(test_mode),\n      .channel", 1),
    ("part_roots_on_test_mode", "rtl/part/meb_part.sv", ".test_en(scan_en)", ".test_en(test_mode)", 4),
    ("merge_inputs_on_test_mode", "rtl/top/meb_top.sv", ".scan_en   (scan_en),\n    .read_valid",
     ".scan_en   (test_mode),\n    .read_valid", 1),
    ("decode_always_open", "rtl/top/meb_dl_rx.sv", ".test_en(scan_en)", ".test_en(1'b1)", 1),
    ("fifo_entries_tied_low", "rtl/top/meb_cmd_fifo.sv", ".test_en(scan_en)", ".test_en(1'b0)", 1),
]

PHASES = {1: "scan_en high", 2: "scan_en low, test_mode high"}

DESCRIPTION = """The test enable of every clock gate of the RTL, in meb_top with its four partitions.

The bench powers up in functional mode and then runs two phases of 1,500 rounds with the same traffic: a register
write and three reads, three windows of 8 frames in three slots with their L2 accepts and readout, and a time reset,
over a full-occupancy ADC signal. In the first phase scan_en and test_mode are high and all three clocks rise
together every 40 ns. In the second scan_en is low, test_mode stays high, and each round pulses clk_core, clk_up and
clk_dn alone, 40 ns apart, as capture edges do. At every edge of each gate's clock pin the bench records the enable
that the gate's latch holds, and it counts the edges of the gated clock.

A gate passes the first phase where it passes every edge of its clock and its enable was low at one or more of them,
so that the test enable alone opened it. It passes the second where it passes exactly the edges at which its enable
was high, its enable was never unknown, and it was seen both open and closed. Every gate of the RTL must be watched,
and the traffic must reach the uplink in both phases.

The bench turns off a_frame_gate_read, which compares the merge FIFO macros' unknown output with the unknown word of
the capture register until the macros are first read, in four states only. The scan chains, scan_in and scan_out
are not part of the RTL and are not exercised here.

Each bad copy of the RTL in MUTANTS is written into the work folder and run on the same bench, and must fail."""


def rtl_gates(rtl):
    """Clock gate instances of the RTL, by module and instance name."""
    found = collections.Counter()
    for path in sorted(rtl.glob("*/*.sv")):
        text = path.read_text()
        module = re.search(r"^\s*module\s+(\w+)", text, re.M)
        for instance in re.findall(r"\bmeb_clock_gate\s+(\w+)\s*\(", text):
            found[(module.group(1) if module else path.stem, instance)] += 1
    return found


def gate_of(path):
    instance = path.split(".")[-1]
    if instance == "u_gate":
        return ("meb_ring" if ".u_ring." in f".{path}" else "meb_merger", instance)
    matches = [key for key in GATES if key[1] == instance]
    if len(matches) != 1:
        raise gatesim.CannotRun(f"the bench watches {path}, which names no gate of the table")
    return matches[0]


def copy_rtl(out, name, change=None):
    folder = out / name
    if folder.exists():
        shutil.rmtree(folder)
    for sub in RTL_FOLDERS:
        shutil.copytree(ROOT / sub, folder / sub)
    if change:
        path, old, new, count = change
        text = (ROOT / path).read_text()
        if text.count(old) != count:
            raise gatesim.CannotRun(f"{path} does not hold {old!r} {count} times, for the copy {name}")
        (folder / path).write_text(text.replace(old, new))
    return folder


def read_log(path):
    rows = {}
    words = {}
    notes = []
    finished = False
    for line in pathlib.Path(path).read_text(errors="replace").splitlines():
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "GATE" and len(fields) == 8:
            rows[(int(fields[1]), fields[2])] = [int(value) for value in fields[3:]]
        elif fields[0] == "WORDS" and len(fields) == 3:
            words[int(fields[1])] = int(fields[2])
        elif fields == ["DONE"]:
            finished = True
        elif re.match(r"^\S+:\d+: warning: ", line):
            notes.append(line.strip())
        else:
            raise gatesim.CannotRun(f"cannot read the line '{line.strip()[:100]}' in {path}")
    if not finished or set(words) != set(PHASES):
        raise gatesim.CannotRun(f"{path}: the simulation did not finish")
    return rows, words, notes


def judge(rows, words):
    """The failures of one run, each a line."""
    failures = []
    for phase in PHASES:
        if words[phase] == 0:
            failures.append(f"phase {phase}: no uplink word, so the traffic did not run")
    watched = collections.Counter()
    for (phase, path), (edges, low, high, unknown, pulses) in rows.items():
        if phase == 1:
            watched[gate_of(path)] += 1
            if edges == 0 or low == 0:
                failures.append(f"phase 1 {path}: enable never low at an edge ({edges} edges), the test enable not shown")
            elif pulses != edges:
                failures.append(f"phase 1 {path}: {pulses} of {edges} edges passed, {low} with the enable low")
        else:
            if unknown:
                failures.append(f"phase 2 {path}: enable unknown at {unknown} edges")
            if low == 0 or high == 0:
                failures.append(f"phase 2 {path}: enable low at {low} and high at {high} edges, not seen both ways")
            if pulses != high:
                failures.append(f"phase 2 {path}: {pulses} edges passed, enable high at {high} and low at {low}")
    if watched != collections.Counter(GATES):
        failures.append("the bench watches other gates than the table: "
                        + ", ".join(f"{key[0]}.{key[1]} {watched[key]} of {GATES.get(key, 0)}"
                                    for key in sorted(set(watched) | set(GATES)) if watched[key] != GATES.get(key, 0)))
    if {phase for phase, _ in rows} != set(PHASES):
        failures.append("a phase has no gate rows")
    return failures


def simulate(name, rtl, out):
    folder = out / name
    log = folder / "sim.log"
    files = [*gatesim.SRAM_MODELS, gatesim.CLOCK_GATE_MODEL, "+define+FUNCTIONAL"]
    for sub in RTL_FOLDERS:
        files += sorted((rtl / sub).glob("*.sv"))
    files.append(BENCH)
    start = time.time()
    gatesim.four_state(files, "enable_bench", folder, log, timeout=TIMEOUT_S, cwd=folder)
    rows, words, notes = read_log(log)
    return {"rows": rows, "words": words, "notes": notes, "failures": judge(rows, words),
            "seconds": time.time() - start}


def main():
    parser = argparse.ArgumentParser(description=DESCRIPTION, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--out", help="work folder (default build/tests/scan_enable)")
    args = parser.parse_args()
    out = pathlib.Path(args.out or ROOT / "build/tests/scan_enable").resolve()
    out.mkdir(parents=True, exist_ok=True)
    start = time.time()

    try:
        found = rtl_gates(ROOT / "rtl")
        if found != collections.Counter({key: 1 for key in GATES}):
            raise gatesim.CannotRun("the RTL's clock gates differ from the table: "
                                    + ", ".join(f"{module}.{instance}" for module, instance in
                                                sorted(set(found) ^ set(GATES))))
        copies = {"rtl": copy_rtl(out, "rtl")}
        for name, *change in MUTANTS:
            copies[name] = copy_rtl(out, name, change)
        threads = max(1, min(gatesim.THREADS, 4))
        with concurrent.futures.ThreadPoolExecutor(max_workers=threads) as pool:
            jobs = {name: pool.submit(simulate, name, rtl, out / "runs") for name, rtl in copies.items()}
            results = {}
            failures = []
            for name, job in jobs.items():
                try:
                    results[name] = job.result()
                except gatesim.CannotRun as error:
                    failures.append(f"{name}: {error}")
        if failures:
            raise gatesim.CannotRun("\n  ".join(failures))
    except gatesim.CannotRun as error:
        print(f"FAIL scan enable: {error}")
        return 1

    good = results["rtl"]
    rows = good["rows"]
    print(f"{len(copies)} runs on {threads} threads, {time.time() - start:.1f} s in all")
    for note in good["notes"]:
        print(f"  simulator: {note}")
    print(f"  {'phase':30} {'gates':>6} {'edges':>8} {'enable low':>11} {'passed':>8} {'uplink words':>13}")
    for phase, label in PHASES.items():
        mine = [values for (number, _), values in rows.items() if number == phase]
        print(f"  {label:30} {len(mine):>6} {sum(v[0] for v in mine):>8} {sum(v[1] for v in mine):>11} "
              f"{sum(v[4] for v in mine):>8} {good['words'][phase]:>13}")
    failed = bool(good["failures"])
    for line in good["failures"]:
        print(f"  rtl: {line}")
    print(f"  {'bad copy':28} {'failing rows':>13}  first")
    for name, *_ in MUTANTS:
        result = results[name]
        caught = bool(result["failures"])
        failed = failed or not caught
        first = result["failures"][0] if caught else "PASSES (missed)"
        print(f"  {name:28} {len(result['failures']):>13}  {first}")
    missed = [name for name, *_ in MUTANTS if not results[name]["failures"]]
    verdict = "FAIL" if failed else "PASS"
    print(f"{verdict} scan enable: {len(rows) // 2} gates, {len(good['failures'])} failures; "
          f"{len(MUTANTS) - len(missed)} of {len(MUTANTS)} bad copies fail"
          + (f", missed: {', '.join(missed)}" if missed else ""))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
