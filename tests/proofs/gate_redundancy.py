#!/usr/bin/env python3
import argparse
import concurrent.futures
import hashlib
import json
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
VERDICTS = ("PROVED", "REFUTED", "UNDECIDED")
HYPOTHESIS = "scan_en 0, test_mode 1, resets inactive, every other gate on the clock path open"
HYPOTHESIS_BELOW = "scan_en 0, test_mode 1, resets inactive, the gates between it and each sink open"

DESCRIPTION = """Proof that clock gates are redundant at 0 and at 1 at the scan capture edge.

The edge reaches a flop or macro port below a gate only if every other gate on its clock path is open (GATE or SCE
high). Such a flop changes when its next value (SCE ? SCD : D) differs from Q and RESET_B is high. Such a macro port
changes state when BIST_EN is low, MEN is high, and either REN is high or WEN is high with some BM bit set. A sink
"moves" when the edge reaches it and it changes. All of this is taken over every state of the flops and the macros'
outputs and every value of the level's inputs, with scan_en low, test_mode high and the resets inactive, as in the
capture test.

A gate is redundant at 1 when forcing its enable pin (GATE) to 1 while the net on it is 0 changes nothing at the edge,
so no state has the enable at 0 and a sink moving. It is redundant at 0 when forcing GATE to 0 while the net is 1
changes nothing, so no state has the enable at 1 and a sink moving. The gate's own SCE is left out, so that the proof
judges what its enable does for the function and not whether a test enable holds it open: with SCE high in every
state, as test_mode made it in release 1.0, a redundant gate is still proved and any other one refuted. Each gate's fan-in cone
is cut at the flops, the macros, the clock gates' outputs and the blocks below the level, whose outputs are all free,
and the violation is handed to the SAT solver of Yosys. A macro access counts as a change even where it would write
or read back the same data, so a refutation that rests on a macro port alone is an over-approximation.

Every proof is followed by checks that it is not vacuous: whether its enable ever takes the value under which the pin
is forced, and whether any sink can move at an edge that its enable decides. The result names the first of these that
holds, and also says where the gate's SCE is high in every state, so that no capture edge can show its enable.

A partition's gates are proved once on the partition's netlist with its inputs free, since every instance holds the
same gates. The top's gates are proved on the top's netlist with the partitions as black boxes. Each (gate, value)
ends PROVED (no violation exists), REFUTED (the solver gives a state, written out in full with --witness) or
UNDECIDED (time-out, solver failure or an unreadable answer). The run passes when every requested (gate, value) is
PROVED or REFUTED."""


class Level:
    """One level's netlist, its clock paths and the drivers of its nets, cut at the sequential cells and blocks."""

    def __init__(self, name, found, cells):
        self.name = name
        self.cells = cells
        self.found = found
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
                for index, bit in enumerate(instance.pins.get(pin, [])):
                    self.drivers[bit] = (instance, pin, index, kind)
        for flop in self.design.flops:
            path, instance = self.design.sites[flop]
            if set(instance.pins) != FLOP_PINS:
                raise gatesim.CannotRun(f"{flop} ({instance.master}) has the pins {sorted(instance.pins)}")

    def own_gates(self):
        """The gates that sit in this level's netlist, not in a block below it."""
        return sorted(gate for gate in self.design.gates if not self.design.sites[gate][0])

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

    def bit_name(self, instance, pin, index):
        """A pin bit of a macro or block as its own module names it."""
        if instance.master in self.found:
            return self.found[instance.master].bits(pin)[index]
        width = len(instance.pins[pin])
        return pin if width == 1 else f"{pin}[{width - 1 - index}]"


class Cone:
    """A combinational model of one gate's enable, test enable and moving sinks over the level's free nets."""

    def __init__(self, level, gate, below_only):
        self.level = level
        self.gate = gate
        self.names = {}
        self.inputs = []
        self.instances = []
        self.assigns = []
        self.sources = {}
        self.visited = set()
        self.stack = []

        pins = level.site(gate).pins
        self.enable_net = pins["GATE"][0]
        enable = self.net(self.enable_net)
        test = self.net(pins["SCE"][0])
        flops, ports = level.sinks(gate)
        if not flops and not ports:
            raise gatesim.CannotRun(f"{gate} clocks no flop and no macro port")
        parents = level.design.gates[gate]["gates"]
        self.sink_names = []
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
        self.assigns.append(f"assign test = {test};")
        self.assigns.append("assign moving = |change;")
        self.assigns.append("assign live = moving;")
        self.assigns.append("assign stuck1 = ~enable & live;")
        self.assigns.append("assign stuck0 = enable & live;")
        self.outputs = ["stuck0", "stuck1", "live", "moving", "enable", "test", "change"] + (["next"] if flops else [])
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
                    self.free(name, ("input", name))
                continue
            driver = level.drivers.get(name)
            if driver is None:
                self.free(name, ("undriven", name))
                continue
            instance, pin, index, kind = driver
            if kind in ("flop", "gate"):
                self.free(name, (kind, capture_test.plain(instance.name)))
                continue
            if kind in ("macro", "block"):
                self.free(name, (kind, capture_test.plain(instance.name), level.bit_name(instance, pin, index)))
                continue
            if kind not in ("logic", "buffer"):
                raise gatesim.CannotRun(f"{name} is driven by {instance.name} ({instance.master}), "
                                        f"a {kind} cell that the cone cannot model")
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
        self.sources[self.names[name]] = source

    def text(self):
        wires = sorted(set(self.names.values()) - set(self.inputs), key=lambda wire: int(wire[1:]))
        lines = [f"module cone ({', '.join(self.inputs + self.outputs)});"]
        lines += [f"  input {wire};" for wire in self.inputs]
        lines += [f"  output {name};" for name in ("stuck0", "stuck1", "live", "moving", "enable", "test")]
        lines.append(f"  output [{len(self.sink_names) - 1}:0] change;")
        if self.flop_count:
            lines.append(f"  output [{self.flop_count - 1}:0] next;")
        lines += [f"  wire {wire};" for wire in wires]
        lines += ["  " + line for line in self.instances + self.assigns]
        lines.append("endmodule")
        return "\n".join(lines) + "\n"

    def changed(self, values):
        change = values.get("change", "")[::-1]
        return [self.sink_names[index][0] for index, bit in enumerate(change) if bit == "1"]


def outcome(text):
    if "Interrupted SAT solver: TIMEOUT!" in text:
        return "timeout"
    if "SAT proof finished - no model found: SUCCESS!" in text:
        return "holds"
    if "SAT proof finished - model found: FAIL!" in text:
        return "fails"
    return None


def solve(cone, folder, models, timeout, value):
    """PROVED, REFUTED or UNDECIDED, a reason and the counterexample's signal values."""
    violation = f"stuck{value}"
    script = folder / f"prove_v{value}.ys"
    log = folder / f"prove_v{value}.log"
    shown = " ".join(f"-show {name}" for name in cone.outputs)

    # the checks after the proof tell a vacuous proof from a real one
    script.write_text(
        f"read_verilog {models}\nread_verilog {folder / 'cone.v'}\nhierarchy -top cone\nflatten\nopt_clean\n"
        f"sat -prove {violation} 0 -timeout {timeout} -show-inputs {shown}\n"
        f"log -- test --\nsat -prove test 1 -timeout {timeout}\n"
        f"log -- enable --\nsat -prove enable {1 - value} -timeout {timeout}\n"
        f"log -- live --\nsat -prove live 0 -timeout {timeout}\n")
    limit = 4 * timeout + 120
    try:
        status = subprocess.run(["yosys", "-q", "-l", str(log), str(script)], stdout=subprocess.DEVNULL,
                                stderr=subprocess.DEVNULL, timeout=limit,
                                env=dict(os.environ, TMPDIR="/tmp")).returncode
    except subprocess.TimeoutExpired:
        return "UNDECIDED", f"yosys ran past {limit} s", {}
    except OSError as error:
        return "UNDECIDED", f"yosys cannot run: {error.strerror}", {}
    text = log.read_text(errors="replace") if log.exists() else ""
    if status != 0:
        return "UNDECIDED", f"yosys exited {status}; see {log}", {}
    sections = re.split(r"^-- (test|enable|live) --$", text, flags=re.M)
    if len(sections) != 7 or sections[1::2] != ["test", "enable", "live"]:
        return "UNDECIDED", f"the checks in {log} are incomplete", {}
    proof = outcome(sections[0])
    checks = {name: outcome(body) for name, body in zip(sections[1::2], sections[2::2])}

    if proof == "timeout":
        return "UNDECIDED", f"time-out after {timeout} s", {}
    held = "; its SCE is high in every state" if checks["test"] == "holds" else ""
    if proof == "holds":
        if checks["enable"] == "holds":
            return "PROVED", f"vacuous: its enable is never {1 - value} in any state" + held, {}
        if checks["live"] == "holds":
            return "PROVED", "vacuous: no sink below it can move at an edge that its enable decides" + held, {}
        if checks["live"] == "fails":
            return "PROVED", "a sink below it can move at an edge that its enable decides" + held, {}
        return "PROVED", "not shown that a sink below it can move (the check was not decided)" + held, {}
    if proof == "fails":
        values = {}
        for match in re.finditer(r"^\s+\\(\w+)\s+(-?\d+|-+|x+)\s+\S+\s+([01x]+)\s*$", sections[0], re.M):
            values[match[1]] = match[3]
        unread = [wire for wire in cone.inputs if values.get(wire) not in ("0", "1")]
        if values.get(violation) != "1" or len(values.get("change", "")) != len(cone.sink_names) or unread:
            return "UNDECIDED", f"the counterexample in {log} cannot be read", {}
        changed = cone.changed(values)
        if not changed:
            return "UNDECIDED", f"the counterexample in {log} changes no sink", {}
        return "REFUTED", f"{len(changed)} of {len(cone.sink_names)} sinks change, such as {changed[0]}" + held, values
    return "UNDECIDED", f"no verdict in {log}", {}


def witness(cone, value, values):
    """Every free bit of a counterexample, with the enable net and the sinks that change."""
    changed = cone.changed(values)
    lines = [f"# {cone.level.name} {cone.gate} at {value}: enable net {cone.enable_net} = {values['enable']}, "
             f"{len(changed)} of {len(cone.sink_names)} sinks change: {', '.join(changed)}"]
    for wire in cone.inputs:
        kind, name, *pin = cone.sources[wire]
        lines.append(" ".join([kind, name, *pin, values[wire]]))
    return "\n".join(lines) + "\n"


def file_name(gate):
    return gate.replace("/", "_")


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
    return f"{origin} {kind}"


def digest(path):
    try:
        return hashlib.sha256(pathlib.Path(path).read_bytes()).hexdigest()
    except OSError as error:
        raise gatesim.CannotRun(f"cannot read {path}: {error.strerror}")


def main():
    parser = argparse.ArgumentParser(description=DESCRIPTION, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("top", help="the top's netlist")
    parser.add_argument("partition", help="the partition's netlist")
    parser.add_argument("--gate", action="append", default=[], help="a gate named from the top (repeatable)")
    parser.add_argument("--all", action="store_true", help="every gate of both levels")
    parser.add_argument("--values", default="0,1", help="the forced values to prove, 0, 1 or 0,1 (default 0,1)")
    parser.add_argument("--below-only", action="store_true",
                        help="leave the gates above each gate out of the edge's path (a weaker hypothesis)")
    parser.add_argument("--timeout", type=int, default=300, help="seconds for each solver call (default 300)")
    parser.add_argument("--json", help="write every result to this file")
    parser.add_argument("--witness", help="folder for the counterexamples, LEVEL/GATE_vVALUE.txt")
    parser.add_argument("--out", help="work folder (default build/targets/redundancy)")
    args = parser.parse_args()
    out = pathlib.Path(args.out or gatesim.ROOT / "build/targets/redundancy").resolve()
    threads = gatesim.THREADS
    start = time.time()

    # a stale result must not outlive a failed run
    if args.json and os.path.exists(args.json):
        os.remove(args.json)

    try:
        if not re.fullmatch(r"[01](,[01])?", args.values):
            raise gatesim.CannotRun(f"--values {args.values}: give 0, 1 or 0,1")
        values = sorted({int(value) for value in args.values.split(",")})
        if args.timeout < 1:
            raise gatesim.CannotRun(f"--timeout {args.timeout}: the solver needs at least 1 s")
        out.mkdir(parents=True, exist_ok=True)
        models = gatesim.cell_models(gatesim.ROOT / "build/targets/cells")
        cells = capture_test.Cells([models, gatesim.CLOCK_GATE_MODEL, *gatesim.SRAM_MODELS])
        netlists = {TOP: pathlib.Path(args.top), PARTITION: pathlib.Path(args.partition)}
        sums = {name: digest(path) for name, path in netlists.items()}
        found = capture_test.read_netlists([path.resolve() for path in netlists.values()])
        for name, path in netlists.items():
            if name not in found:
                raise gatesim.CannotRun(f"no module {name} in {path}")
        levels = {PARTITION: Level(PARTITION, {PARTITION: found[PARTITION]}, cells), TOP: Level(TOP, found, cells)}
        blocks = sorted(capture_test.plain(instance.name) for instance in found[TOP].instances
                        if instance.master == PARTITION)

        # each partition gate is proved once, for all its instances
        copies = {}
        for name in levels[TOP].design.gates:
            copies.setdefault(split(name, blocks), []).append(name)
        for gate in levels[PARTITION].design.gates:
            if len(copies.get((PARTITION, gate), [])) != len(blocks):
                raise gatesim.CannotRun(f"{PARTITION} gate {gate} appears {len(copies.get((PARTITION, gate), []))} "
                                        f"times in {TOP}, where it has {len(blocks)} instances of {PARTITION}")
        requested = []
        for name in args.gate:
            level, gate = split(name, blocks)
            if gate not in levels[level].design.gates or (level == TOP and gate not in levels[TOP].own_gates()):
                raise gatesim.CannotRun(f"no clock gate {name} in the netlists")
            requested.append((level, gate))
        if args.all:
            requested += [(PARTITION, gate) for gate in levels[PARTITION].own_gates()]
            requested += [(TOP, gate) for gate in levels[TOP].own_gates()]
        if not requested:
            raise gatesim.CannotRun("no gates to prove: give --gate or --all")
        jobs = sorted(set(requested))
    except gatesim.CannotRun as error:
        print(f"FAIL redundancy: {error}")
        return 1

    # one cone per gate, one proof per value
    def work(key):
        level, gate = key
        folder = out / level / re.sub(r"[^\w.$\[\]]+", "_", gate)
        began = time.time()
        rows = []
        try:
            folder.mkdir(parents=True, exist_ok=True)
            cone = Cone(levels[level], gate, args.below_only)
            (folder / "cone.v").write_text(cone.text())
        except (gatesim.CannotRun, OSError) as error:
            share = (time.time() - began) / len(values)
            return key, None, [(value, "UNDECIDED", str(error), {}, share) for value in values]
        share = (time.time() - began) / len(values)
        for value in values:
            began = time.time()
            verdict, reason, found_values = solve(cone, folder, models, args.timeout, value)
            rows.append((value, verdict, reason, found_values, share + time.time() - began))
        return key, cone, rows

    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=threads) as pool:
        for key, cone, rows in pool.map(work, jobs):
            for value, verdict, reason, found_values, seconds in rows:
                results[(*key, value)] = (cone, verdict, reason, found_values, seconds)
    finished = time.time()

    # the machine-readable result and the counterexamples
    written = 0
    try:
        if args.witness:
            for (level, gate, value), (cone, verdict, reason, found_values, seconds) in sorted(results.items()):
                path = pathlib.Path(args.witness) / level / f"{file_name(gate)}_v{value}.txt"
                if path.exists():
                    path.unlink()
                if verdict == "REFUTED":
                    path.parent.mkdir(parents=True, exist_ok=True)
                    path.write_text(witness(cone, value, found_values))
                    written += 1
        if args.json:
            document = {
                "netlists": {"top": os.path.abspath(netlists[TOP]), "partition": os.path.abspath(netlists[PARTITION]),
                             "top_sha256": sums[TOP], "partition_sha256": sums[PARTITION]},
                "hypothesis": HYPOTHESIS_BELOW if args.below_only else HYPOTHESIS,
                "results": [{"level": level, "gate": gate, "value": value, "verdict": verdict, "reason": reason,
                             "seconds": round(seconds, 3)}
                            for (level, gate, value), (cone, verdict, reason, found_values, seconds)
                            in sorted(results.items())],
                "instances": {PARTITION: blocks},
            }
            temporary = pathlib.Path(args.json + ".part")
            temporary.parent.mkdir(parents=True, exist_ok=True)
            temporary.write_text(json.dumps(document, indent=1) + "\n")
            os.replace(temporary, args.json)
    except OSError as error:
        print(f"FAIL redundancy: cannot write the results: {error}")
        return 1

    # the figures
    hypothesis = HYPOTHESIS_BELOW if args.below_only else HYPOTHESIS
    print(f"redundancy at {' and '.join(map(str, values))}: {len(jobs)} gates, {hypothesis}, "
          f"{args.timeout} s a solver call, {threads} threads")
    for (level, gate, value), (cone, verdict, reason, found_values, seconds) in sorted(results.items()):
        if verdict == "PROVED":
            continue
        size = f"{cone.flop_count} flops, {cone.port_count} ports, {len(cone.instances)} cells, " \
               f"{len(cone.inputs)} free bits" if cone else "no cone"
        print(f"{verdict} {level} {gate} at {value}: {size}, {seconds:.1f} s, {reason}")
    for level in (PARTITION, TOP):
        for value in values:
            rows = {key: result for key, result in results.items() if key[0] == level and key[2] == value}
            if not rows:
                continue
            counts = {verdict: [key for key, result in rows.items() if result[1] == verdict] for verdict in VERDICTS}
            seconds = sum(result[4] for result in rows.values())
            if level == PARTITION:
                figures = ", ".join(f"{len(keys)} {verdict.lower()} ({len(keys) * len(blocks)} instances)"
                                    for verdict, keys in counts.items())
            else:
                figures = ", ".join(f"{len(keys)} {verdict.lower()}" for verdict, keys in counts.items())
            print(f"{level} at {value}: {len(rows)} gates, {figures}, {seconds:.0f} s of solver time")
            vacuous = sum(1 for result in rows.values() if result[2].startswith("vacuous"))
            unshown = sum(1 for result in rows.values() if result[2].startswith("not shown"))
            print(f"  proved vacuously: {vacuous}, proved with the vacuity check undecided: {unshown}")
            classes = {}
            for key, result in rows.items():
                group = classes.setdefault(classify(levels[level], key[1]), dict.fromkeys(VERDICTS, 0))
                group[result[1]] += 1
            for name, group in sorted(classes.items()):
                print(f"  {name}: " + ", ".join(f"{count} {verdict.lower()}" for verdict, count in group.items()))
    if args.witness:
        print(f"witnesses: {written} in {args.witness}")
    if args.json:
        print(f"results: {args.json}")
    print(f"time: {finished - start:.0f} s")

    totals = {verdict: sum(1 for result in results.values() if result[1] == verdict) for verdict in VERDICTS}
    failed = totals["UNDECIDED"] > 0
    verdict = "FAIL" if failed else "PASS"
    print(f"{verdict} redundancy: {totals['PROVED'] + totals['REFUTED']} of {len(results)} (gate, value) pairs "
          f"decided, {totals['PROVED']} proved, {totals['REFUTED']} refuted, {totals['UNDECIDED']} undecided")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
