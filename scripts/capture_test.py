#!/usr/bin/env python3
import argparse
import pathlib
import re
import subprocess
import sys
import time

import gatesim

LEVELS = {
    "meb_part": {"clocks": ["clk_core"], "resets": ["rst_n"]},
    "meb_top": {"clocks": ["clk_core", "clk_up", "clk_dn"], "resets": ["rst_core_n", "rst_up_n", "rst_dn_n"]},
}
SCAN_ENABLE = "scan_en"
TEST_MODE = "test_mode"
SCAN_IN = "scan_in"
SCAN_OUT = "scan_out"
SHIFT_PERIOD_NS = 40.0
GATE_CELL = "sg13g2_slgcp_1"
MACRO_PREFIX = "RM_IHPSG13_"
MACRO_CLOCKS = {"A_CLK": "write", "B_CLK": "read"}
MACRO_CORE = "i_SRAM_2P_behavioral_bm_bist"

RANGE = re.compile(r"\[\s*(-?\d+)\s*:\s*(-?\d+)\s*\]")
TOKEN = re.compile(r"\\\S+|\d*'[bBhHdD][0-9a-fA-FxXzZ_]+|[A-Za-z_][\w$]*(?:\s*\[\s*\d+\s*(?::\s*\d+\s*)?\])?|[{},]")
INSTANCE = re.compile(r"^\s*(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
DECLARED = re.compile(r"^\s*(input|output|inout|wire|supply0|supply1)\s+(?:wire\s+)?(\[[^]]*\]\s*)?(.*)$", re.S)


class Netlist:
    """One module of a gate-level netlist: port bits, nets and every instance's pin connections."""

    def __init__(self, name, body):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.instances = []
        statements = body.split(";")
        for statement in statements:
            declared = DECLARED.match(statement)
            if declared:
                bits = self._range(declared[2])
                for net in re.split(r"\s*,\s*", declared[3].strip()):
                    net = clean(net)
                    if net:
                        self.widths[net] = bits
                        if declared[1] in ("input", "output", "inout"):
                            self.ports[net] = declared[1]
                continue
            instance = INSTANCE.match(statement)
            if instance and instance[1] not in gatesim.KEYWORDS:
                self.instances.append(Instance(instance[1], clean(instance[2]), self._pins(instance[3])))

    @staticmethod
    def _range(text):
        if not text:
            return None
        match = RANGE.search(text)
        return (int(match[1]), int(match[2]))

    def bits(self, name):
        """The bit nets of a declared name, most significant first."""
        bits = self.widths.get(name)
        if bits is None:
            return [name]
        step = -1 if bits[0] >= bits[1] else 1
        return [f"{name}[{index}]" for index in range(bits[0], bits[1] + step, step)]

    def _expression(self, text):
        bits = []
        for token in TOKEN.findall(text):
            if token in "{},":
                continue
            constant = re.fullmatch(r"(\d*)'([bBhHdD])([0-9a-fA-FxXzZ_]+)", token)
            if constant:
                digits = constant[3].replace("_", "")
                base = constant[2].lower()
                value = int(digits, {"b": 2, "h": 16, "d": 10}[base]) if not re.search("[xXzZ]", digits) else 0
                width = int(constant[1]) if constant[1] else len(digits) * (4 if base == "h" else 1)
                bits += [f"1'b{(value >> index) & 1}" for index in reversed(range(width))]
                continue
            select = re.fullmatch(r"([A-Za-z_][\w$]*)\s*\[\s*(\d+)\s*(?::\s*(\d+)\s*)?\]", token)
            if select and select[3] is not None:
                high, low = int(select[2]), int(select[3])
                step = -1 if high >= low else 1
                bits += [f"{select[1]}[{index}]" for index in range(high, low + step, step)]
            elif select:
                bits.append(f"{select[1]}[{int(select[2])}]")
            else:
                bits += self.bits(clean(token))
        return bits

    @staticmethod
    def _pins(text):
        pins = {}
        position = 0
        while True:
            start = text.find(".", position)
            if start < 0:
                break
            opening = text.index("(", start)
            pin = text[start + 1:opening].strip()
            depth = 1
            cursor = opening + 1
            while depth:
                character = text[cursor]
                if character == "\\":
                    while not text[cursor].isspace():
                        cursor += 1
                    continue
                depth += {"(": 1, ")": -1}.get(character, 0)
                cursor += 1
            pins[pin] = text[opening + 1:cursor - 1]
            position = cursor
        return pins

    def resolve(self):
        """Pin connections as bit lists, once every declaration is known."""
        self.loads = {}
        for instance in self.instances:
            for pin, text in list(instance.pins.items()):
                instance.pins[pin] = self._expression(text)
                for index, net in enumerate(instance.pins[pin]):
                    self.loads.setdefault(net, []).append((instance, pin, index))
        self.port_bits = {}
        for port, direction in self.ports.items():
            for index, net in enumerate(self.bits(port)):
                self.port_bits[net] = (port, index, direction)


class Instance:
    def __init__(self, master, name, pins):
        self.master = master
        self.name = name
        self.pins = pins


def clean(name):
    name = name.strip()
    return name if not name.startswith("\\") else "\\" + name[1:].split()[0]


def plain(name):
    """An instance name as the simulator prints it in a hierarchical path."""
    return name[1:] if name.startswith("\\") else name


def read_netlists(paths):
    found = {}
    for path in paths:
        text = gatesim.statements(path)
        for match in re.finditer(r"\bmodule\s+(\\?\S+?)\s*\(.*?\)\s*;(.*?)\bendmodule", text, re.S):
            found[match[1]] = Netlist(match[1], match[2])
    for netlist in found.values():
        netlist.resolve()
    return found


class Cells:
    """Pin directions and the kind of every library cell, from the simulation models."""

    def __init__(self, paths):
        self.ports = {}
        self.kind = {}
        declared = gatesim.modules(paths)
        for path in paths:
            text = gatesim.statements(path)
            for name, body in re.findall(r"\bmodule\s+(\S+?)\s*(\(.*?)\bendmodule", text, re.S):
                directions = {port: direction for port, (direction, _) in declared[name]["ports"].items()}
                self.ports[name] = directions
                inputs = [port for port, direction in directions.items() if direction == "input"]
                outputs = [port for port, direction in directions.items() if direction == "output"]
                if name == GATE_CELL:
                    self.kind[name] = "gate"
                elif name.startswith(MACRO_PREFIX):
                    self.kind[name] = "macro"
                elif re.search(r"posedge\s+CLK", body):
                    self.kind[name] = "flop"
                elif "GATE" in directions or "GATE_N" in directions:
                    self.kind[name] = "latch"
                elif len(inputs) == 1 and len(outputs) == 1:
                    self.kind[name] = "buffer"
                elif not outputs:
                    self.kind[name] = "load"
                else:
                    self.kind[name] = "logic"

    def output(self, master):
        return [port for port, direction in self.ports[master].items() if direction == "output"]


class Design:
    """The netlist hierarchy below a top module, with its clock paths and scan chains traced."""

    def __init__(self, netlists, top, cells):
        self.netlists = netlists
        self.top = top
        self.cells = cells
        self.problems = []
        self.gates = {}
        self.flops = {}
        self.macros = {}
        self.references = {}
        self.sites = {}
        self.drivers = {}
        self.macro_masters = {}
        self.inverted = []
        for path, instance in self.leaves(top, ()):
            kind = cells.kind.get(instance.master)
            if kind is None:
                self.problems.append(f"no model of {instance.master} ({self.name(path, instance)})")
            elif kind == "latch":
                self.problems.append(f"latch {self.name(path, instance)} ({instance.master}) is not handled")

    def leaves(self, module, path):
        for instance in self.netlists[module].instances:
            if instance.master in self.netlists:
                yield from self.leaves(instance.master, path + (instance,))
            else:
                yield path, instance

    @staticmethod
    def name(path, instance=None):
        parts = [plain(step.name) for step in path] + ([plain(instance.name)] if instance else [])
        return ".".join(parts)

    @staticmethod
    def reference(path, instance):
        """A hierarchical reference to an instance from the bench's instance of the level."""
        return ".".join(step.name + " " if step.name.startswith("\\") else step.name for step in path + (instance,))

    def module(self, path):
        return self.netlists[path[-1].master if path else self.top]

    def loads(self, netlist, net):
        """The instance pins that a net drives."""
        for instance, pin, index in netlist.loads.get(net, []):
            if instance.master in self.netlists:
                direction = self.netlists[instance.master].ports.get(pin)
            else:
                direction = self.cells.ports.get(instance.master, {}).get(pin)
            if direction == "input":
                yield instance, pin, index

    def trace_clock(self, root):
        """Every sink of a clock port, with the clock gates on its way from the port."""
        stack = [((), root, (), False)]
        seen = set()
        while stack:
            path, net, gates, inverted = stack.pop()
            if (path, net) in seen:
                continue
            seen.add((path, net))
            netlist = self.module(path)
            if path and net in netlist.port_bits and netlist.port_bits[net][2] == "output":
                self.problems.append(f"clock {root} leaves {self.name(path)} through {net}")
            for instance, pin, index in self.loads(netlist, net):
                where = self.name(path, instance)
                if instance.master in self.netlists:
                    child = self.netlists[instance.master]
                    stack.append((path + (instance,), child.bits(pin)[index], gates, inverted))
                    continue
                kind = self.cells.kind.get(instance.master)
                if kind in ("gate", "flop", "macro"):
                    self.references[where] = self.reference(path, instance)
                    self.sites[where] = (path, instance)
                if kind == "buffer":
                    inverts = "inv" in instance.master
                    for output in self.cells.output(instance.master):
                        stack.append((path, instance.pins[output][0], gates, inverted ^ inverts))
                elif kind == "load":
                    continue
                elif kind == "gate" and pin == "CLK":
                    self.gates[where] = {"gates": gates, "root": root, "inverted": inverted}
                    stack.append((path, instance.pins["GCLK"][0], gates + (where,), inverted))
                elif kind == "flop" and pin == "CLK":
                    self.flops[where] = gates
                elif kind == "macro" and pin in MACRO_CLOCKS:
                    self.macros.setdefault(where, {})[MACRO_CLOCKS[pin]] = gates
                    self.macro_masters[where] = instance.master
                else:
                    self.problems.append(f"clock {root} reaches pin {pin} of {where} ({instance.master})")
                    continue
                if inverted and kind in ("gate", "flop", "macro"):
                    self.inverted.append(where)

    def macro_ports(self, gate):
        """The macro ports that a gate clocks, where it clocks nothing else."""
        if any(gates and gates[-1] == gate for gates in self.flops.values()) or \
                any(entry["gates"] and entry["gates"][-1] == gate for entry in self.gates.values()):
            return []
        return [(macro, port) for macro, ports in self.macros.items() for port, gates in ports.items()
                if gates and gates[-1] == gate]

    def source(self, netlist, net):
        """The net at the head of the buffers and inverters that drive a net, and whether they invert it."""
        if netlist.name not in self.drivers:
            drivers = {}
            for instance in netlist.instances:
                if instance.master in self.cells.ports:
                    for pin in self.cells.output(instance.master):
                        for bit in instance.pins.get(pin, []):
                            drivers[bit] = instance
            self.drivers[netlist.name] = drivers
        inverted = False
        visited = set()
        while net not in visited:
            visited.add(net)
            driver = self.drivers[netlist.name].get(net)
            if driver is None or self.cells.kind.get(driver.master) != "buffer":
                break
            inverted ^= "inv" in driver.master
            net = next(bits[0] for pin, bits in driver.pins.items() if self.cells.ports[driver.master].get(pin) == "input")
        return net, inverted

    def enables_port(self, gate, macro, port):
        """Whether a gate's enable and a macro port's enable pin are one signal, through buffers and inverter pairs."""
        path, instance = self.sites[gate]
        macro_path, macro_instance = self.sites[macro]
        pin = {"write": "A_MEN", "read": "B_MEN"}[port]
        if macro_path != path:
            return False
        netlist = self.module(path)
        return self.source(netlist, instance.pins["GATE"][0]) == self.source(netlist, macro_instance.pins[pin][0])

    def chain(self, bit):
        """The scan flops of one chain, from a scan input bit to the scan output it reaches."""
        flops = []
        path, net = (), f"{SCAN_IN}[{bit}]"
        while True:
            found = []
            stack = [(path, net)]
            visited = set()
            while stack:
                path_here, net_here = stack.pop()
                if (path_here, net_here) in visited:
                    continue
                visited.add((path_here, net_here))
                netlist = self.module(path_here)
                port = netlist.port_bits.get(net_here)
                if port and port[2] == "output":
                    if path_here:
                        parent = path_here[-1]
                        stack.append((path_here[:-1], parent.pins[port[0]][port[1]]))
                    elif port[0] == SCAN_OUT:
                        found.append(("out", net_here))
                for instance, pin, index in self.loads(netlist, net_here):
                    if instance.master in self.netlists:
                        stack.append((path_here + (instance,), self.netlists[instance.master].bits(pin)[index]))
                    elif self.cells.kind.get(instance.master) == "buffer":
                        stack.append((path_here, instance.pins[self.cells.output(instance.master)[0]][0]))
                    elif self.cells.kind.get(instance.master) == "flop" and pin == "SCD":
                        found.append(("flop", path_here, instance))
            if len(found) != 1:
                raise gatesim.CannotRun(f"scan chain {bit} forks or stops after {len(flops)} flops "
                                        f"({', '.join(str(item[-1]) if item[0] == 'out' else self.name(*item[1:]) for item in found) or 'no load'})")
            if found[0][0] == "out":
                return flops, found[0][1]
            _, path, instance = found[0]
            flops.append(self.name(path, instance))
            net = instance.pins["Q"][0]


BENCH = """`timescale 1ns/1ps
module capture_bench;
  localparam int CHAINS = {chains};
  localparam int SHIFTS = {shifts};
  localparam int GATES = {gates};
  localparam int FLOPS = {flops};
  localparam int DEPTH = {depth};

  logic clock = 1'b0;
  logic scan_enable = 1'b1;
  logic [CHAINS-1:0] scan_bits = '0;
{inputs}
  {level} dut (
    {wired}
  );

  longint unsigned seed;
  int first;
  int last;
  int stride;
  int runs;
  int unexplained;
  int gate_depth [GATES];
  int owner [DEPTH * FLOPS];
  int gate_parent [GATES];
  bit gate_value [GATES];
  bit gate_sampled [GATES];
  bit gate_open [GATES];
  bit open_sampled [GATES];
  int held [GATES][2];
  int held_running [GATES][2];
  int first_seen [GATES][2];
  bit [FLOPS-1:0] golden;
  bit [FLOPS-1:0] captured;

  // xorshift64*, so that a reload of the same pattern repeats every bit
  function automatic longint unsigned draw(ref longint unsigned state);
    state ^= state >> 12;
    state ^= state << 25;
    state ^= state >> 27;
    return state * 64'h2545F4914F6CDD1D;
  endfunction

  // patterns take turns at the density of ones, so that wide ANDs and ORs of flops also switch
  function automatic longint unsigned weighted(ref longint unsigned state, int number);
    longint unsigned bits = draw(state);
    case (number % 8)
      1: repeat (2) bits &= draw(state);
      3: repeat (2) bits |= draw(state);
      5: repeat (4) bits &= draw(state);
      7: repeat (4) bits |= draw(state);
      default: ;
    endcase
    return bits;
  endfunction

  function automatic longint unsigned seed_of(longint unsigned base, int number);
    longint unsigned mixed = base + 64'h9E3779B97F4A7C15 * longint'(number + 1);
    mixed = (mixed ^ (mixed >> 30)) * 64'hBF58476D1CE4E5B9;
    mixed = (mixed ^ (mixed >> 27)) * 64'h94D049BB133111EB;
    mixed = mixed ^ (mixed >> 31);
    return mixed == 0 ? 64'h1 : mixed;
  endfunction

  // a difference after a flipped capture, put down to the flipped gate above it
  function automatic void differ(int gate, int number, int depth, string where);
    int value;
    if (gate < 0) begin
      unexplained++;
      if (unexplained <= 20) $display("UNEXPLAINED %0d %0d %s", number, depth, where);
      return;
    end
    value = gate_value[gate] ? 0 : 1;
    if (first_seen[gate][value] < 0) first_seen[gate][value] = number;
  endfunction

  function automatic bit running(int gate);
    for (int above = gate_parent[gate]; above >= 0; above = gate_parent[above])
      if (!gate_open[above]) return 0;
    return 1;
  endfunction

  // flipped captures only for a depth with a gate that can still show something new, which needs its clock running
  function automatic bit worth(int depth);
    for (int gate = 0; gate < GATES; gate++)
      if (gate_depth[gate] == depth && first_seen[gate][gate_value[gate] ? 0 : 1] < 0 && running(gate)) return 1;
    return 0;
  endfunction

  task automatic flip(int depth, bit value);
    case (depth)
{flips}
      default: ;
    endcase
  endtask

  function automatic void sample_gates();
{gate_samples}
  endfunction

  function automatic void sample_flops();
{flop_samples}
  endfunction

  // the macros' arrays and read registers are set after the load, since the ports also run during the shift
  task automatic fill_macros(longint unsigned base);
{fills}
  endtask

{macro_copies}
  function automatic void keep_macros();
{keeps}
  endfunction

  function automatic void compare_macros(int number, int depth);
    bit written;
{compares}
  endfunction

  task automatic run(int number, int depth);
    longint unsigned state = seed_of(seed, number);
    longint unsigned contents;
{drive}
    contents = draw(state);
    scan_enable = 1'b1;
    for (int cycle = 0; cycle < SHIFTS; cycle++) begin
      scan_bits = CHAINS'(weighted(state, number));
      #{half} clock = 1'b1;
      #{half} clock = 1'b0;
    end
    fill_macros(contents);
    scan_enable = 1'b0;
    if (depth >= 0) flip(depth, 1'b1);
    #{half};
    sample_gates();
    if (depth < 0) begin
      gate_value = gate_sampled;
      gate_open = open_sampled;
      for (int gate = 0; gate < GATES; gate++) begin
        held[gate][gate_value[gate]]++;
        if (running(gate)) held_running[gate][gate_value[gate]]++;
      end
    end else if (gate_sampled != gate_value) differ(-1, number, depth, "gate enables before the edge");
    clock = 1'b1;
    #{half};
    sample_flops();
    if (depth < 0) begin
      golden = captured;
      keep_macros();
    end else begin
      if (captured != golden)
        for (int index = 0; index < FLOPS; index++)
          if (captured[index] != golden[index]) differ(owner[depth * FLOPS + index], number, depth, $sformatf("flop %0d", index));
      compare_macros(number, depth);
      flip(depth, 1'b0);
    end
    clock = 1'b0;
    #{half};
  endtask

  initial begin
    string tables;
    if (!$value$plusargs("seed=%d", seed) || !$value$plusargs("first=%d", first) || !$value$plusargs("last=%d", last) ||
        !$value$plusargs("stride=%d", stride) || !$value$plusargs("tables=%s", tables)) $fatal(1, "missing plusargs");
    $readmemh({{tables, "/depths.hex"}}, gate_depth);
    $readmemh({{tables, "/owners.hex"}}, owner);
    $readmemh({{tables, "/parents.hex"}}, gate_parent);
    foreach (first_seen[gate]) first_seen[gate] = '{{-1, -1}};
    for (int number = first; number < last; number += stride) begin
      run(number, -1);
      runs++;
      for (int depth = 0; depth < DEPTH; depth++)
        if (worth(depth)) begin
          run(number, depth);
          runs++;
        end
      $display("PATTERN %0d", number);
    end
    for (int gate = 0; gate < GATES; gate++)
      for (int value = 0; value < 2; value++)
        if (first_seen[gate][value] >= 0) $display("SEEN %0d %0d %0d", gate, value, first_seen[gate][value]);
    for (int gate = 0; gate < GATES; gate++)
      for (int value = 0; value < 2; value++)
        if (held[gate][value] > 0) $display("HELD %0d %0d %0d %0d", gate, value, held[gate][value], held_running[gate][value]);
    $display("RUNS %0d", runs);
    $display("UNEXPLAINED_TOTAL %0d", unexplained);
    $display("DONE");
    $finish;
  end
endmodule
"""

GATE_FLIP = "  reg capture_flip = 1'b0;\n"


def gate_model():
    """The clock gate's model with an internal flip of its enable, which the bench sets per gate."""
    text = gatesim.CLOCK_GATE_MODEL.read_text()
    latch = "enable = GATE | SCE;"
    header = re.search(rf"\bmodule\s+{GATE_CELL}\b[^;]*;", text)
    if text.count(latch) != 1 or not header:
        raise gatesim.CannotRun(f"{gatesim.CLOCK_GATE_MODEL} no longer holds the module header and '{latch}' once")
    text = text.replace(latch, "enable = (GATE ^ capture_flip) | SCE;")
    return text[:header.end()] + "\n" + GATE_FLIP + text[header.end():]


def bench(level, ports, design, gates, flops, macros, chains, shifts, depth):
    settings = LEVELS[level]
    inputs = []
    drive = []
    wired = []
    for name, (direction, width) in ports.items():
        if direction == "output":
            wired.append(f".{name}()")
        elif name in settings["clocks"]:
            wired.append(f".{name}(clock)")
        elif name in settings["resets"] or name == TEST_MODE:
            wired.append(f".{name}({width}'b{'1' * width})")
        elif name == SCAN_ENABLE:
            wired.append(f".{name}(scan_enable)")
        elif name == SCAN_IN:
            wired.append(f".{name}(scan_bits)")
        else:
            inputs.append(f"  logic [{width - 1}:0] drive_{name};")
            wired.append(f".{name}(drive_{name})")
            for low in range(0, width, 64):
                high = min(width, low + 64) - 1
                drive.append(f"    drive_{name}[{high}:{low}] = {high - low + 1}'(weighted(state, number));")

    number = {gate: index for index, gate in enumerate(gates)}
    flips = []
    for level_here in range(depth):
        lines = [f"        dut.{design.references[gate]}.capture_flip = value;" for gate in gates
                 if len(design.gates[gate]["gates"]) == level_here]
        flips.append(f"      {level_here}: begin\n" + "\n".join(lines) + "\n      end")
    gate_samples = [f"    gate_sampled[{index}] = dut.{design.references[gate]}.GATE;\n"
                    f"    open_sampled[{index}] = dut.{design.references[gate]}.enable;" for index, gate in enumerate(gates)]
    flop_samples = [f"    captured[{index}] = dut.{design.references[flop]}.Q;" for index, flop in enumerate(flops)]

    fills, copies, keeps, compares = [], [], [], []
    for index, macro in enumerate(macros):
        size = re.search(r"_(\d+)x(\d+)_", design.macro_masters[macro])
        words, width = int(size[1]), int(size[2])
        core = f"dut.{design.references[macro]}.{MACRO_CORE}"
        owners = {port: [number[gates_above[level_here]] if level_here < len(gates_above) else -1 for level_here in range(depth)]
                  for port, gates_above in design.macros[macro].items()}
        fills.append(f"""    begin
      longint unsigned state = seed_of(base, {index});
      for (int address = 0; address < {words}; address++) {core}.mem_arr[address] <= {width}'(draw(state));
      {core}.dr_a_r <= {width}'(draw(state));
      {core}.dr_b_r <= {width}'(draw(state));
    end""")
        copies.append(f"""  logic [{width - 1}:0] kept_{index}_array [{words}];
  logic [{width - 1}:0] kept_{index}_a;
  logic [{width - 1}:0] kept_{index}_b;
  int write_{index} [DEPTH] = '{{{", ".join(map(str, owners.get("write", [-1] * depth)))}}};
  int read_{index} [DEPTH] = '{{{", ".join(map(str, owners.get("read", [-1] * depth)))}}};
""")
        keeps.append(f"""    for (int address = 0; address < {words}; address++) kept_{index}_array[address] = {core}.mem_arr[address];
    kept_{index}_a = {core}.dr_a_r;
    kept_{index}_b = {core}.dr_b_r;""")
        compares.append(f"""    written = {core}.dr_a_r != kept_{index}_a;
    for (int address = 0; address < {words}; address++) if ({core}.mem_arr[address] != kept_{index}_array[address]) written = 1;
    if (written) differ(write_{index}[depth], number, depth, "{macro} port A");
    if ({core}.dr_b_r != kept_{index}_b) differ(read_{index}[depth], number, depth, "{macro} port B");""")

    return BENCH.format(chains=chains, shifts=shifts, gates=len(gates), flops=len(flops), depth=depth,
                        inputs="\n".join(inputs) + "\n", level=level, wired=",\n    ".join(wired),
                        drive="\n".join(drive), half=f"{SHIFT_PERIOD_NS / 2:g}", flips="\n".join(flips),
                        gate_samples="\n".join(gate_samples), flop_samples="\n".join(flop_samples),
                        fills="\n".join(fills), macro_copies="\n".join(copies), keeps="\n".join(keeps),
                        compares="\n".join(compares))


def tables(design, gates, flops, depth, folder):
    number = {gate: index for index, gate in enumerate(gates)}
    depths = [f"{len(design.gates[gate]['gates']):08x}" for gate in gates]
    owners = []
    for level_here in range(depth):
        for flop in flops:
            above = design.flops[flop]
            owners.append(f"{number[above[level_here]]:08x}" if level_here < len(above) else "ffffffff")
    parents = [f"{number[design.gates[gate]['gates'][-1]]:08x}" if design.gates[gate]["gates"] else "ffffffff"
               for gate in gates]
    (folder / "depths.hex").write_text("\n".join(depths) + "\n")
    (folder / "parents.hex").write_text("\n".join(parents) + "\n")
    (folder / "owners.hex").write_text("\n".join(owners) + "\n")


def read_log(path, patterns):
    """What one simulation found: first sightings, enable values in the plain runs, runs and stray differences."""
    found = {"seen": {}, "held": {}, "unexplained": [], "runs": None, "total": None}
    done = set()
    finished = False
    for line in pathlib.Path(path).read_text(errors="replace").splitlines():
        fields = line.split()
        if not fields:
            continue
        key = fields[0]
        if key == "PATTERN" and len(fields) == 2:
            done.add(int(fields[1]))
        elif key == "SEEN" and len(fields) == 4:
            found["seen"][(int(fields[1]), int(fields[2]))] = int(fields[3])
        elif key == "HELD" and len(fields) == 5:
            found["held"][(int(fields[1]), int(fields[2]))] = (int(fields[3]), int(fields[4]))
        elif key == "RUNS" and len(fields) == 2:
            found["runs"] = int(fields[1])
        elif key == "UNEXPLAINED" and len(fields) >= 4:
            found["unexplained"].append(fields[1:])
        elif key == "UNEXPLAINED_TOTAL" and len(fields) == 2:
            found["total"] = int(fields[1])
        elif key == "DONE" and len(fields) == 1:
            finished = True
        elif line.startswith("- "):
            continue
        else:
            raise gatesim.CannotRun(f"cannot read the line '{line.strip()[:100]}' in {path}")
    if done != set(patterns) or found["runs"] is None or found["total"] is None or not finished:
        raise gatesim.CannotRun(f"{path}: the simulation stopped after {len(done)} of {len(patterns)} patterns")
    return found


def simulate(binary, out, seed, first, last, threads):
    """One round of patterns, shared out over parallel single-threaded simulations."""
    jobs = []
    for shard in range(threads):
        patterns = list(range(first + shard, last, threads))
        if not patterns:
            continue
        log = out / f"run_{first:05d}_{shard}.log"
        stream = open(log, "w")
        process = subprocess.Popen([str(binary), "+verilator+rand+reset+2", "+verilator+seed+7", f"+tables={out}",
                                    f"+seed={seed}", f"+first={first + shard}", f"+last={last}", f"+stride={threads}"],
                                   stdout=stream, stderr=subprocess.STDOUT)
        jobs.append((process, stream, log, patterns))
    results = []
    failures = []
    for process, stream, log, patterns in jobs:
        try:
            status = process.wait(timeout=SIMULATION_TIMEOUT_S)
        except subprocess.TimeoutExpired:
            process.kill()
            process.wait()
            status = "a time-out"
        stream.close()
        if status != 0:
            failures.append(f"the simulation of {log.name} ended with {status}; see {log}")
        else:
            results.append((log, patterns))
    if failures:
        raise gatesim.CannotRun("\n  ".join(failures))
    return results


DESCRIPTION = """Scan capture test of every clock gate in a level's final netlist, with the netlists of its blocks below it.

Each pattern loads the chains with scan_en and test_mode high and the resets inactive, shifting at 40 ns, sets every
macro's array and read registers from the pattern's seed, drops scan_en and pulses one capture edge on every clock of
the level together. The captured flops and the macros' arrays and read registers are compared with runs of the same
pattern in which the enable pin (GATE) of clock gates is flipped in front of the edge. A flipped gate is forced to the
value it did not have in the plain run. Forcing a gate to the value it had leaves the run unchanged, so that case can
never show a difference and is not simulated. A gate is seen at a value when forcing it to that value changes some
captured state below it.

Gates are flipped together, one nesting depth per run. After one edge a forced run differs from the plain run only in
the state clocked through a forced gate, because every data input is computed from the loaded state, which both runs
share. Gates of one depth never sit on each other's clock path, so each difference has exactly one flipped gate above
it, and flipping them together shows what flipping each alone would show. A difference below no flipped gate fails the
test. The run of a depth is left out when none of its gates can add a sighting, because each was already seen at the
value it would be forced to or has a gate above it that is closed in the plain run.

Every run reloads the chains from the pattern's seed, so all runs of a pattern start from the same state. The macros
are set after the load because their ports also run while the chains shift. Every other pattern loads ones at a
density of 1/2, and those between take turns at 1/8, 7/8, 1/32 and 31/32, so that wide ANDs and ORs also switch.

The scan shift simulation already shows that every scan flop shifts in and out, so the captured flops are read
directly in the simulation rather than unloaded through the chains for every fault."""

SIMULATION_TIMEOUT_S = 7200


def main():
    parser = argparse.ArgumentParser(description=DESCRIPTION, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("level", choices=sorted(LEVELS))
    parser.add_argument("netlists", metavar="NETLIST", nargs="+", help="the level's netlist, then those of its blocks")
    parser.add_argument("--out", help="work folder (default build/targets/capture/LEVEL)")
    parser.add_argument("--expect-none", action="store_true",
                        help="pass only if no gate shows a difference at either value (gates held open in capture)")
    parser.add_argument("--patterns", type=int, default=2048, help="most patterns to load (default 2048)")
    parser.add_argument("--round", type=int, default=256, help="patterns between coverage checks (default 256)")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    suffix = "_none" if args.expect_none else ""
    out = pathlib.Path(args.out or gatesim.ROOT / "build/targets/capture" / (args.level + suffix)).resolve()
    out.mkdir(parents=True, exist_ok=True)
    threads = gatesim.THREADS
    start = time.time()

    try:
        netlists = [pathlib.Path(path).resolve() for path in args.netlists]
        models = gatesim.cell_models(gatesim.ROOT / "build/targets/cells")
        cells = Cells([models, gatesim.CLOCK_GATE_MODEL, *gatesim.SRAM_MODELS])
        found = read_netlists(netlists)
        if args.level not in found:
            raise gatesim.CannotRun(f"no module {args.level} in {', '.join(map(str, netlists))}")
        declared = gatesim.modules(netlists)
        ports = declared[args.level]["ports"]
        settings = LEVELS[args.level]
        missing = [name for name in settings["clocks"] + settings["resets"] + [SCAN_ENABLE, TEST_MODE, SCAN_IN, SCAN_OUT]
                   if name not in ports]
        if missing:
            raise gatesim.CannotRun(f"{args.level} lacks the ports {', '.join(missing)}")
        chains = ports[SCAN_IN][1]
        if chains > 64:
            raise gatesim.CannotRun(f"{chains} chains, where the bench drives at most 64")

        # gates and flops in the netlist text, every copy of a block counted
        present = gatesim.count_cells(declared, args.level, {GATE_CELL})
        flop_cells = {name for name, kind in cells.kind.items() if kind == "flop"}
        flops_present = gatesim.count_cells(declared, args.level, flop_cells)
        blocks = {plain(instance.name): instance.master for instance in found[args.level].instances
                  if instance.master in found}

        # clock paths and chains
        design = Design(found, args.level, cells)
        for clock in settings["clocks"]:
            design.trace_clock(clock)
        problems = list(design.problems)
        if design.inverted:
            problems.append(f"{len(design.inverted)} clock pins take the inverted clock, such as {design.inverted[0]}")
        if not present:
            problems.append(f"no {GATE_CELL} in the netlists")
        if len(design.gates) != present:
            problems.append(f"the clock ports reach {len(design.gates)} of the {present} clock gates in the netlists")
        if len(design.flops) != flops_present:
            problems.append(f"the clock ports reach {len(design.flops)} of the {flops_present} flops in the netlists")
        lengths = []
        chained = set()
        for bit in range(chains):
            flops, end = design.chain(bit)
            if end != f"{SCAN_OUT}[{bit}]":
                problems.append(f"chain {bit} ends at {end}")
            lengths.append(len(flops))
            chained.update(flops)
        if chained != set(design.flops):
            problems.append(f"the chains hold {len(chained)} flops, the clock ports reach {len(design.flops)}")
        if problems:
            raise gatesim.CannotRun("\n  ".join(problems))
        order = sorted(design.gates)
        flops = sorted(design.flops)
        macros = sorted(design.macros)
        depth = 1 + max(len(entry["gates"]) for entry in design.gates.values())
        shifts = max(lengths)

        # the bench, its tables and the clock gate model with its flip
        (out / "capture_bench.sv").write_text(bench(args.level, ports, design, order, flops, macros, chains, shifts, depth))
        (out / "gate_flip.v").write_text(gate_model())
        tables(design, order, flops, depth, out)
        files = [models, out / "gate_flip.v", *gatesim.SRAM_MODELS, *netlists, out / "capture_bench.sv"]
        # flattened, the top simulates about 1.5 times faster
        binary = gatesim.verilate(files, out / "obj", out / "build.log", top="capture_bench", extra=["--flatten"])
        built = time.time()

        # rounds of patterns until every gate is seen at both values, or the cap
        first_seen = {}
        held = {}
        runs = 0
        unexplained = []
        unexplained_total = 0
        loaded = 0
        while loaded < args.patterns:
            last = min(args.patterns, loaded + args.round)
            for log, patterns in simulate(binary, out, args.seed, loaded, last, threads):
                found_here = read_log(log, patterns)
                for key, number in found_here["seen"].items():
                    first_seen[key] = min(number, first_seen.get(key, number))
                for key, (count, running) in found_here["held"].items():
                    before = held.get(key, (0, 0))
                    held[key] = (before[0] + count, before[1] + running)
                runs += found_here["runs"]
                unexplained_total += found_here["total"]
                unexplained += found_here["unexplained"]
            loaded = last
            if args.expect_none and first_seen:
                break
            if not args.expect_none and len(first_seen) == 2 * len(order):
                break
    except gatesim.CannotRun as error:
        print(f"FAIL capture {args.level}: {error}")
        return 1
    finished = time.time()

    # the figures
    instances = {}
    for gate in order:
        block = gate.split(".", 1)[0]
        instances.setdefault(block if block in blocks else "top" if blocks else args.level, []).append(gate)
    split = ", ".join(f"{name} {len(gates)}" for name, gates in instances.items())
    print(f"{args.level}: {present} clock gates in the netlists ({split}), {len(design.flops)} scan flops "
          f"in {chains} chains (longest {shifts}), {len(design.macros)} macros")
    nesting = [sum(1 for entry in design.gates.values() if len(entry["gates"]) == level) for level in range(depth)]
    print(f"nesting: {', '.join(f'{count} gates at depth {level}' for level, count in enumerate(nesting))}, "
          f"flipped together one depth per run, since a difference after one edge lies below a flipped gate only")
    print(f"capture: one edge on {', '.join(settings['clocks'])} together, scan_en low, test_mode high, and every run "
          f"reloads the chains and sets the macros from the pattern's seed")
    print(f"patterns: {loaded} loaded (seed {args.seed}, cap {args.patterns}), last new sighting in pattern "
          f"{max(first_seen.values()) if first_seen else 'none'}; {runs} captures on {threads} threads")
    print(f"time: {built - start:.0f} s to build, {finished - built:.0f} s to simulate")
    seen_at = [{gate for index, gate in enumerate(order) if (index, value) in first_seen} for value in (0, 1)]
    print(f"gates seen at 0: {len(seen_at[0])} of {present}, at 1: {len(seen_at[1])} of {present}")
    for name, gates in instances.items():
        print(f"  {name}: at 0 {sum(gate in seen_at[0] for gate in gates)} of {len(gates)}, "
              f"at 1 {sum(gate in seen_at[1] for gate in gates)} of {len(gates)}")
    if unexplained_total:
        print(f"differences below no flipped gate: {unexplained_total}")
        for number, level, *where in unexplained[:20]:
            if where[0] == "flop":
                where = [flops[int(where[1])]]
            print(f"  pattern {number} depth {level}: {' '.join(where)}")

    failed = unexplained_total > 0
    if args.expect_none:
        shown = len(seen_at[0] | seen_at[1])
        for value in (0, 1):
            print(f"not seen at {value}: {present - len(seen_at[value])}" + (" (every gate)" if not seen_at[value] else ""))
            for gate in sorted(seen_at[value]):
                print(f"  seen at {value}: {gate}")
        failed = failed or shown > 0
        verdict = "FAIL" if failed else "PASS"
        print(f"{verdict} capture {args.level}: {shown} of {present} gates show a difference at either value "
              f"in {loaded} patterns, where none may")
    else:
        for value in (0, 1):
            missed = [gate for gate in order if gate not in seen_at[value]]
            print(f"not seen at {value}: {len(missed)}")
            for gate in missed:
                print(f"  {gate}: {note(design, gate, value, held.get((order.index(gate), 1 - value), (0, 0)))}")
            failed = failed or bool(missed)
        verdict = "FAIL" if failed else "PASS"
        print(f"{verdict} capture {args.level}: {len(seen_at[0])} of {present} gates seen at 0, "
              f"{len(seen_at[1])} of {present} at 1, in {loaded} patterns")
    return 1 if failed else 0


def note(design, gate, value, held):
    """What the plain runs showed of a gate that no flip showed at a value."""
    other = 1 - value
    count, running = held
    if count == 0:
        return f"enable never at {other} in a plain capture"
    if running == 0:
        return f"enable at {other} in {count} plain captures, each time behind a closed gate above it"
    text = f"enable at {other} with its clock running in {running} plain captures, and no state below it changed"
    ports = design.macro_ports(gate)
    if value == 1 and ports and all(design.enables_port(gate, macro, port) for macro, port in ports):
        text += (f"; it clocks only the {' and '.join(sorted({port for _, port in ports}))} port of "
                 f"{len({macro for macro, _ in ports})} macros, whose enable pin hangs on this gate's enable net")
    return text


if __name__ == "__main__":
    sys.exit(main())
