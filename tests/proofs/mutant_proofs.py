#!/usr/bin/env python3
import argparse
import concurrent.futures
import dataclasses
import json
import pathlib
import re
import shutil
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parents[2]
HERE = ROOT / "tests" / "proofs"
SUFFIX = "_mutant"

# the clock gate's cell model and the proofs' memories stand in for the kit
CELL_MODELS = [ROOT / "tb" / "models" / "sg13g2_slgcp_1.v"]
MEMORIES = HERE / "sram_models.sv"
FORMAL_CLOCK = HERE / "formal_clock.v"


@dataclasses.dataclass
class Case:
    name: str
    survivor: str
    miter: str
    files: list
    patch: tuple
    expect: str = "pass"
    mode: str = "bmc"
    depth: int = 40
    defines: tuple = ()
    converge: bool = False
    multiclock: bool = True
    converge_except: str = ""
    timeout: int = 1800


RING = ["rtl/ihp/meb_clock_gate.sv", "rtl/part/meb_ring.sv"]
WINDOW = ["rtl/ihp/meb_clock_gate.sv", "rtl/part/meb_ecc_encode.sv", "rtl/part/meb_ecc_decode.sv",
          "rtl/part/meb_bank.sv", "rtl/part/meb_writer.sv", "rtl/part/meb_reader.sv", "rtl/part/meb_event_store.sv",
          "rtl/part/meb_window.sv"]
READER = ["rtl/ihp/meb_clock_gate.sv", "rtl/part/meb_ecc_decode.sv", "rtl/part/meb_reader.sv"]
FRONT = ["rtl/ihp/meb_clock_gate.sv", "rtl/part/meb_capture.sv", "rtl/part/meb_ring.sv", "rtl/part/meb_window.sv",
         "rtl/part/meb_former.sv"]
STORE = ["rtl/ihp/meb_clock_gate.sv", "rtl/part/meb_ecc_encode.sv", "rtl/part/meb_ecc_decode.sv",
         "rtl/part/meb_bank.sv", "rtl/part/meb_writer.sv", "rtl/part/meb_reader.sv", "rtl/part/meb_event_store.sv"]

CASES = [
    # ring entries that are read before their first write since reset; filled[1]'s output is read only in the select
    Case("ring_filled_q1", "meb_ring.sv:20, filled[1] stuck at 1", "ring_miter", RING,
         ("rtl/part/meb_ring.sv",
          "oldest = oldest | (entry[k] & {80{pointer[k] && filled[k]}});",
          "oldest = oldest | (entry[k] & {80{pointer[k] && (filled[k] || k == 1)}});"),
         mode="prove", depth=8),
    Case("ring_filled_7", "meb_ring.sv:54, filled[7] stuck at 1 in 'pointer[k] && filled[k]'", "ring_miter", RING,
         ("rtl/part/meb_ring.sv",
          "oldest = oldest | (entry[k] & {80{pointer[k] && filled[k]}});",
          "oldest = oldest | (entry[k] & {80{pointer[k] && (filled[k] || k == 7)}});"),
         mode="prove", depth=8),
    Case("ring_control", "control: entry 3 reads as zero after it has been written", "ring_miter", RING,
         ("rtl/part/meb_ring.sv",
          "oldest = oldest | (entry[k] & {80{pointer[k] && filled[k]}});",
          "oldest = oldest | (entry[k] & {80{pointer[k] && filled[k] && k != 3}});"),
         expect="fail", depth=40),
    # the event store's reset and clock gates
    Case("store_truncated_reset", "meb_writer.sv:279, event_truncated is never reset", "store_miter", STORE,
         ("rtl/part/meb_writer.sv",
          """      event_offset <= '0;
      event_truncated <= 1'b0;
    end else begin
      event_truncated <= close_trailer && truncated;
      if (close_trailer) begin
        event_offset[slot] <= bank_wr_addr[7:0];
      end
    end
  end
""",
          """      event_offset <= '0;
    end else begin
      if (close_trailer) begin
        event_offset[slot] <= bank_wr_addr[7:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    event_truncated <= close_trailer && truncated;
  end
"""),
         depth=20, converge=True, timeout=5400,
         # words read from the banks before the reset, whose power-up contents differ between the two sides
         converge_except=r"rd_data|lo_data|hi_data|u_decode|u_reader\.word"),
    Case("store_reset_done", "meb_event_store.sv:49, reset_done stuck at 1", "store_miter", STORE,
         ("rtl/part/meb_event_store.sv", "      reset_done <= 1'b0;", "      reset_done <= 1'b1;"),
         depth=28, timeout=5400),
    Case("store_reader_gate", "meb_event_store.sv:67, reset_done inverted in '!reset_done' at the reader's gate",
         "store_miter", STORE,
         ("rtl/part/meb_event_store.sv", ".en(reader_active || rd_start || !reset_done),",
          ".en(reader_active || rd_start || reset_done),"),
         depth=30, timeout=5400),
    Case("store_control_reset", "control: slot_closed resets to 0001", "store_miter", STORE,
         ("rtl/part/meb_writer.sv", "      slot_closed <= '0;", "      slot_closed <= 4'b0001;"),
         expect="fail", depth=60, timeout=5400),

    # reads ahead that the reader discards
    Case("reader_ahead_offset", "meb_reader.sv:129, next_offset[1] stuck at 1 in the reads ahead below offset 4",
         "reader_miter", READER,
         ("rtl/part/meb_reader.sv", "          ahead_left <= next_offset[2:0];",
          "          ahead_left <= next_offset[2:0] | 3'd2;"),
         depth=20, multiclock=False, defines=("NO_FILLER",), timeout=5400),
    Case("reader_ahead_offset_filler", "the same in a segment with filler words, which come later",
         "reader_miter", READER,
         ("rtl/part/meb_reader.sv", "          ahead_left <= next_offset[2:0];",
          "          ahead_left <= next_offset[2:0] | 3'd2;"),
         expect="fail", depth=20, multiclock=False, timeout=5400),
    Case("reader_issue_finished", "meb_reader.sv:106, '!finished' stuck at 1 in 'busy && !finished'", "reader_miter",
         READER,
         ("rtl/part/meb_reader.sv", "assign can_issue = busy && !finished && (credits != 4'd0);",
          "assign can_issue = busy && (credits != 4'd0);"),
         depth=20, multiclock=False, timeout=5400),
    Case("reader_control", "control: a cluster's last data word is not sent", "reader_miter", READER,
         ("rtl/part/meb_reader.sv", "allowed <= (commit && tag_kind[3] == KIND_CLUSTER) ? step : 4'd0;",
          "allowed <= (commit && tag_kind[3] == KIND_CLUSTER) ? step - 4'd1 : 4'd0;"),
         expect="fail", depth=20, multiclock=False, timeout=5400),
    # the trigger time of a window aborted before its opening frame
    Case("window_abort_time", "meb_window.sv:77, win_time not loaded when an abort comes before the opening frame",
         "window_miter", WINDOW,
         ("rtl/part/meb_window.sv", """            win_open <= 1'b1;
            win_time <= frame_count;
          end else if (accepted) begin""", """            win_open <= 1'b1;
          end else if (accepted) begin"""),
         depth=36, timeout=5400),
    Case("window_abort_reach", "reach: an abort before the opening frame, then the next window's event trailer",
         "window_miter", WINDOW,
         ("rtl/part/meb_window.sv", """            win_open <= 1'b1;
            win_time <= frame_count;
          end else if (accepted) begin""", """            win_open <= 1'b1;
          end else if (accepted) begin"""),
         mode="cover", depth=36, defines=("ABORT_THEN_EVENT",), timeout=5400),
    Case("window_control", "control: win_time not loaded at the opening frame", "window_miter", WINDOW,
         ("rtl/part/meb_window.sv", """          if (opening) begin
            win_open <= 1'b1;
            win_time <= frame_count;
          end""", """          if (opening) begin
            win_open <= 1'b1;
          end"""),
         expect="fail", depth=40, timeout=5400),
    # the former's read stage
    Case("former_turn_0", "meb_former.sv:57, channel_turn[0] inverted as the condition of 'if (channel_turn[c])'",
         "former_miter", FRONT,
         ("rtl/part/meb_former.sv", "      if (channel_turn[c]) begin",
          "      if (c == 0 ? !channel_turn[c] : channel_turn[c]) begin"),
         depth=60),
    Case("former_turn_0_write", "control: the same with THRESHOLD[0] written in the cycle before a frame's first",
         "former_miter", FRONT,
         ("rtl/part/meb_former.sv", "      if (channel_turn[c]) begin",
          "      if (c == 0 ? !channel_turn[c] : channel_turn[c]) begin"),
         expect="fail", depth=60, defines=("ANY_THRESHOLD_WRITE",)),
]


def rename_modules(text, names):
    pattern = re.compile(r"\b(" + "|".join(sorted(names, key=len, reverse=True)) + r")\b")
    return pattern.sub(lambda match: match.group(1) + SUFFIX, text)


def build_sources(case, work):
    design = [ROOT / path for path in case.files] + [MEMORIES]
    names = set()
    for path in design:
        names.update(re.findall(r"^\s*module\s+(\w+)", path.read_text(), flags=re.M))

    patched_file, old, new = case.patch
    mutant_dir = work / "mutant"
    mutant_dir.mkdir(parents=True, exist_ok=True)
    mutant = []
    patched = 0
    for path in design:
        text = path.read_text()
        if path == ROOT / patched_file:
            count = text.count(old)
            if count != 1:
                raise RuntimeError(f"the patch text occurs {count} times in {patched_file}, not once")
            text = text.replace(old, new)
            patched += 1
        copy = mutant_dir / path.name
        copy.write_text(rename_modules(text, names))
        mutant.append(copy)
    if patched != 1:
        raise RuntimeError(f"{patched_file} is not among the proof's sources")
    return [*CELL_MODELS, *design, *mutant, HERE / f"{case.miter}.sv"]


def read_commands(case, work, sources):
    defines = " ".join(f"-D{name}" for name in case.defines)
    files = " ".join(str(path) for path in sources)
    return (f"read_verilog -formal {FORMAL_CLOCK}\n"
            f"read_slang --top {case.miter} --single-unit --ignore-timing -I{work} {defines} {files}\n"
            f"hierarchy -top {case.miter}\n")


def state_names(case, work, sources):
    """Registers that the design and the mutant both hold, by hierarchical name. Memories start apart."""
    write_start(work, [], False, "", case.multiclock)
    script = work / "state.ys"
    script.write_text(read_commands(case, work, sources) + "proc\nflatten\nmemory -nomap\n"
                      f"write_json {work / 'state.json'}\n")
    result = subprocess.run(["yosys", "-s", str(script)], cwd=work, capture_output=True, text=True)
    (work / "state.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        first = next((line.strip() for line in result.stdout.splitlines() if "error:" in line or "ERROR" in line), "")
        raise RuntimeError(f"yosys could not read the miter: {first}")
    module = json.loads((work / "state.json").read_text())["modules"][case.miter]

    held = set()
    for cell in module["cells"].values():
        if "ff" in cell["type"]:
            held.update(bit for bit in cell["connections"]["Q"] if isinstance(bit, int))
        elif cell["type"] == "$mem_v2" and "1" in cell["parameters"]["RD_CLK_ENABLE"]:
            # a memory's registered read port, the macro's output latch
            held.update(bit for bit in cell["connections"]["RD_DATA"] if isinstance(bit, int))

    registers = {}
    for name, net in module["netnames"].items():
        bits = net["bits"]
        if all(isinstance(bit, int) and bit in held for bit in bits):
            registers[name] = len(bits)
    # the design's instances are named u_design*, and the mutant's twins u_mutant*
    pairs = []
    for name, width in sorted(registers.items()):
        if name.startswith("u_design"):
            twin = "u_mutant" + name[len("u_design"):]
            if registers.get(twin) == width:
                pairs.append((name, twin))
    return pairs


def write_start(work, pairs, converge, converge_except, multiclock):
    lines = [
        "  // Written by tests/proofs/mutant_proofs.py. The design and the mutant start from one arbitrary state with",
        "  // the reset released, as at power-up. The reset then holds for two clock edges and, with a clock of two",
        "  // steps a cycle, is released in a low phase, as the synchronizer releases it after an edge.",
        "  logic       started;",
        "  logic       rst_n_past;",
        "  logic [1:0] reset_edges = 2'd0;",
        "",
        "  formal_past u_started (.d(1'b1), .q(started));",
        "  formal_past u_rst_past (.d(rst_n), .q(rst_n_past));",
        "",
        "  always_ff @(posedge clk) if (started && reset_edges != 2'd2) reset_edges <= reset_edges + 2'd1;",
        "",
        "  always_comb begin",
        "    if (started && reset_edges != 2'd2) assume (!rst_n);",
        *(["    if (started && rst_n && !rst_n_past) assume (!clk);"] if multiclock else []),
        "    if (!started) begin",
        "      assume (rst_n);",
    ]
    for name, twin in pairs:
        lines.append(f"      assume ({name} == {twin});")
    lines += ["    end", "  end", "",
              "  // the reset is released with every assumption met, so that no case passes for want of a trace",
              "  always_comb cover (started && reset_edges == 2'd2 && rst_n);", ""]
    if converge:
        lines += ["  // every register agrees again when the reset is released",
                  "  always_comb begin",
                  "    if (started && rst_n && !rst_n_past) begin"]
        lines += [f"      assert ({name} == {twin});" for name, twin in pairs
                  if not (converge_except and re.search(converge_except, name))]
        lines += ["    end", "  end", ""]
    (work / "proof_start.svh").write_text("\n".join(lines))


def write_job(case, work, sources, name, mode, depth, engine):
    job = work / f"{name}.sby"
    job.write_text(f"""[options]
mode {mode}
depth {depth}
multiclock {"on" if case.multiclock else "off"}

[engines]
{engine}

[script]
{read_commands(case, work, sources)}chformal -remove */a:src=*/rtl/* */a:src=*/mutant/*
prep -top {case.miter}
""")
    return job


def run_sby(job, work, timeout):
    try:
        result = subprocess.run(["sby", "-f", job.name], cwd=work, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        return "timeout", f"no answer within {timeout} s"
    (work / f"{job.stem}.log").write_text(result.stdout + result.stderr)
    status = work / job.stem / "status"
    verdict = status.read_text().split()[0].lower() if status.exists() else "error"
    detail = ""
    for line in result.stdout.splitlines():
        if "failed assertion" in line or "unreached cover" in line:
            detail = line.split("]", 1)[-1].strip()
            break
    if verdict == "error":
        detail = next((line for line in result.stdout.splitlines() if "ERROR" in line), "sby gave no status")
    return verdict, detail


def run_case(case, out):
    work = out / case.name
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)
    try:
        sources = build_sources(case, work)
        pairs = state_names(case, work, sources)
    except (OSError, RuntimeError, KeyError, ValueError) as problem:
        return "error", str(problem)
    write_start(work, pairs, case.converge, case.converge_except, case.multiclock)

    # the assumptions must leave a trace through the reset, as the main check does not test them on its own
    cover = write_job(case, work, sources, "reach", "cover", 16, "smtbmc yices")
    verdict, detail = run_sby(cover, work, case.timeout)
    if verdict != "pass":
        return "error", f"no trace releases the reset under the assumptions ({verdict}) {detail}".strip()

    job = write_job(case, work, sources, case.name, case.mode, case.depth, "smtbmc --nopresat yices")
    return run_sby(job, work, case.timeout)


def main():
    parser = argparse.ArgumentParser(description="proofs that a mutant changes no output of its block")
    parser.add_argument("cases", nargs="*", help="case names, all by default")
    parser.add_argument("--out", default=str(ROOT / "build" / "mutant_proofs"))
    parser.add_argument("--jobs", type=int, default=1, help="cases at once, one solver each")
    args = parser.parse_args()

    known = {case.name for case in CASES}
    unknown = [name for name in args.cases if name not in known]
    if unknown:
        print(f"FAIL mutant proofs: unknown cases {', '.join(unknown)}")
        return 1
    selected = [case for case in CASES if not args.cases or case.name in args.cases]
    out = pathlib.Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)

    def timed(case):
        start = time.monotonic()
        verdict, detail = run_case(case, out)
        return verdict, detail, time.monotonic() - start

    failed = 0
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        for case, (verdict, detail, seconds) in zip(selected, pool.map(timed, selected)):
            met = verdict == case.expect
            failed += not met
            word = "PASS" if met else "FAIL"
            note = f" ({detail})" if detail else ""
            print(f"{word} {case.name}: {verdict} ({case.mode}, depth {case.depth}, {seconds:.0f} s), expected "
                  f"{case.expect}; {case.survivor}{note}", flush=True)
    print(f"{len(selected) - failed} of {len(selected)} cases as expected")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
