#!/usr/bin/env python3
import argparse
import concurrent.futures
import hashlib
import os
import pathlib
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "scripts"))

import gatesim  # noqa: E402

HERE = pathlib.Path(__file__).resolve().parent
BENCH = HERE / "lane_bench.sv"
LANE = ROOT / "rtl/part/meb_lane.sv"
LANE_GATE = ROOT / "rtl/ihp/meb_clock_gate.sv"
HOOK = gatesim.HOOKS / "four_state.sh"
TOP = "lane_bench"
TIMEOUT_S = 120

CASES = [
    "trailer_pop_with_close_1", "trailer_pop_with_close_2", "trailer_pop_with_close_3", "trailer_pop_with_close_full",
    "close_then_trailer_pop", "trailer_pop_then_close", "trailer_pop_alone_last", "trailer_pop_alone", "close_alone",
    "close_into_empty_lane", "close_into_open_words", "close_with_data_pop", "pops_across_close",
    "pops_across_close_full", "discard_with_closed", "discard_mid_cluster", "discard_with_close", "discard_with_pop",
    "close_after_discard",
]
SECTIONS = [f"trailer_with_close_depth_{depth}" for depth in range(1, 5)] + [
    "close_before_trailer", "close_after_trailer", "pops_and_closes_alone", "back_to_back", "discard", "random"]

# bad copies of the lane, each of which must fail
MUTANTS = [
    ("no_following_bypass",
     "assign following_entry = push_info && info_write == following ? push_entry : info_fifo[following];",
     "assign following_entry = info_fifo[following];"),
    ("no_current_bypass",
     "assign current_entry = push_info && info_write == info_read ? push_entry : info_fifo[info_read];",
     "assign current_entry = info_fifo[info_read];"),
    ("head_loads_on_close_only", "if (push_info || pop_info) begin", "if (push_info) begin"),
    ("trailer_one_word_late", "head_trailer <= head_done == head_info[1:0];",
     "head_trailer <= head_done == head_info[1:0] + 2'd1;"),
    ("discard_keeps_word_count", "end else if (discard || pop_info) begin", "end else if (pop_info) begin"),
]

DESCRIPTION = """A directed test of one staging lane (meb_lane) against a reference model, in four-state simulation.

The bench drives the lane as the cluster former and the writer do: samples, pushes and closes of clusters of 1 to 16
samples, with the shared command lines random while the lane is not addressed, and pops only while a closed cluster
is shown. A queue of data words and a queue of closed clusters give the expected valid, empty, trailer, words and word
and the head entry at every cycle, and the lane's own assertions run as well. The directed sections pop the head's
trailer in the cycle of the next close with 1 to 4 closed clusters in the lane, and place the close a cycle before and
after it, alone, into an empty lane, during back-to-back pops and around a discard. A seeded random phase follows.
Each section starts from a reset. Every case must be reached in the directed sections.

Each bad copy of the lane in MUTANTS is run on the same stimulus and must fail. A last run pops the empty lane after
the random phase, where the lane's assertion a_pop_closed must make the simulator report a failure."""


def copies(out):
    """The lane and its bad copies, each in its own folder."""
    text = LANE.read_text()
    written = {"lane": text}
    for name, old, new in MUTANTS:
        if text.count(old) != 1:
            raise gatesim.CannotRun(f"{LANE} does not hold '{old}' once, for the copy {name}")
        written[name] = text.replace(old, new)
    paths = {}
    for name, lane in written.items():
        folder = out / name
        folder.mkdir(parents=True, exist_ok=True)
        paths[name] = folder / "meb_lane.sv"
        paths[name].write_text(lane)
    return paths


def read_log(path):
    found = {"cases": {}, "sections": {}, "checks": {}, "shown": [], "other": []}
    finished = False
    for line in pathlib.Path(path).read_text(errors="replace").splitlines():
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "CASE" and len(fields) == 4:
            found["cases"][fields[1]] = (int(fields[2]), int(fields[3]))
        elif fields[0] == "SECTION" and len(fields) == 5:
            found["sections"][fields[1]] = (int(fields[2]), int(fields[3]), fields[4])
        elif fields[0] == "CHECKS" and len(fields) == 3:
            found["checks"][fields[1]] = int(fields[2])
        elif fields[0] in ("ERRORS", "STIMULUS_ERRORS") and len(fields) == 2:
            found[fields[0].lower()] = int(fields[1])
        elif fields[0] in ("MISMATCH", "STIMULUS"):
            found["shown"].append(line.strip())
        elif fields == ["DONE"]:
            finished = True
        else:
            found["other"].append(line.rstrip())
    if not finished or "errors" not in found or "stimulus_errors" not in found:
        tail = "\n  ".join(pathlib.Path(path).read_text(errors="replace").splitlines()[-10:])
        raise gatesim.CannotRun(f"{path}: the simulation did not finish\n  {tail}")
    if sorted(found["cases"]) != sorted(CASES) or sorted(found["sections"]) != sorted(SECTIONS):
        raise gatesim.CannotRun(f"{path}: the bench's cases or sections differ from the script's lists")
    return found


def simulate(name, lane, out, plusargs):
    folder = out / name
    folder.mkdir(parents=True, exist_ok=True)
    listing = folder / "files.f"
    listing.write_text("".join(f"{path}\n" for path in [LANE_GATE, gatesim.CLOCK_GATE_MODEL, lane, BENCH]))
    log = folder / "sim.log"
    log.unlink(missing_ok=True)
    start = time.time()

    # the hook's exit is kept rather than raised, since a bad copy must fail and the probe must be reported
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


def caught_in(found):
    return [f"{name} ({found['sections'][name][2]})" for name in SECTIONS if found["sections"][name][1] > 0]


def main():
    parser = argparse.ArgumentParser(description=DESCRIPTION, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--out", help="work folder (default build/tests/lane_head)")
    parser.add_argument("--random", type=int, default=5000, help="random cycles (default 5000)")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    out = pathlib.Path(args.out or ROOT / "build/tests/lane_head").resolve()
    out.mkdir(parents=True, exist_ok=True)
    start = time.time()
    plusargs = [f"+random={args.random}", f"+seed={args.seed}"]

    try:
        if not HOOK.exists():
            raise gatesim.CannotRun(f"no simulator hook at {HOOK}")
        paths = copies(out)
        runs = {name: (path, plusargs) for name, path in paths.items()}
        runs["assertion_probe"] = (paths["lane"], [*plusargs, "+probe=pop_empty"])
        threads = max(1, min(gatesim.THREADS, 4))
        with concurrent.futures.ThreadPoolExecutor(max_workers=threads) as pool:
            jobs = {name: pool.submit(simulate, name, path, out, extra) for name, (path, extra) in runs.items()}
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
        print(f"FAIL lane head: {error}")
        return 1

    lane = results["lane"]
    digest = hashlib.sha256(LANE.read_bytes()).hexdigest()[:12]
    print(f"lane: {LANE} ({digest}); bench: {BENCH}")
    print(f"stimulus: {len(SECTIONS) - 1} directed sections, then {args.random} random cycles (seed {args.seed}); "
          f"{len(runs)} runs on {threads} threads, {time.time() - start:.1f} s in all")

    print(f"  {'case':30} {'directed':>9} {'random':>7}")
    unreached = []
    for name in CASES:
        directed, random = lane["cases"][name]
        print(f"  {name:30} {directed:>9} {random:>7}")
        if directed == 0:
            unreached.append(name)

    failed = False
    print(f"  {'run':26} {'exit':>4} {'checks':>7} {'mismatch':>8} {'s':>5}  result")
    for name, found in results.items():
        checks = sum(found["checks"].values())
        if name == "lane":
            good = (found["exit"] == 0 and found["errors"] == 0 and found["stimulus_errors"] == 0
                    and not found["other"] and not unreached and checks > 0)
            verdict = "pass" if good else "FAIL"
        elif name == "assertion_probe":
            good = found["exit"] != 0 and found["errors"] == 0 and found["stimulus_errors"] == 0 and found["other"]
            verdict = "reported as it must" if good else "NOT REPORTED"
        else:
            good = found["stimulus_errors"] == 0 and (found["errors"] > 0 or found["exit"] != 0)
            verdict = "fails as it must" if good else "PASSES (missed)"
        failed = failed or not good
        print(f"  {name:26} {found['exit']:>4} {checks:>7} {found['errors']:>8} {found['seconds']:>5.1f}  {verdict}")

    for line in lane["shown"] + lane["other"]:
        print(f"  lane: {line}")
    if unreached:
        print(f"  not reached in the directed sections: {', '.join(unreached)}")
    for name, found in results.items():
        if name in ("lane", "assertion_probe"):
            continue
        sections = caught_in(found)
        print(f"  {name}: bench mismatches in {', '.join(sections) if sections else 'no section'}")
        if found["shown"]:
            print(f"    first: {found['shown'][0]}")
        if found["other"]:
            print(f"    simulator: {found['other'][0].strip()}")
    probe = results["assertion_probe"]
    if probe["other"]:
        print(f"  assertion_probe: {' '.join(line.strip() for line in probe['other'][:2])}")

    missed = [name for name, _, _ in MUTANTS if results[name]["errors"] == 0 and results[name]["exit"] == 0]
    verdict = "FAIL" if failed else "PASS"
    print(f"{verdict} lane head: {lane['errors']} mismatches in {sum(lane['checks'].values())} checked cycles, "
          f"{len(CASES) - len(unreached)} of {len(CASES)} cases reached; "
          f"{len(MUTANTS) - len(missed)} of {len(MUTANTS)} bad copies fail"
          + (f", missed: {', '.join(missed)}" if missed else ""))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
