#!/usr/bin/env python3
import argparse
import glob
import os
import pathlib
import re
import sys

import gatesim

ROOT = gatesim.ROOT
BUILD = ROOT / "build"
LIMIT_PCT = 15.0

# the level's instances in the testbench, the RTL folder that its netlist replaces, and its layout
LEVELS = {
    "meb_part": {"scopes": [f"meb_tb.dut.u_part{index}" for index in range(4)], "replaces": "rtl/part", "blocks": [],
                 "folder": gatesim.PART_BUILD},
    "meb_top": {"scopes": ["meb_tb.dut"], "replaces": "rtl/top", "blocks": ["meb_tb.dut.u_part*"],
                "folder": gatesim.TOP_BUILD},
}
RTL = ["rtl/common", "rtl/ihp", "rtl/part", "rtl/top"]
BENCH = ["tb/models/*.v", "tb/meb_tb_pkg.sv", "tb/meb_tb.sv"]
PLATFORM = BUILD / "platform/ihp/platform.tcl"
PARTITION_VIEWS = [gatesim.PART_BUILD / "abstract/meb_part.lef", gatesim.PART_BUILD / "abstract/meb_part_typical.lib"]

# windows printed by the testbench; the workload's is optional, and without it the whole run counts
WINDOWS = {"idle": ("idle_start_ns", "idle_end_ns", True), "workload": ("workload_start_ns", "workload_end_ns", False)}

# the sustained workload's span, from its first to its last uplink word, as the testbench prints it with its throughput
SPAN = {"workload": re.compile(r"^workload: .* from ([0-9.]+) ns to ([0-9.]+) ns\s*$", re.M)}


def stages(level):
    """The newest database of a level: DEF, netlist and parasitics, by the flow's names."""
    folder = LEVELS[level]["folder"]
    return [
        ("final layout", folder / f"final/{level}.def", folder / f"final/{level}.v", folder / f"final/{level}.spef"),
        ("placed layout", folder / "layout/6_place.def", folder / "layout/6_place.v", None),
        ("synthesized netlist", None, folder / f"synth/{level}.v", None),
    ]


def platform():
    try:
        text = PLATFORM.read_text()
    except OSError:
        raise gatesim.CannotRun(f"{PLATFORM} is missing (make platform)")
    found = {}
    for name, value in re.findall(r"^set platform\((\w+)\)\s+(.*)$", text, re.M):
        found[name] = re.sub(r"^\[list (.*)\]$", r"\1", value.strip()).split()
    for name in ("tech_lef", "cell_lef", "macro_lefs", "libs_typical"):
        if name not in found:
            raise gatesim.CannotRun(f"{PLATFORM} does not set platform({name})")
    return found


def figures(log):
    found = {}
    for name, value in re.findall(r"^FIGURE (\w+) ([-+0-9.eE]+)\s*$", pathlib.Path(log).read_text(errors="replace"), re.M):
        found[name] = float(value)
    return found


def passed(log):
    lines = pathlib.Path(log).read_text(errors="replace").splitlines()
    return any(line.strip() == "BENCH PASS" for line in lines) and not any("BENCH FAIL" in line for line in lines)


def renumber(trace):
    """Put tildes in front of every identifier that starts with '#'.

    OpenSTA's VCD reader takes such an identifier, after a vector or real value, for a time
    stamp and stops; the simulator hands them out in order, so whether one occurs depends on
    the number of signals.
    """
    text = trace.read_text(errors="replace")
    header, marker, body = text.partition("$enddefinitions")
    if not marker:
        raise gatesim.CannotRun(f"{trace} has no $enddefinitions")
    codes = set(re.findall(r"^\s*\$var\s+\S+\s+\d+\s+(\S+)\s", header, re.M))
    renamed = {}
    for code in sorted(code for code in codes if code.startswith("#")):
        fresh = "~" + code
        while fresh in codes or fresh in renamed.values():
            fresh = "~" + fresh
        renamed[code] = fresh
    if not renamed:
        return 0
    header = re.sub(r"^(\s*\$var\s+\S+\s+\d+\s+)(#\S*)(?=\s)", lambda m: m.group(1) + renamed[m.group(2)], header, flags=re.M)
    body = re.sub(r"^([bBrR]\S+\s+|[01xXzZ])(#\S*)$", lambda m: m.group(1) + renamed.get(m.group(2), m.group(2)), body, flags=re.M)
    trace.write_text(header + marker + body)
    return len(renamed)


def simulate(level, netlist, out):
    settings = LEVELS[level]
    netlist_modules = set(gatesim.modules([netlist]))
    if level not in netlist_modules:
        raise gatesim.CannotRun(f"no module {level} in {netlist}")

    # RTL around the netlist, leaving out what the netlist defines
    rtl = []
    for folder in RTL:
        if folder == settings["replaces"]:
            continue
        files = sorted(glob.glob(str(ROOT / folder / "*.sv")))
        rtl += [path for path in files if pathlib.Path(path).stem not in netlist_modules]
    bench = [path for pattern in BENCH for path in sorted(glob.glob(str(ROOT / pattern)))]
    if not any(path.endswith("meb_tb.sv") for path in bench):
        raise gatesim.CannotRun("the testbench tb/meb_tb.sv is missing")

    (out / "power_trace.sv").write_text(
        "`timescale 1ns/1ps\n"
        "module power_trace;\n"
        "  string file = \"\";\n"
        "  real from_ns = 0.0;\n"
        "  real to_ns = 0.0;\n"
        "  initial begin\n"
        "    if ($value$plusargs(\"trace_file=%s\", file)) begin\n"
        "      void'($value$plusargs(\"trace_from_ns=%f\", from_ns));\n"
        "      void'($value$plusargs(\"trace_to_ns=%f\", to_ns));\n"
        "      #(from_ns);\n"
        "      $dumpfile(file);\n"
        "      $dumpvars(0, meb_tb);\n"
        "      if (to_ns > from_ns) begin\n"
        "        #(to_ns - from_ns);\n"
        "        $finish;\n"
        "      end\n"
        "    end\n"
        "  end\n"
        "endmodule\n")
    scopes = ['tracing_off -scope "*"', 'tracing_on -scope "meb_tb" -levels 1']
    scopes += [f'tracing_on -scope "{scope}"' for scope in settings["scopes"]]
    scopes += [f'tracing_off -scope "{block}"' for block in settings["blocks"]]
    (out / "power_trace.vlt").write_text("`verilator_config\n" + "\n".join(scopes) + "\n")

    models = gatesim.cell_models(gatesim.TARGETS / "cells")
    files = [out / "power_trace.vlt", models, *gatesim.SRAM_MODELS, *rtl, netlist, *bench, out / "power_trace.sv"]
    binary = str(gatesim.two_state(files, out / "obj", out / "build.log",
                                   extra=["--trace", "--trace-underscore", f"+incdir+{ROOT / 'tb'}"]))
    start = ["+verilator+rand+reset+2", "+verilator+seed+1"]

    # each run once without a trace, for its verdict and window, then again with the trace of that window
    traces = []
    for run, (first, last, needed) in WINDOWS.items():
        gatesim.run([binary, *start, f"+test={run}"], out / f"{run}_window.log", cwd=ROOT, timeout=7200)
        if not passed(out / f"{run}_window.log"):
            raise gatesim.CannotRun(f"the {run} run did not pass; see {out / f'{run}_window.log'}")
        window = figures(out / f"{run}_window.log")
        if run in SPAN and not (first in window and last in window):
            span = SPAN[run].search((out / f"{run}_window.log").read_text(errors="replace"))
            if span:
                window[first], window[last] = float(span.group(1)), float(span.group(2))
        trace = out / f"{run}.vcd"
        arguments = [f"+trace_file={trace}"]
        if first in window and last in window and window[last] > window[first]:
            arguments += [f"+trace_from_ns={window[first]}", f"+trace_to_ns={window[last]}"]
            print(f"{run} window {window[first]:.0f} to {window[last]:.0f} ns")
        elif needed:
            raise gatesim.CannotRun(f"the {run} run printed no window ({first}, {last})")
        else:
            print(f"{run} window: the whole run, since it prints no {first} and {last}")
        gatesim.run([binary, *start, f"+test={run}", *arguments], out / f"{run}.log", cwd=ROOT, timeout=7200)
        renamed = renumber(trace)
        if renamed:
            print(f"{run} trace: {renamed} identifiers renamed that start with '#'")
        traces.append(trace)
    return traces


def main():
    parser = argparse.ArgumentParser(description="idle standard-cell power against the sustained workload's")
    parser.add_argument("level", choices=sorted(LEVELS))
    parser.add_argument("--def", dest="def_file", help="layout (default: the level's newest)")
    parser.add_argument("--netlist", help="netlist of that layout")
    parser.add_argument("--spef", help="parasitics of that layout")
    parser.add_argument("--top", help="top module of the netlist (default: the level)")
    parser.add_argument("--sdc", help="constraints (default flow/constraints/LEVEL.sdc)")
    parser.add_argument("--lef", action="append", default=[], help="LEF files in place of the platform's")
    parser.add_argument("--lib", action="append", default=[], help="Liberty files in place of the platform's")
    parser.add_argument("--idle-vcd", help="idle trace, in place of a simulation")
    parser.add_argument("--workload-vcd", help="workload trace, in place of a simulation")
    parser.add_argument("--scope", action="append", default=[],
                        help="an instance of the level in the traces, once for each (default: the testbench's)")
    parser.add_argument("--out", help="work folder (default build/targets/power/LEVEL, or power/LEVEL under TARGETS_OUT)")
    parser.add_argument("--report", action="store_true",
                        help="print the level's share without judging it, for a level judged in the whole design")
    parser.add_argument("--branches", action="store_true",
                        help="also give the power of each clock tree branch, clock gate and the registers below it")
    args = parser.parse_args()
    out = pathlib.Path(args.out or gatesim.TARGETS / "power" / args.level)
    out.mkdir(parents=True, exist_ok=True)

    try:
        # the design
        if args.netlist:
            name, def_file, netlist, spef = "given", args.def_file, pathlib.Path(args.netlist), args.spef
        else:
            found = [stage for stage in stages(args.level) if stage[2].exists() and (stage[1] is None or stage[1].exists())]
            if not found:
                raise gatesim.CannotRun(f"{args.level} has no netlist yet (make synth)")
            name, def_file, netlist, spef = found[0]
            if spef is not None and not spef.exists():
                spef = None
        print(f"{args.level}: {name}, netlist {netlist}" + (f", layout {def_file}" if def_file else ", no layout")
              + (f", parasitics {spef}" if spef else ", no parasitics"))

        # kit views
        if args.lef or args.lib:
            lefs, libs = args.lef, args.lib
        else:
            kit = platform()
            lefs = kit["tech_lef"] + kit["cell_lef"] + kit["macro_lefs"]
            libs = kit["libs_typical"]
            if args.level == "meb_top":
                missing = [str(path) for path in PARTITION_VIEWS if not path.exists()]
                if missing:
                    raise gatesim.CannotRun(f"the partition's views are missing: {', '.join(missing)}")
                lefs.append(str(PARTITION_VIEWS[0]))
                libs.append(str(PARTITION_VIEWS[1]))

        # activity of each instance
        if args.idle_vcd and args.workload_vcd:
            idle, workload = args.idle_vcd, args.workload_vcd
            scopes = args.scope or [scope.replace(".", "/") for scope in LEVELS[args.level]["scopes"]]
        else:
            idle, workload = simulate(args.level, netlist, out)
            scopes = [scope.replace(".", "/") for scope in LEVELS[args.level]["scopes"]]
    except gatesim.CannotRun as error:
        print(f"FAIL idle power {args.level}: {error}")
        return 1

    environment = dict(os.environ, POWER_LEFS=" ".join(map(str, lefs)), POWER_LIBS=" ".join(map(str, libs)),
                       POWER_NETLIST=str(netlist), POWER_TOP=args.top or args.level,
                       POWER_SDC=str(args.sdc or ROOT / f"flow/constraints/{args.level}.sdc"), POWER_SCOPES=" ".join(scopes),
                       POWER_IDLE_VCD=str(idle), POWER_WORKLOAD_VCD=str(workload), POWER_LIMIT_PCT="none" if args.report else str(LIMIT_PCT))
    if args.branches:
        environment["POWER_BREAKDOWN"] = "1"
    if def_file:
        environment["POWER_DEF"] = str(def_file)
    if spef:
        environment["POWER_SPEF"] = str(spef)
    log = out / "power.log"
    try:
        gatesim.run([os.environ.get("OPENROAD", "openroad"), "-exit", "-no_init", "-threads", str(gatesim.THREADS),
                     str(ROOT / "scripts/power_ratio.tcl")], log, cwd=ROOT, env=environment, timeout=7200)
        status = 0
    except gatesim.CannotRun:
        status = 1
    lines = [line for line in log.read_text(errors="replace").splitlines()
             if re.match(r"(PASS|FAIL|REPORT|BRANCH|BLOCKS|design|parasitics|left out|idle|workload|total)\b", line)]
    print("\n".join(lines))
    if status and not any(line.startswith("FAIL") for line in lines):
        print(f"FAIL idle power {args.level}: the power run stopped; see {log}")
    return status


if __name__ == "__main__":
    sys.exit(main())
