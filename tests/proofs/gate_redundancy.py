#!/usr/bin/env python3
import argparse
import concurrent.futures
import os
import pathlib
import re
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "scripts"))

import capture_test  # noqa: E402
import gatesim  # noqa: E402

PARTITION = "meb_part"
TOP = "meb_top"
PINNED = {capture_test.SCAN_ENABLE: 0, capture_test.TEST_MODE: 1}
FLOP_PINS = {"CLK", "D", "SCD", "SCE", "RESET_B", "Q"}
PORT_SIDE = {"write": "A", "read": "B"}
SHOWN_BITS = 8

DESCRIPTION = """Proof that clock gates are redundant at 1 in the scan capture edge.

A gate is redundant at 1 when, for every state of the flops and the macros' outputs and every value of the level's
inputs (scan_en low, test_mode high and the resets inactive, as in the capture test), forcing its enable pin (GATE) to
1 while the net on it is 0 changes nothing at the next edge. The edge reaches a flop or macro port below the gate only
if every other gate on its clock path is open (GATE or SCE high). Such a flop must then hold, which it does when its
next value (SCE ? SCD : D) equals Q or when RESET_B is low. Such a macro port must make no access, and it makes one
when BIST_EN is low, MEN is high, and either REN is high or WEN is high with some BM bit set. Each gate's fan-in cone
is cut at the flops, the macros, the clock gates' outputs and the blocks below the level, whose outputs are all free,
and the violation is handed to the SAT solver of Yosys.

A partition's gates are proved once on the partition's netlist with its inputs free, since every instance holds the
same gates. The top's gates are proved on the top's netlist with the partitions as black boxes. Each gate ends PROVED
(no violation exists), REFUTED (the solver gives a state, of which a few bits are printed) or UNDECIDED (time-out or
no answer), and only PROVED passes.

With a capture log, the gates listed there as not seen at 1 are proved. With --all every gate is, and a gate that the
capture test did see at 1 must then come out REFUTED, since a simulated difference is a real one."""


class Level:
    """One level's netlist, its clock paths and the drivers of its nets, cut at the sequential cells and blocks."""

    def __init__(self, name, found, cells):
        self.name = name
        self.cells = cells
        self.design = capture_test.Design(found, name, cells)
        for clock in capture_test.LEVELS[name]["clocks"]:
            self.design.trace_clock(clock)
        problems = list(self.design.problems)
        if self.design.inverted:
            problems.append(f"{len(self.design.inverted)} clock pins take the inverted clock")

        # every flop, gate and macro port is reached from a clock, or a sink could be missing from a proof
        present = {"flop": 0, "gate": 0, "macro": 0}
        for path, instance in self.design.leaves(name, ()):
            kind = cells.kind.get(instance.master)
            if kind in present:
                present[kind] += 1
        traced = {"flop": len(self.design.flops), "gate": len(self.design.gates),
                  "macro": sum(len(ports) == len(capture_test.MACRO_CLOCKS) for ports in self.design.macros.values())}
        for kind, count in present.items():
            if traced[kind] != count:
                problems.append(f"the clocks reach {traced[kind]} of {count} {kind}s (every port for a macro)")
        if problems:
            raise gatesim.CannotRun(f"{name}: " + "; ".join(problems[:5]))
        self.netlist = found[name]
        self.pinned = dict(PINNED)
        for reset in capture_test.LEVELS[name]["resets"]:
            self.pinned[reset] = 1
        self.drivers = {}
        for instance in self.netlist.instances:
            if instance.master in found:
                outputs = [pin for pin, direction in found[instance.master].ports.items() if direction == "output"]
                kind = "block"
            else:
                outputs = cells.output(instance.master)
                kind = cells.kind[instance.master]
            for pin in outputs:
                for bit in instance.pins.get(pin, []):
                    self.drivers[bit] = (instance, pin, kind)
        for flop in self.design.flops:
            path, instance = self.design.sites[flop]
            if set(instance.pins) != FLOP_PINS:
                raise gatesim.CannotRun(f"{flop} ({instance.master}) has the pins {sorted(instance.pins)}")

    def site(self, name):
        path, instance = self.design.sites[name]
        if path:
            raise gatesim.CannotRun(f"{name} lies in a block below {self.name}, which is proved on its own")
        return instance

    def sinks(self, gate):
        """The flops and macro ports below a gate, each with the other gates on its clock path."""
        flops = [(flop, [other for other in gates if other != gate])
                 for flop, gates in sorted(self.design.flops.items()) if gate in gates]
        ports = [(macro, port, [other for other in gates if other != gate])
                 for macro, entry in sorted(self.design.macros.items())
                 for port, gates in sorted(entry.items()) if gate in gates]
        return flops, ports


class Cone:
    """A combinational model of one gate's violation, written as a Verilog module over the level's free nets."""

    def __init__(self, level, gate, below_only):
        self.level = level
        self.names = {}
        self.inputs = []
        self.instances = []
        self.assigns = []
        self.outputs = []
        self.sources = {}
        self.visited = set()
        self.stack = []

        self.enable_net = level.site(gate).pins["GATE"][0]
        enable = self.net(self.enable_net)
        flops, ports = level.sinks(gate)
        if not flops and not ports:
            raise gatesim.CannotRun(f"{gate} clocks no flop and no macro port")
        parents = level.design.gates[gate]["gates"]
        self.sink_names = []
        changes = []
        for index, (flop, others) in enumerate(flops):
            pins = level.site(flop).pins
            if below_only:
                others = [other for other in others if other not in parents]
            opening = self.opening(others)
            q = self.net(pins["Q"][0])
            following = f"({self.net(pins['SCE'][0])} ? {self.net(pins['SCD'][0])} : {self.net(pins['D'][0])})"
            self.assigns.append(f"assign next[{index}] = {following};")
            reset = self.net(pins["RESET_B"][0])
            self.assigns.append(f"assign change[{index}] = {opening} & {reset} & (next[{index}] ^ {q});")
            self.sink_names.append((flop, q))
        for index, (macro, port, others) in enumerate(ports, start=len(flops)):
            pins = level.site(macro).pins
            if below_only:
                others = [other for other in others if other not in parents]
            side = PORT_SIDE[port]
            mask = " | ".join(self.net(bit) for bit in pins[f"{side}_BM"])
            access = (f"~{self.net(pins[f'{side}_BIST_EN'][0])} & {self.net(pins[f'{side}_MEN'][0])} & "
                      f"({self.net(pins[f'{side}_REN'][0])} | ({self.net(pins[f'{side}_WEN'][0])} & ({mask})))")
            self.assigns.append(f"assign change[{index}] = {self.opening(others)} & {access};")
            self.sink_names.append((f"{macro} {port} port", None))
        self.assigns.append(f"assign enable = {enable};")
        self.assigns.append("assign moving = |change;")
        self.assigns.append("assign violation = ~enable & moving;")
        self.outputs = ["violation", "moving", "enable", "change"] + (["next"] if flops else [])
        self.flop_count = len(flops)
        self.port_count = len(ports)
        self.trace()

    def opening(self, gates):
        terms = []
        for other in gates:
            pins = self.level.site(other).pins
            terms.append(f"({self.net(pins['GATE'][0])} | {self.net(pins['SCE'][0])})")
        return "(" + " & ".join(terms) + ")" if terms else "1'b1"

    def net(self, name):
        """The cone's wire for a netlist net, queued for tracing."""
        constant = re.fullmatch(r"1'b([01])", name)
        if constant:
            return name
        if name not in self.names:
            self.names[name] = f"w{len(self.names)}"
            self.stack.append(name)
        return self.names[name]

    def trace(self):
        level = self.level
        while self.stack:
            name = self.stack.pop()
            wire = self.names[name]
            port = level.netlist.port_bits.get(name)
            if port and port[2] == "input":
                if port[0] in level.pinned:
                    self.assigns.append(f"assign {wire} = 1'b{level.pinned[port[0]]};")
                else:
                    self.free(name, f"input {port[0]}")
                continue
            driver = level.drivers.get(name)
            if driver is None:
                self.free(name, "undriven")
                continue
            instance, pin, kind = driver
            if kind not in ("logic", "buffer"):
                self.free(name, f"{pin} of {capture_test.plain(instance.name)}")
                continue
            if instance.name in self.visited:
                continue
            self.visited.add(instance.name)
            ports = level.cells.ports[instance.master]
            connections = []
            for cell_pin, bits in instance.pins.items():
                if ports.get(cell_pin) not in ("input", "output") or len(bits) != 1:
                    if bits:
                        raise gatesim.CannotRun(f"pin {cell_pin} of {instance.name} ({instance.master}) "
                                                "cannot be modelled")
                    continue
                bit = bits[0]
                if ports[cell_pin] == "output":
                    if bit not in self.names:
                        self.names[bit] = f"w{len(self.names)}"
                    connections.append(f".{cell_pin}({self.names[bit]})")
                else:
                    connections.append(f".{cell_pin}({self.net(bit)})")
            self.instances.append(f"{instance.master} c{len(self.instances)} ({', '.join(connections)});")

    def free(self, name, source):
        self.inputs.append(self.names[name])
        self.sources[self.names[name]] = (name, source)

    def text(self):
        wires = sorted(set(self.names.values()) - set(self.inputs), key=lambda wire: int(wire[1:]))
        lines = [f"module cone ({', '.join(self.inputs + self.outputs)});"]
        lines += [f"  input {wire};" for wire in self.inputs]
        lines += ["  output violation;", "  output moving;", "  output enable;",
                  f"  output [{len(self.sink_names) - 1}:0] change;"]
        if self.flop_count:
            lines.append(f"  output [{self.flop_count - 1}:0] next;")
        lines += [f"  wire {wire};" for wire in wires]
        lines += ["  " + line for line in self.instances + self.assigns]
        lines.append("endmodule")
        return "\n".join(lines) + "\n"


def solve(cone, folder, models, timeout):
    """PROVED, REFUTED or UNDECIDED, a remark and the counterexample's signal values."""
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "cone.v").write_text(cone.text())
    shown = " ".join(f"-show {name}" for name in cone.outputs)
    log = folder / "prove.log"

    # a proof that holds only because no sink can change at all says nothing about the enable
    (folder / "prove.ys").write_text(
        f"read_verilog {models}\nread_verilog {folder / 'cone.v'}\nhierarchy -top cone\nflatten\nopt_clean\n"
        f"sat -prove violation 0 -timeout {timeout} -show-inputs {shown}\n"
        f"log -- sinks --\nsat -prove moving 0 -timeout {timeout}\n")
    try:
        status = subprocess.run(["yosys", "-q", "-l", str(log), str(folder / "prove.ys")], stdout=subprocess.DEVNULL,
                                stderr=subprocess.DEVNULL, timeout=2 * timeout + 120,
                                env=dict(os.environ, TMPDIR="/tmp")).returncode
    except subprocess.TimeoutExpired:
        return "UNDECIDED", f"yosys ran past {2 * timeout + 120} s", {}
    text = log.read_text(errors="replace") if log.exists() else ""
    if status != 0:
        return "UNDECIDED", f"yosys exited {status}; see {log}", {}
    proof, marker, sinks = text.partition("-- sinks --")
    if not marker:
        return "UNDECIDED", f"no second proof in {log}", {}
    if "Interrupted SAT solver: TIMEOUT!" in proof:
        return "UNDECIDED", f"time-out after {timeout} s", {}
    if "SAT proof finished - no model found: SUCCESS!" in proof:
        if "SAT proof finished - model found: FAIL!" in sinks:
            return "PROVED", "", {}
        if "SAT proof finished - no model found: SUCCESS!" in sinks:
            return "PROVED", "no sink below it can change in any state", {}
        return "PROVED", "not shown that a sink below it can change", {}
    if "SAT proof finished - model found: FAIL!" in proof:
        values = {}
        for match in re.finditer(r"^\s+\\(\w+)\s+(-?\d+|-+|x+)\s+\S+\s+([01x]+)\s*$", proof, re.M):
            values[match[1]] = match[3]
        if values.get("violation") != "1" or len(values.get("change", "")) != len(cone.sink_names):
            return "UNDECIDED", f"the counterexample in {log} cannot be read", {}
        return "REFUTED", "", values
    return "UNDECIDED", f"no verdict in {log}", {}


def witness(cone, values):
    """A few bits of a counterexample: the changed sinks, the enable and some state bits that are set."""
    change = values.get("change", "")[::-1]
    following = values.get("next", "")[::-1]
    changed = [index for index, bit in enumerate(change) if bit == "1"]
    lines = [f"enable {cone.enable_net} = {values.get('enable')}, "
             f"{len(changed)} of {len(cone.sink_names)} sinks change"]
    for index in changed[:3]:
        sink, q = cone.sink_names[index]
        if q:
            lines.append(f"{sink}: next {following[index]}, Q {values.get(q)}")
        else:
            lines.append(f"{sink}: access")
    ones = [(wire, cone.sources[wire]) for wire in cone.inputs if values.get(wire) == "1"]
    shown = ", ".join(f"{name} ({source})" for wire, (name, source) in ones[:SHOWN_BITS])
    lines.append(f"set among {len(cone.inputs)} free bits: {len(ones)}" + (f", such as {shown}" if shown else ""))
    return lines


def listed(path):
    """The gates that a capture log lists as not seen at 1."""
    sections = []
    names = None
    for line in pathlib.Path(path).read_text(errors="replace").splitlines() + [""]:
        entry = re.match(r"  (\S+): ", line)
        if names is not None and entry:
            names.append(entry[1])
            continue
        if names is not None:
            if len(names) != count:
                raise gatesim.CannotRun(f"{path} lists {len(names)} gates not seen at 1, where it counts {count}")
            sections.append(names)
            names = None
        header = re.fullmatch(r"not seen at 1: (\d+)", line.strip())
        if header:
            count = int(header[1])
            names = []
    if len(sections) != 1:
        raise gatesim.CannotRun(f"{path} holds {len(sections)} lists of gates not seen at 1, where one is needed")
    return sections[0]


def split(name, blocks):
    """The level and the gate's name in it, for a name from the top."""
    head, _, rest = name.partition(".")
    if head in blocks:
        return PARTITION, rest
    return TOP, name


def classify(level, gate):
    entry = level.design.gates[gate]
    flops, ports = level.sinks(gate)
    if ports and not flops:
        kind = "macro port gates"
    elif entry["gates"]:
        kind = "nested gates"
    else:
        kind = "gates on the root clock"
    origin = "inserted" if "clockgate$" in gate else "RTL"
    return f"{level.name} {origin} {kind}"


def main():
    parser = argparse.ArgumentParser(description=DESCRIPTION, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("top", help="the top's netlist")
    parser.add_argument("partition", help="the partition's netlist")
    parser.add_argument("--capture-log", help="a capture test's output, whose gates not seen at 1 are proved")
    parser.add_argument("--gate", action="append", default=[], help="a further gate, named from the top")
    parser.add_argument("--all", action="store_true", help="every gate of both levels")
    parser.add_argument("--below-only", action="store_true",
                        help="leave the gates above each gate out of the edge's path (a weaker hypothesis)")
    parser.add_argument("--timeout", type=int, default=300, help="seconds for each proof (default 300)")
    parser.add_argument("--out", help="work folder (default build/targets/redundancy)")
    args = parser.parse_args()
    out = pathlib.Path(args.out or gatesim.ROOT / "build/targets/redundancy").resolve()
    out.mkdir(parents=True, exist_ok=True)
    threads = gatesim.THREADS
    start = time.time()

    try:
        models = gatesim.cell_models(gatesim.ROOT / "build/targets/cells")
        cells = capture_test.Cells([models, gatesim.CLOCK_GATE_MODEL, *gatesim.SRAM_MODELS])
        netlists = [pathlib.Path(args.top).resolve(), pathlib.Path(args.partition).resolve()]
        found = capture_test.read_netlists(netlists)
        for name in (TOP, PARTITION):
            if name not in found:
                raise gatesim.CannotRun(f"no module {name} in {', '.join(map(str, netlists))}")
        levels = {PARTITION: Level(PARTITION, {PARTITION: found[PARTITION]}, cells), TOP: Level(TOP, found, cells)}
        blocks = {capture_test.plain(instance.name) for instance in found[TOP].instances
                  if instance.master == PARTITION}

        # gates to prove, each partition gate once
        requested = []
        if args.capture_log:
            requested += listed(args.capture_log)
        requested += args.gate
        if args.all:
            requested += sorted(levels[TOP].design.gates)
        if not requested:
            raise gatesim.CannotRun("no gates to prove: give --capture-log, --gate or --all")
        unlisted = set()
        if args.all and args.capture_log:
            unlisted = set(levels[TOP].design.gates) - set(listed(args.capture_log))
        jobs = {}
        for name in requested:
            level, gate = split(name, blocks)
            if gate not in levels[level].design.gates:
                raise gatesim.CannotRun(f"no clock gate {name} in the netlists")
            if name not in jobs.setdefault((level, gate), []):
                jobs[(level, gate)].append(name)
    except gatesim.CannotRun as error:
        print(f"FAIL redundancy: {error}")
        return 1

    # one proof per gate and level
    def work(key):
        level, gate = key
        folder = out / level / re.sub(r"[^\w.]+", "_", gate)
        began = time.time()
        try:
            cone = Cone(levels[level], gate, args.below_only)
            verdict, reason, values = solve(cone, folder, models, args.timeout)
        except gatesim.CannotRun as error:
            return key, None, "UNDECIDED", str(error), {}, time.time() - began
        return key, cone, verdict, reason, values, time.time() - began

    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=threads) as pool:
        for key, cone, verdict, reason, values, seconds in pool.map(work, sorted(jobs)):
            results[key] = (cone, verdict, reason, values, seconds)
    finished = time.time()

    # the figures
    hypothesis = "gates below it open" if args.below_only else "every other gate on the clock path open"
    print(f"redundancy at 1: {len(jobs)} gates ({sum(len(names) for names in jobs.values())} instances), "
          f"scan_en 0, test_mode 1, resets inactive, {hypothesis}, {args.timeout} s a proof, {threads} threads")
    classes = {}
    for (level, gate), (cone, verdict, reason, values, seconds) in sorted(results.items()):
        names = jobs[(level, gate)]
        size = f"{cone.flop_count} flops, {cone.port_count} ports, {len(cone.instances)} cells, " \
               f"{len(cone.inputs)} free bits" if cone else "no cone"
        print(f"{verdict} {level} {gate}: {size}, {seconds:.1f} s" + (f", {reason}" if reason else "") +
              (f" (as {', '.join(names)})" if len(names) > 1 or names[0] != gate else ""))
        if verdict == "REFUTED":
            for line in witness(cone, values):
                print(f"    {line}")
        group = classes.setdefault(classify(levels[level], gate), {"PROVED": 0, "REFUTED": 0, "UNDECIDED": 0})
        group[verdict] += 1
    print("summary by class (gates, each partition gate once):")
    for name, counts in sorted(classes.items()):
        print(f"  {name}: " + ", ".join(f"{count} {verdict}" for verdict, count in counts.items()))
    totals = {verdict: sum(counts[verdict] for counts in classes.values())
              for verdict in ("PROVED", "REFUTED", "UNDECIDED")}
    print(f"total: {totals['PROVED']} PROVED, {totals['REFUTED']} REFUTED, {totals['UNDECIDED']} UNDECIDED")
    remarked = sum(1 for cone, verdict, reason, values, seconds in results.values() if verdict == "PROVED" and reason)
    print(f"proved with no sink shown to change at all: {remarked}")

    # a gate that the capture test saw at 1 cannot be redundant at 1
    contradicted = []
    if unlisted:
        seen = {split(name, blocks) for name in unlisted}
        listed_keys = {split(name, blocks) for name in listed(args.capture_log)}
        contradicted = sorted(key for key in seen - listed_keys if results[key][1] == "PROVED")
        print(f"gates seen at 1 by the capture test: {len(seen - listed_keys)}, of which PROVED: {len(contradicted)}")
        for level, gate in contradicted[:20]:
            print(f"  {level} {gate}")
    print(f"time: {finished - start:.0f} s")
    failed = totals["PROVED"] != len(results) or contradicted
    verdict = "FAIL" if failed else "PASS"
    print(f"{verdict} redundancy: {totals['PROVED']} of {len(results)} gates proved redundant at 1")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
