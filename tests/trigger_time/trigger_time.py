#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "scripts"))

import gatesim  # noqa: E402

HERE = pathlib.Path(__file__).resolve().parent
BENCH = HERE / "trigger_bench.sv"
PACKAGE = ROOT / "tb/meb_tb_pkg.sv"
RTL_FOLDERS = ["rtl/common", "rtl/ihp", "rtl/part", "rtl/top"]
TOP = "trigger_bench"
TIMEOUT_S = 120
PARTITIONS = 4

# time resets one cycle before, in and one cycle after the opening frame's adc_valid cycle
OFFSETS = (-1, 0, 1)

# release 2.2's frame counter, in which a time reset in the cycle after the accept cleared the count to 0
RELEASE_2_2 = {
    "rtl/part/meb_capture.sv": [
        ("  // the count follows one cycle after the accept to keep adc_valid off the incrementer; "
         "a time reset in that\n"
         "  // cycle restarts the count at the frame, so that the frame falls after the time reset "
         "and is counted once\n",
         "  // the count follows one cycle after the accept to keep adc_valid off the incrementer; "
         "a time reset in that cycle wins\n"),
        ("      frame_count <= {15'd0, accepted};\n", "      frame_count <= 16'd0;\n"),
    ],
}

DESCRIPTION = """The trigger time of an event whose opening frame meets a time reset, in meb_top with its four
partitions.

A frame whose adc_valid is high in the clk_core cycle in which trg_time_reset is high at the partition's port, or
later, falls after the time reset, so the frame counter reads 1 at it if it is the first. A frame whose adc_valid
comes in an earlier cycle falls before the time reset. The trigger time of an event is the frame counter at its
opening frame, the first accepted frame whose adc_valid comes after the cycle of trg_open at the port.

All four partitions take adc_valid every 12 core cycles, in phase, with adc_data at zero so that every segment is an
event trailer alone. WINDOW is 4 and L2_TIMEOUT is 0. Each event is an L1 accept, 0, 1 or 2 idle bytes in turn, a
time reset and an L2 accept, and the next L1 follows the event's readout after a random wait of up to three frames.
The clocks keep their periods and start at offsets drawn from the seed. At every clk_core edge a model reads each
partition's rst_n, trg_open, trg_time_reset and adc_valid pins and gives the trigger time of each window and the
frame counter. Each event trailer on the uplink must carry the model's trigger time. After the events the bench sends
lone time resets until one meets a frame's adc_valid, stops adc_valid two frames later and reads FRAME_COUNT of every
partition through the downlink, which must equal the model's count.

The bench records, for every window, the cycle of the time reset less the cycle of the opening frame's adc_valid.
Each run must reach the offsets -1, 0 and 1, where the time reset comes a cycle before, in and a cycle after the
opening frame's cycle.

The copy release_2_2 puts release 2.2's frame counter into meb_capture.sv. There the frame that meets the time reset
is counted on neither side, so its event carries trigger time 0 and the count read after the last time reset is one
short. It must fail on every seed with trigger time 0 seen and FRAME_COUNT short. A probe with no events must be
judged a failure because offset 0 is never reached."""


def rtl_files():
    files = []
    for sub in RTL_FOLDERS:
        files += sorted((ROOT / sub).glob("*.sv"))
    return files


def bad_copy(out, name, changes):
    """The RTL files with the copy's files written into its folder."""
    files = rtl_files()
    for relative, substitutions in changes.items():
        text = (ROOT / relative).read_text()
        for old, new in substitutions:
            if text.count(old) != 1:
                raise gatesim.CannotRun(f"{relative} does not hold {old.strip()!r} once, for the copy {name}")
            text = text.replace(old, new)
        path = out / name / relative
        path.parent.mkdir(parents=True, exist_ok=True)
        path.write_text(text)
        files[files.index(ROOT / relative)] = path
    return files


def read_log(path):
    found = {"offsets": {}, "frame_counts": {}, "shown": [], "notes": [], "other": []}
    finished = False
    for line in pathlib.Path(path).read_text(errors="replace").splitlines():
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "OFFSET" and len(fields) == 4:
            found["offsets"][int(fields[1])] = (int(fields[2]), int(fields[3]))
        elif fields[0] == "FRAME_COUNT" and len(fields) == 4:
            found["frame_counts"][int(fields[1])] = (int(fields[2]), int(fields[3]))
        elif fields[0] == "EVENTS" and len(fields) == 3:
            found["events"], found["trailers"] = int(fields[1]), int(fields[2])
        elif fields[0] == "FINAL_RESETS" and len(fields) == 3:
            found["final_resets"], found["final_met"] = int(fields[1]), fields[2] == "1"
        elif fields[0] in ("ZERO_TIMES", "BUSY_REJECTS", "ERRORS", "STIMULUS_ERRORS") and len(fields) == 2:
            found[fields[0].lower()] = int(fields[1])
        elif fields[0] == "CLOCKS" and len(fields) == 4:
            found["clocks"] = " ".join(fields[1:])
        elif fields[0] in ("MISMATCH", "STIMULUS"):
            found["shown"].append(line.strip())
        elif fields == ["DONE"]:
            finished = True
        elif re.match(r"^(\S+:\d+|[\w-]+): warning: ", line):
            found["notes"].append(line.strip())
        else:
            found["other"].append(line.rstrip())
    needed = ["events", "final_met", "zero_times", "busy_rejects", "errors", "stimulus_errors", "clocks"]
    if not finished or any(key not in found for key in needed) or len(found["frame_counts"]) != PARTITIONS:
        tail = "\n  ".join(pathlib.Path(path).read_text(errors="replace").splitlines()[-10:])
        raise gatesim.CannotRun(f"{path}: the simulation did not finish\n  {tail}")
    return found


def simulate(name, files, folder, plusargs):
    start = time.time()
    log = folder / "sim.log"
    log.unlink(missing_ok=True)
    listing = [*gatesim.SRAM_MODELS, gatesim.CLOCK_GATE_MODEL, "+define+FUNCTIONAL", *files, PACKAGE, BENCH]
    gatesim.four_state(listing, TOP, folder, log, plusargs, timeout=TIMEOUT_S, cwd=folder)
    found = read_log(log)
    found["seconds"] = time.time() - start
    return found


def failures(found):
    """Why a run fails, each a line; none for a run that passes."""
    lines = []
    if found["errors"]:
        lines.append(f"{found['errors']} mismatches")
    if found["stimulus_errors"]:
        lines.append(f"{found['stimulus_errors']} stimulus errors")
    if found["other"]:
        lines.append(f"simulator: {found['other'][0].strip()}")
    if found["trailers"] != PARTITIONS * found["events"]:
        lines.append(f"{found['trailers']} event trailers for {found['events']} events")
    for offset in OFFSETS:
        if found["offsets"].get(offset, (0, 0))[0] == 0:
            lines.append(f"offset {offset} never reached")
    short = [part for part, (model, read) in found["frame_counts"].items() if model != read]
    if short:
        lines.append(f"FRAME_COUNT differs from the model in partitions {', '.join(map(str, short))}")
    return lines


def main():
    parser = argparse.ArgumentParser(description=DESCRIPTION, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--out", help="work folder (default build/tests/trigger_time)")
    parser.add_argument("--seeds", type=int, default=3, help="runs on each RTL, seeds 1 to N (default 3)")
    parser.add_argument("--events", type=int, default=200, help="events in each run, at most 255 (default 200)")
    args = parser.parse_args()
    out = pathlib.Path(args.out or ROOT / "build/tests/trigger_time").resolve()
    out.mkdir(parents=True, exist_ok=True)
    start = time.time()
    seeds = range(1, args.seeds + 1)

    try:
        if args.seeds < 1 or not 1 <= args.events <= 255:
            raise gatesim.CannotRun("--seeds must be at least 1 and --events 1 to 255")
        copies = {"rtl": rtl_files(), "release_2_2": bad_copy(out, "release_2_2", RELEASE_2_2)}
        runs = {}
        for name, files in copies.items():
            for seed in seeds:
                runs[f"{name}_seed_{seed}"] = (name, files, [f"+seed={seed}", f"+events={args.events}"])
        runs["no_events_probe"] = ("probe", copies["rtl"], ["+seed=1", "+events=0"])
        # one run at a time, since a simulator run spreads over several cores of its own for about a second
        results = {}
        problems = []
        for run, (_, files, plusargs) in runs.items():
            try:
                results[run] = simulate(run, files, out / "runs" / run, plusargs)
            except gatesim.CannotRun as error:
                problems.append(f"{run}: {error}")
        if problems:
            raise gatesim.CannotRun("\n  ".join(problems))
    except gatesim.CannotRun as error:
        print(f"FAIL trigger time: {error}")
        return 1

    print(f"bench: {BENCH}; {args.events} events a run; {len(runs)} runs, "
          f"{time.time() - start:.1f} s in all")
    for note in sorted({note for found in results.values() for note in found["notes"]}):
        print(f"  simulator: {note}")

    outcome = {}
    print(f"  {'run':22} {'clocks (ns)':>20} {'-1':>5} {'0':>5} {'+1':>5} {'mismatch':>8} {'time 0':>6} "
          f"{'count':>5} {'s':>5}  result")
    for run, found in results.items():
        kind = runs[run][0]
        reasons = failures(found)
        if kind == "rtl":
            good = not reasons
            verdict = "pass" if good else "FAIL"
        elif kind == "release_2_2":
            good = (found["stimulus_errors"] == 0 and found["errors"] > 0 and found["zero_times"] > 0
                    and found["offsets"].get(0, (0, 0))[0] > 0
                    and any(model != read for model, read in found["frame_counts"].values()))
            verdict = "fails as it must" if good else "MISSED"
        else:
            good = found["errors"] == 0 and found["stimulus_errors"] == 0 and "offset 0 never reached" in reasons
            verdict = "reported as it must" if good else "NOT REPORTED"
        outcome[run] = good
        windows = [found["offsets"].get(offset, (0, 0))[0] for offset in OFFSETS]
        counts = sum(model == read for model, read in found["frame_counts"].values())
        print(f"  {run:22} {found['clocks']:>20} {windows[0]:>5} {windows[1]:>5} {windows[2]:>5} {found['errors']:>8} "
              f"{found['zero_times']:>6} {counts:>3}/{PARTITIONS} {found['seconds']:>5.1f}  {verdict}")
        if kind == "rtl" and reasons:
            for line in reasons + found["shown"][:4] + found["other"][:4]:
                print(f"    {line}")
        elif kind == "release_2_2" and found["shown"]:
            print(f"    first: {found['shown'][0]}")
        elif kind == "probe":
            print(f"    {'; '.join(reasons) if reasons else 'no failure reported'}")

    good_runs = [results[run] for run in results if runs[run][0] == "rtl"]
    caught = sum(outcome[run] for run in results if runs[run][0] == "release_2_2")
    failed = not all(outcome.values())
    print(f"{'FAIL' if failed else 'PASS'} trigger time: {sum(found['trailers'] for found in good_runs)} event "
          f"trailers checked on the RTL, {sum(found['offsets'].get(0, (0, 0))[0] for found in good_runs)} windows "
          f"with the time reset in the opening frame's cycle; release_2_2 fails on {caught} of {len(seeds)} seeds")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
