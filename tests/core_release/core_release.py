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
BENCH = HERE / "release_bench.sv"
PACKAGE = ROOT / "tb/meb_tb_pkg.sv"
RTL_FOLDERS = ["rtl/common", "rtl/ihp", "rtl/part", "rtl/top"]
TOP_FILE = "rtl/top/meb_top.sv"
TOP = "release_bench"
TIMEOUT_S = 120
PARTITIONS = 4
FRAMES = 6

# release 2.2's clk_core resets, one synchronizer for the top's logic and one for each partition
RELEASE_2_2 = {
    TOP_FILE: [
        ("""  logic core_ok;
  logic core_released;
  logic [4:0] core_release_stage;
  logic [3:0] part_rst_n;

  // one synchronizer releases the whole clk_core domain. The top's logic and each partition take the release
  // through a register of their own, which the pin clears at once, so that the partitions' reset nets stay short
  // and every register of the domain leaves reset at the same edge
  meb_reset_sync u_rst_core (
    .clk      (clk_core),
    .rst_in_n (rst_core_n),
    .test_mode(test_mode),
    .rst_out_n(core_released)
  );

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      core_release_stage <= 5'd0;
    end else begin
      core_release_stage <= {5{core_released}};
    end
  end

  // the tester drives the raw reset in test mode, written as gates as in meb_reset_sync
  assign rst_core_core_n = (test_mode & rst_core_n) | (!test_mode & core_release_stage[4]);
  assign part_rst_n = {4{test_mode & rst_core_n}} | ({4{!test_mode}} & core_release_stage[3:0]);

""", """  logic core_ok;

  meb_reset_sync u_rst_core (
    .clk      (clk_core),
    .rst_in_n (rst_core_n),
    .test_mode(test_mode),
    .rst_out_n(rst_core_core_n)
  );

"""),
        ("""  // partitions
  meb_part u_part0 (
""", """  // partition resets, one synchronizer for each partition
  logic [3:0] part_rst_n;

  for (genvar p = 0; p < 4; p++) begin : g_part_rst
    meb_reset_sync u_sync (
      .clk      (clk_core),
      .rst_in_n (rst_core_n),
      .test_mode(test_mode),
      .rst_out_n(part_rst_n[p])
    );
  end

  // partitions
  meb_part u_part0 (
"""),
    ],
}

# the clk_core reset synchronizers of each RTL, and the ones whose late release must fail
SYNCHRONIZERS = {
    "rtl": ["u_rst_core"],
    "release_2_2": ["u_rst_core"] + [f"g_part_rst[{p}]" for p in range(PARTITIONS)],
}
MUST_FAIL = {("release_2_2", f"g_part_rst[{p}]") for p in range(PARTITIONS)}

LOOP = (r"for\s*\(\s*genvar\s+(\w+)\s*=\s*0\s*;\s*\1\s*<\s*(\d+)\s*;\s*\1\s*\+\+\s*\)\s*begin\s*:\s*(\w+)"
        r"\s*meb_reset_sync\s+(\w+)")

DESCRIPTION = """The release of the clk_core domain from reset, in meb_top with its four partitions.

Every partition leaves reset at the same clk_core edge, so partitions with adc_valid in phase count alike. The bench
holds the first stage of one clk_core reset synchronizer (its meb_sync's stage1) at 0 through the first clk_core edge
after rst_core_n rises and then releases it, so that the synchronizer lets the release through one edge late, as a
metastable first stage can. The runner reads the RTL's clk_core meb_reset_sync instances from meb_top.sv, checks
them against its list and runs the bench once for each, with the held register named at compile time.

Each run makes its core resets (16 by default) of 150 to 200 ns after a power-up. The rise of rst_core_n steps
through the clk_core period 0.2 ns clear of each edge, and the clocks keep their periods from start offsets drawn
from the seed. After each
rise the bench records the edge after which each partition's rst_n pin is high and the edge after which the held
synchronizer's output rises, which must be the third. It then drives adc_valid on all four partitions in phase at the
edge right after the earliest partition release and every 12 cycles after, six frames in all, stops it and reads
FRAME_COUNT of every partition through the downlink and the uplink readback. Every partition must leave reset at the
same edge, and every FRAME_COUNT must equal the six frames sent.

The copy release_2_2 puts release 2.2's resets into meb_top.sv, with one synchronizer for the top's logic and one for
each partition, each sampling rst_core_n. With a partition's synchronizer held late, that partition misses the first
frame, and the run must fail. With u_rst_core held late, only the top's logic is late and the run must pass. A probe
on the RTL without the hold must be reported by the bench as a synchronizer that did not release late."""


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
                first = old.strip().splitlines()[0]
                raise gatesim.CannotRun(f"{relative} does not hold the text from {first!r} once, for the copy {name}")
            text = text.replace(old, new)
        path = out / name / relative
        path.parent.mkdir(parents=True, exist_ok=True)
        path.write_text(text)
        files[files.index(ROOT / relative)] = path
    return files


def core_synchronizers(path):
    """Each clk_core meb_reset_sync of the top, by name, with the path of its meb_sync."""
    text = gatesim.statements(path)
    looped = {match.start(4): match for match in re.finditer(LOOP, text)}
    found = {}
    for match in re.finditer(r"\bmeb_reset_sync\s+(\w+)\s*\((.*?)\)\s*;", text, re.S):
        if not re.search(r"\.clk\s*\(\s*clk_core\s*\)", match[2]):
            continue
        loop = looped.get(match.start(1))
        if loop:
            for index in range(int(loop[2])):
                found[f"{loop[3]}[{index}]"] = f"dut.{loop[3]}[{index}].{match[1]}.u_sync"
        else:
            found[match[1]] = f"dut.{match[1]}.u_sync"
    return found


def read_log(path):
    found = {"trials": [], "shown": [], "notes": [], "other": []}
    finished = False
    for line in pathlib.Path(path).read_text(errors="replace").splitlines():
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "TRIAL" and len(fields) == 13:
            found["trials"].append({"offset": float(fields[2]), "late": int(fields[3]),
                                    "released": [int(value) for value in fields[4:8]], "frames": int(fields[8]),
                                    "counts": [int(value) for value in fields[9:13]]})
        elif fields[0] in ("ERRORS", "STIMULUS_ERRORS") and len(fields) == 2:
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
    if not finished or any(key not in found for key in ("errors", "stimulus_errors", "clocks")):
        tail = "\n  ".join(pathlib.Path(path).read_text(errors="replace").splitlines()[-10:])
        raise gatesim.CannotRun(f"{path}: the simulation did not finish\n  {tail}")
    return found


def simulate(files, folder, held, plusargs):
    start = time.time()
    log = folder / "sim.log"
    log.unlink(missing_ok=True)
    listing = [*gatesim.SRAM_MODELS, gatesim.CLOCK_GATE_MODEL, "+define+FUNCTIONAL", f"+define+LATE_SYNC={held}",
               *files, PACKAGE, BENCH]
    gatesim.four_state(listing, TOP, folder, log, plusargs, timeout=TIMEOUT_S, cwd=folder)
    found = read_log(log)
    found["seconds"] = time.time() - start
    return found


def summary(found, trials):
    """Trials with unequal releases, with a FRAME_COUNT other than the frames sent, and not held late."""
    rows = found["trials"]
    unequal = sum(len(set(row["released"])) > 1 for row in rows)
    short = sum(any(count != row["frames"] for count in row["counts"]) for row in rows)
    not_late = sum(row["late"] != 3 for row in rows)
    complete = len(rows) == trials and all(row["frames"] == FRAMES for row in rows)
    return unequal, short, not_late, complete


def main():
    parser = argparse.ArgumentParser(description=DESCRIPTION, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--out", help="work folder (default build/tests/core_release)")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--trials", type=int, default=16, help="core resets in each run (default 16)")
    args = parser.parse_args()
    out = pathlib.Path(args.out or ROOT / "build/tests/core_release").resolve()
    out.mkdir(parents=True, exist_ok=True)
    start = time.time()
    plusargs = [f"+seed={args.seed}", f"+trials={args.trials}"]

    try:
        if args.trials < 1:
            raise gatesim.CannotRun("--trials must be at least 1")
        copies = {"rtl": rtl_files(), "release_2_2": bad_copy(out, "release_2_2", RELEASE_2_2)}
        runs = {}
        for name, files in copies.items():
            top = next(path for path in files if path.name == "meb_top.sv")
            found = core_synchronizers(top)
            if sorted(found) != sorted(SYNCHRONIZERS[name]):
                raise gatesim.CannotRun(f"{top} holds the clk_core synchronizers {', '.join(found) or 'none'}, "
                                        f"where the runner's list for {name} has {', '.join(SYNCHRONIZERS[name])}")
            for synchronizer in SYNCHRONIZERS[name]:
                runs[f"{name} {synchronizer}"] = (name, synchronizer, files, found[synchronizer], plusargs)
        runs["no_hold_probe"] = ("probe", "u_rst_core", copies["rtl"], "dut.u_rst_core.u_sync", [*plusargs, "+hold=0"])

        # one run at a time, since a simulator run spreads over several cores of its own for about a second
        results = {}
        problems = []
        for run, (_, _, files, held, extra) in runs.items():
            folder = out / "runs" / re.sub(r"\W+", "_", run).strip("_")
            try:
                results[run] = simulate(files, folder, held, extra)
            except gatesim.CannotRun as error:
                problems.append(f"{run}: {error}")
        if problems:
            raise gatesim.CannotRun("\n  ".join(problems))
    except gatesim.CannotRun as error:
        print(f"FAIL core release: {error}")
        return 1

    print(f"bench: {BENCH}; seed {args.seed}, {args.trials} core resets a run; {len(runs)} runs, "
          f"{time.time() - start:.1f} s in all")
    for note in sorted({note for found in results.values() for note in found["notes"]}):
        print(f"  simulator: {note}")

    outcome = {}
    print(f"  {'run':28} {'release edges':>13} {'unequal':>7} {'short':>5} {'not late':>8} {'mismatch':>8} "
          f"{'s':>5}  result")
    for run, found in results.items():
        name, synchronizer = runs[run][:2]
        unequal, short, not_late, complete = summary(found, args.trials)
        clean = found["stimulus_errors"] == 0 and not found["other"] and complete and not_late == 0
        if name == "probe":
            good = found["errors"] == 0 and found["stimulus_errors"] > 0 and not_late == len(found["trials"])
            verdict = "reported as it must" if good else "NOT REPORTED"
        elif (name, synchronizer) in MUST_FAIL:
            good = clean and found["errors"] > 0 and unequal > 0 and short > 0
            verdict = "fails as it must" if good else "MISSED"
        else:
            good = clean and found["errors"] == 0 and unequal == 0 and short == 0
            verdict = "pass" if good else "FAIL"
        outcome[run] = good
        edges = sorted({edge for row in found["trials"] for edge in row["released"]})
        print(f"  {run:28} {','.join(map(str, edges)):>13} {unequal:>7} {short:>5} {not_late:>8} {found['errors']:>8} "
              f"{found['seconds']:>5.1f}  {verdict}")
        if not good or (name == "release_2_2" and found["shown"]):
            for line in (found["shown"][:2] if good else found["shown"][:4] + found["other"][:4]):
                print(f"    {line}")

    caught = sum(outcome[run] for run in results if (runs[run][0], runs[run][1]) in MUST_FAIL)
    failed = not all(outcome.values())
    resets = sum(len(results[run]["trials"]) for run in results if runs[run][0] == "rtl")
    print(f"{'FAIL' if failed else 'PASS'} core release: {resets} core resets on the RTL with "
          f"{', '.join(SYNCHRONIZERS['rtl'])} held late; release_2_2 fails with {caught} of {len(MUST_FAIL)} "
          f"partition synchronizers held late")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
