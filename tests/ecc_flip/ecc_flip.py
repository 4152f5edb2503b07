#!/usr/bin/env python3
import argparse
import concurrent.futures
import hashlib
import os
import pathlib
import re
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "scripts"))

import gatesim  # noqa: E402

HERE = pathlib.Path(__file__).resolve().parent
BENCH = HERE / "flip_bench.sv"
PACKAGE = ROOT / "tb/meb_tb_pkg.sv"
RTL_FOLDERS = ["rtl/common", "rtl/ihp", "rtl/part", "rtl/top"]
HOOK = gatesim.HOOKS / "four_state.sh"
TOP = "flip_bench"
TIMEOUT_S = 120

WRITER = "rtl/part/meb_writer.sv"
CONFIG = "rtl/part/meb_part_config.sv"

# release 2.2's text of the writer: every flip held off from the first one until ECC_TEST[13:12] read zero
WRITER_2_2 = [
    (WRITER,
     "  logic        event_written;\n\n",
     "  logic        event_written;\n  logic        inject_hold;\n\n"),
    (WRITER,
     "assign flip = (ecc_test[13:12] != 2'b00) && (target == word_kind);",
     "assign flip = !inject_hold && (ecc_test[13:12] != 2'b00) && (target == word_kind);"),
    (WRITER,
     "      event_written <= 1'b0;\n      ecc_test_used <= 1'b0;\n",
     "      event_written <= 1'b0;\n      inject_hold <= 1'b0;\n      ecc_test_used <= 1'b0;\n"),
    (WRITER,
     "        write_offset <= '0;\n      end\n    end\n  end\n",
     "        write_offset <= '0;\n      end\n      if (inject) begin\n        inject_hold <= 1'b1;\n"
     "      end else if (ecc_test[13:12] == 2'b00) begin\n        inject_hold <= 1'b0;\n      end\n    end\n  end\n"),
    (WRITER,
     "assign active = win_open || (state != STATE_IDLE) || ecc_test_used || event_truncated;",
     "assign active = win_open || (state != STATE_IDLE) || inject_hold || ecc_test_used || event_truncated;"),
]

# release 2.2's text of the configuration block: the flips cleared a cycle after any flip, whatever was written
CONFIG_2_2 = [
    (CONFIG,
     "  logic [1:0]  flip_enable;\n  logic [1:0]  flip_pending;\n  logic [13:0] ecc_test_fields;\n"
     "  logic        ecc_test_written;\n",
     "  logic [1:0]  flip_enable;\n  logic [13:0] ecc_test_fields;\n"),
    (CONFIG,
     "  // marks the cycle after an ECC_TEST write; the gate is open in the write's cycle (access) and the next "
     "(cfg_ack)\n"
     "  always_ff @(posedge config_clk or negedge rst_n) begin\n"
     "    if (!rst_n) begin\n"
     "      ecc_test_written <= 1'b0;\n"
     "    end else begin\n"
     "      ecc_test_written <= write && access_addr == 5'h11;\n"
     "    end\n"
     "  end\n"
     "\n"
     "  // flip enables stay on the free-running clock so the store's clear takes effect in the next cycle. The store\n"
     "  // reports a flip a cycle late, so the applied flip is masked in that cycle, and a write in the flip's own "
     "cycle\n"
     "  // is kept for the next word. A write in the clear's cycle wins\n"
     "  always_ff @(posedge clk or negedge rst_n) begin\n"
     "    if (!rst_n) begin\n"
     "      flip_enable <= 2'd0;\n"
     "    end else if (write && access_addr == 5'h11) begin\n"
     "      flip_enable <= access_data[13:12];\n"
     "    end else if (ecc_test_used && !ecc_test_written) begin\n"
     "      flip_enable <= 2'd0;\n"
     "    end\n"
     "  end\n"
     "\n"
     "  assign flip_pending = ecc_test_used && !ecc_test_written ? 2'd0 : flip_enable;\n"
     "  assign ecc_test = {ecc_test_fields[13:12], flip_pending, ecc_test_fields[11:0]};\n",
     "  // flip enables stay on the free-running clock so the store's clear takes effect in the next cycle; a write in "
     "the same cycle wins\n"
     "  always_ff @(posedge clk or negedge rst_n) begin\n"
     "    if (!rst_n) begin\n"
     "      flip_enable <= 2'd0;\n"
     "    end else if (write && access_addr == 5'h11) begin\n"
     "      flip_enable <= access_data[13:12];\n"
     "    end else if (ecc_test_used) begin\n"
     "      flip_enable <= 2'd0;\n"
     "    end\n"
     "  end\n"
     "\n"
     "  assign ecc_test = {ecc_test_fields[13:12], flip_enable, ecc_test_fields[11:0]};\n"),
]

# the clear of the flip bits ignoring a write in the flip's cycle
CLEAR_IGNORES_WRITE = [
    (CONFIG,
     "    end else if (ecc_test_used && !ecc_test_written) begin\n      flip_enable <= 2'd0;\n",
     "    end else if (ecc_test_used) begin\n      flip_enable <= 2'd0;\n"),
]

# bad copies, each of which must fail
COPIES = {
    "release_2_2": WRITER_2_2 + CONFIG_2_2,
    "writer_of_release_2_2": WRITER_2_2,
    "config_of_release_2_2": CONFIG_2_2,
    "clear_ignores_write": CLEAR_IGNORES_WRITE,
}

PHASES = ["burst", "single"]
CLASSES = ["same_cycle", "next_cycle", "later", "replaced"]
TIMINGS = ["same_cycle", "next_cycle"]

DESCRIPTION = """A directed test of a second ECC_TEST write that is carried out around the flip of the first, in meb_top
in four-state simulation.

Partition 2 runs windows of 96 frames at full occupancy, so that its writer writes a burst of eight capped clusters
(32 data words and 8 cluster trailers) once in 16 frames. Once a burst has started, the bench sends a pair of
configuration writes aimed at the next burst: ECC_TEST = 0x5003 (data words, flip bit 3), then ECC_TEST = 0x6240
(data words, flip bit 9), with no idle byte or one idle byte between them, drawn for each pair. The second write is
aimed at the burst's first or second cycle from the mean latency of the writes seen so far. The three clocks start
at drawn offsets, and before each pair the low phases of clk_dn and clk_up are stretched by drawn amounts, which
moves both against clk_core. With the 25 ns step of the downlink this spreads the second write over the cycles
around the aim. After the burst the bench reads ECC_TEST and writes 0xC000 (no target, no flips). Five pairs go into
each window, the window's slot is then rejected, and the next window opens.

A second phase (single) follows with the same pairs and aim, but in every 16 frames only one drawn channel is above
threshold, for one to four frames, so that each burst is a single data word followed by its cluster trailer and
then no data word for about 190 cycles. A second write carried out in the flip's cycle or later must then wait for
the next burst's data word, so the bench lets that burst pass before the readback and the clear. Two to four pairs
go into each window of this phase, as the window's last burst is kept for a pending flip.

Inside the partition the bench watches the configuration block's writes, the writer's words, inject and
ecc_test_used, and the words at the banks' write port against its own SEC-DED code. A reference gives each word the
flips pending at its start, where a write of ECC_TEST applies from the next cycle on, and every written word's flips
must match. Each pair is classed by its second write: in the cycle in which the writer applies the first flip
(same_cycle, inject high), in the cycle after it (next_cycle, ecc_test_used high), later, or before any data word
(replaced, where the interface leaves only the second flip to apply). Bit 3 must be flipped in exactly one data word,
the first written after the first write, except in replaced pairs, and bit 9 in exactly one, the first data word
written after the second write. Every readback must show 0x4240, the second write with bits 13:12 clear. Both
same_cycle and next_cycle must be reached in each phase, and the uplink may carry only readbacks and link idle
words.

The merge FIFO's macros start unknown, so a_frame_gate_read is turned off until the first readback, as its comparison
of their output with the capture register's copy fails in four states before the macros are written.

Each bad copy in COPIES must fail on the same stimulus. Three replace the text of rtl/part/meb_writer.sv and
meb_part_config.sv with release 2.2's text, both files in release_2_2 and one of them in the other two. In
clear_ignores_write the configuration block clears the flip bits in the cycle after a flip even where ECC_TEST was
written in the flip's cycle, which only the single phase can show: in the burst phase the next data word follows
at once and takes the second flip before the clear."""


def bad_copies(out):
    """The changed files of each bad copy, written into its folder."""
    paths = {}
    for name, changes in COPIES.items():
        texts = {}
        for path, old, new in changes:
            text = texts.get(path, (ROOT / path).read_text())
            if text.count(old) != 1:
                raise gatesim.CannotRun(f"{path} does not hold the text below once, for the copy {name}:\n{old}")
            texts[path] = text.replace(old, new)
        folder = out / name / "rtl"
        folder.mkdir(parents=True, exist_ok=True)
        paths[name] = {}
        for path, text in texts.items():
            copy = folder / pathlib.Path(path).name
            copy.write_text(text)
            paths[name][path] = copy
    return paths


def file_list(replaced):
    files = [*gatesim.SRAM_MODELS, gatesim.CLOCK_GATE_MODEL, "+define+FUNCTIONAL"]
    for sub in RTL_FOLDERS:
        for path in sorted((ROOT / sub).glob("*.sv")):
            files.append(replaced.get(str(path.relative_to(ROOT)), path))
    return files + [PACKAGE, BENCH]


def read_log(path):
    found = {"pairs": {}, "timing": {}, "shown": [], "simulator": [], "notes": []}
    finished = False
    for line in pathlib.Path(path).read_text(errors="replace").splitlines():
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "PAIRS" and len(fields) == 5:
            found["pairs"][fields[1], fields[2]] = (int(fields[3]), int(fields[4]))
        elif fields[0] == "TIMING" and len(fields) == 5:
            found["timing"][fields[1], fields[2]] = (int(fields[3]), int(fields[4]))
        elif fields[0] in ("WORDS", "READBACKS") and len(fields) == 3:
            found[fields[0].lower()] = (int(fields[1]), int(fields[2]))
        elif fields[0] == "WRITES" and len(fields) == 3:
            found["writes"] = (int(fields[1]), float(fields[2]))
        elif fields[0] == "ERRORS" and len(fields) == 2:
            found["errors"] = int(fields[1])
        elif fields[0] in ("MISMATCH", "PAIR"):
            found["shown"].append(line.strip())
        elif fields == ["DONE"]:
            finished = True
        elif re.match(r"^\S+:\d+: warning: ", line):
            found["notes"].append(line.strip())
        elif fields[0] == "ERROR:" or (fields[0] == "Time:" and found["simulator"]):
            found["simulator"].append(line.strip())
        else:
            raise gatesim.CannotRun(f"cannot read the line '{line.strip()[:100]}' in {path}")
    if not finished or any(key not in found for key in ("errors", "words", "readbacks", "writes")):
        tail = "\n  ".join(pathlib.Path(path).read_text(errors="replace").splitlines()[-10:])
        raise gatesim.CannotRun(f"{path}: the simulation did not finish\n  {tail}")
    if (sorted(found["pairs"]) != sorted((phase, name) for phase in PHASES for name in CLASSES)
            or sorted(found["timing"]) != sorted((phase, name) for phase in PHASES for name in TIMINGS)):
        raise gatesim.CannotRun(f"{path}: the bench's classes differ from the script's lists")
    return found


def simulate(name, replaced, out, plusargs):
    folder = out / name
    folder.mkdir(parents=True, exist_ok=True)
    listing = folder / "files.f"
    listing.write_text("".join(f"{path}\n" for path in file_list(replaced)))
    log = folder / "sim.log"
    log.unlink(missing_ok=True)
    start = time.time()

    # the hook's exit is kept rather than raised, since a bad copy must fail
    try:
        process = subprocess.Popen([str(HOOK), str(listing), TOP, str(log), *plusargs], cwd=folder,
                                   start_new_session=True, stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL)
    except OSError as error:
        raise gatesim.CannotRun(f"cannot start {HOOK}: {error.strerror}")
    try:
        code = process.wait(timeout=TIMEOUT_S)
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, 9)
        process.wait()
        raise gatesim.CannotRun(f"{name}: {HOOK.name} ran past {TIMEOUT_S} s; see {log}")
    if not log.exists():
        raise gatesim.CannotRun(f"{name}: {HOOK.name} exited {code} and wrote no log")
    found = read_log(log)
    found["exit"] = code
    found["seconds"] = time.time() - start
    return found


def failures(found):
    """Why a run does not pass, each a line."""
    lines = []
    if found["exit"] != 0:
        lines.append(f"the simulator exited {found['exit']}")
    if found["errors"]:
        lines.append(f"{found['errors']} bench errors")
    if found["simulator"]:
        lines.append(f"simulator: {found['simulator'][0]}")
    for phase in PHASES:
        for name in TIMINGS:
            if sum(found["timing"][phase, name]) == 0:
                lines.append(f"{name} never reached in the {phase} phase")
        checked, missed = [sum(found["pairs"][phase, name][i] for name in CLASSES) for i in (0, 1)]
        if checked == 0:
            lines.append(f"no pair in the {phase} phase")
        elif missed:
            lines.append(f"{missed} of {checked} pairs failed in the {phase} phase")
    expected, seen = found["readbacks"]
    if expected == 0 or seen != expected:
        lines.append(f"{seen} of {expected} readbacks")
    if found["words"][0] == 0:
        lines.append("no data word written")
    return lines


def main():
    parser = argparse.ArgumentParser(description=DESCRIPTION, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--out", help="work folder (default build/tests/ecc_flip)")
    parser.add_argument("--windows", type=int, default=40, help="windows of the burst phase (default 40)")
    parser.add_argument("--single", type=int, default=40, help="windows of the single phase (default 40)")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--aim", type=float, default=0.8,
                        help="core cycles after a burst's first at which the second write is aimed (default 0.8)")
    args = parser.parse_args()
    out = pathlib.Path(args.out or ROOT / "build/tests/ecc_flip").resolve()
    out.mkdir(parents=True, exist_ok=True)
    start = time.time()
    plusargs = [f"+seed={args.seed}", f"+windows={args.windows}", f"+single={args.single}", f"+aim={args.aim}"]

    try:
        if not HOOK.exists():
            raise gatesim.CannotRun(f"no simulator hook at {HOOK}")
        runs = {"rtl": {}, **bad_copies(out)}
        threads = max(1, min(gatesim.THREADS, 4))
        with concurrent.futures.ThreadPoolExecutor(max_workers=threads) as pool:
            jobs = {name: pool.submit(simulate, name, replaced, out, plusargs) for name, replaced in runs.items()}
            results = {}
            problems = []
            for name, job in jobs.items():
                try:
                    results[name] = job.result()
                except gatesim.CannotRun as error:
                    problems.append(f"{name}: {error}")
        if problems:
            raise gatesim.CannotRun("\n  ".join(problems))
    except gatesim.CannotRun as error:
        print(f"FAIL ecc flip: {error}")
        return 1

    good = results["rtl"]
    digests = ", ".join(f"{path} {hashlib.sha256((ROOT / path).read_bytes()).hexdigest()[:12]}"
                        for path in (WRITER, CONFIG))
    print(f"rtl: {digests}; bench: {BENCH}")
    print(f"stimulus: {args.windows} burst windows of 5 pairs and {args.single} single windows of 2 to 4 "
          f"(seed {args.seed}, aim {args.aim} cycles); "
          f"{len(runs)} runs on {threads} threads, {time.time() - start:.1f} s in all")
    for note in good["notes"]:
        print(f"  simulator: {note}")

    print(f"  {'run':24} {'exit':>4} {'errors':>6} {'phase':>6} " + " ".join(f"{name:>12}" for name in CLASSES)
          + f" {'readbacks':>10} {'s':>5}  result")
    failed = False
    for name, found in results.items():
        reasons = failures(found)
        if name == "rtl":
            good_run = not reasons
            verdict = "pass" if good_run else "FAIL"
        else:
            good_run = bool(reasons)
            verdict = "fails as it must" if good_run else "PASSES (missed)"
        failed = failed or not good_run
        expected, seen = found["readbacks"]
        for phase in PHASES:
            pairs = found["pairs"]
            classes = " ".join(f"{pairs[phase, c][0] - pairs[phase, c][1]:>5}/{pairs[phase, c][0]:<6}"
                               for c in CLASSES)
            if phase == PHASES[0]:
                print(f"  {name:24} {found['exit']:>4} {found['errors']:>6} {phase:>6} {classes} "
                      f"{seen:>4}/{expected:<5} {found['seconds']:>5.1f}  {verdict}")
            else:
                print(f"  {'':24} {'':>4} {'':>6} {phase:>6} {classes}")
    print("  (pairs passed / pairs of each class)")

    print(f"  {'timing reached':24} {'no idle byte':>13} {'one idle byte':>14}")
    for phase in PHASES:
        for name in TIMINGS:
            print(f"  {phase + ' ' + name:24} {good['timing'][phase, name][0]:>13} "
                  f"{good['timing'][phase, name][1]:>14}")
    data_words, other_words = good["words"]
    print(f"  rtl: {data_words} data words and {other_words} other words checked at the bank port, "
          f"{good['writes'][0]} configuration writes, mean latency {good['writes'][1]:.1f} ns")

    for name, found in results.items():
        reasons = failures(found)
        if name == "rtl" and not reasons:
            continue
        print(f"  {name}: {'; '.join(reasons) if reasons else 'no failure'}")
        for line in found["shown"][:3]:
            print(f"    {line}")

    missed = [name for name in COPIES if not failures(results[name])]
    reached = ", ".join(f"{phase} {name} {sum(good['timing'][phase, name])}" for phase in PHASES for name in TIMINGS)
    pairs = sum(checked for checked, _ in good["pairs"].values())
    verdict = "FAIL" if failed else "PASS"
    print(f"{verdict} ecc flip: {good['errors']} errors in {pairs} pairs ({reached}); "
          f"{len(COPIES) - len(missed)} of {len(COPIES)} bad copies fail"
          + (f", missed: {', '.join(missed)}" if missed else ""))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
