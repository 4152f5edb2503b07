#!/usr/bin/env python3
import argparse
import hashlib
import json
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
        self.flop_roots = {}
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
                    self.flop_roots[where] = root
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
  localparam int CLOCKS = {clocks};
  localparam int EDGES = {edges};
  localparam int PATTERNS = {patterns};
  localparam int OVERRIDES = {overrides};
  localparam int SEQUENTIAL = {sequential};
  localparam int LISTED = {listed};
  localparam int SEGMENT = {segment};
  localparam int HEADS = {heads};

  logic [CLOCKS-1:0] clocks = '0;
  logic scan_enable = 1'b1;
  logic [CHAINS-1:0] scan_bits = '0;
  logic [HEADS-1:0] head_bits;
{inputs}
  {level} dut (
    {wired}
  );

  longint unsigned seed;
  int runs;
  int unexplained;
  int unknown_flips;
  int gate_depth [GATES];
  int gate_clock [GATES];
  int gate_parent [GATES];
  int owner [DEPTH * FLOPS];
  int sequential_gate [SEQUENTIAL];
  int program_length [PATTERNS];
  int serial [PATTERNS];
  int program_clock [PATTERNS * EDGES];
  int override_first [PATTERNS];
  int override_count [PATTERNS];
  int override_cycle [OVERRIDES];
  int override_chain [OVERRIDES];
  int override_value [OVERRIDES];
  int listed [LISTED];
  int wanted [GATES];
  int skipped;
  int chain_flop [CHAINS * SHIFTS];
  int head_chain [HEADS];
  int head_start [HEADS];
  logic gate_value [GATES];
  logic gate_sampled [GATES];
  logic gate_open [GATES];
  logic open_sampled [GATES];
  int first_seen [GATES][2];
  int held [GATES][2];
  logic [FLOPS-1:0] loaded;
  logic [CHAINS-1:0] words [SHIFTS];
  logic [FLOPS-1:0] golden;
  logic [FLOPS-1:0] captured;

  // xorshift64*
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

  function automatic void seen(int gate, int number);
    int value = gate_value[gate] ? 0 : 1;
    if (first_seen[gate][value] < 0) first_seen[gate][value] = number;
  endfunction

  function automatic bit running(int gate);
    for (int above = gate_parent[gate]; above >= 0; above = gate_parent[above])
      if (gate_open[above] !== 1'b1) return 0;
    return 1;
  endfunction

  // a flip can show something new only on the pulsed clock, from a known enable, below open gates
  function automatic bit promising(int gate, int clock);
    int value;
    if (gate_clock[gate] != clock || $isunknown(gate_value[gate])) return 0;
    value = gate_value[gate] ? 0 : 1;
    if (first_seen[gate][value] >= 0 || !wanted[gate][value]) return 0;
    return running(gate);
  endfunction

  // a sequence is applied only while some macro port gate is neither seen nor proved at a value
  function automatic bit sequence_needed();
    for (int index = 0; index < SEQUENTIAL; index++) begin
      int gate = sequential_gate[index];
      if (gate >= 0)
        for (int value = 0; value < 2; value++)
          if (wanted[gate][value] && first_seen[gate][value] < 0) return 1;
    end
    return 0;
  endfunction

  function automatic bit worth(int depth, int clock);
    for (int gate = 0; gate < GATES; gate++)
      if (gate_depth[gate] == depth && promising(gate, clock)) return 1;
    return 0;
  endfunction

  task automatic flip_depth(int depth, bit value);
    case (depth)
{flips}
      default: ;
    endcase
  endtask

  task automatic flip_gate(int index, bit value);
    case (index)
{gate_flips}
      default: ;
    endcase
  endtask

  function automatic void sample_gates();
{gate_samples}
  endfunction

  function automatic void sample_flops();
{flop_samples}
  endfunction

  // a reload cuts the chains into segments by forcing the next state of each segment's first flop
  task automatic force_heads();
{head_forces}
  endtask

  task automatic release_heads();
{head_releases}
  endtask

{macro_state}
  task automatic keep(int slot);
{keeps}
  endtask

  task automatic restore(int slot);
{restores}
  endtask

  task automatic forget();
{forgets}
  endtask

{monitors}
  // the shift data of a pattern, cycle by cycle, with the targeted flops set
  task automatic shift_data(int number, ref longint unsigned state);
    int next = override_first[number];
    int last = next + override_count[number];
    for (int cycle = 0; cycle < SHIFTS; cycle++) begin
      words[cycle] = CHAINS'(weighted(state, number));
      while (next < last && override_cycle[next] == cycle) begin
        words[cycle][override_chain[next]] = override_value[next][0];
        next++;
      end
    end
  endtask

  // serial load with every clock pulsing, as the tester shifts
  task automatic serial_load();
    scan_enable = 1'b1;
    for (int cycle = 0; cycle < SHIFTS; cycle++) begin
      scan_bits = words[cycle];
      #{half} clocks = '1;
      #{half} clocks = '0;
    end
  endtask

  // the flops as the serial load leaves them, with the macros' contents made unknown
  task automatic fast_load();
    logic [FLOPS-1:0] bits;
    for (int chain = 0; chain < CHAINS; chain++)
      for (int position = 0; position < SHIFTS; position++) begin
        int index = chain_flop[chain * SHIFTS + position];
        if (index >= 0) bits[index] = words[SHIFTS - 1 - position][chain];
      end
    reload(bits);
    forget();
  endtask

  task automatic reload(logic [FLOPS-1:0] bits);
    scan_enable = 1'b1;
    force_heads();
    for (int cycle = 0; cycle < SEGMENT; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        int index = chain_flop[chain * SHIFTS + SEGMENT - 1 - cycle];
        scan_bits[chain] = index >= 0 ? bits[index] : 1'b0;
      end
      for (int head = 0; head < HEADS; head++) begin
        int position = head_start[head] + SEGMENT - 1 - cycle;
        int index = position < SHIFTS ? chain_flop[head_chain[head] * SHIFTS + position] : -1;
        head_bits[head] = index >= 0 ? bits[index] : 1'b0;
      end
      #{half} clocks = '1;
      #{half} clocks = '0;
    end
    release_heads();
  endtask

  // one edge of one clock at a time; a flip holds over the first edge only
  task automatic capture(int number, int mode, int which);
    scan_enable = 1'b0;
    if (mode == 1) flip_depth(which, 1'b1);
    if (mode == 2) flip_gate(which, 1'b1);
    #{quarter};
    sample_gates();
    #{quarter};
    for (int edge_number = 0; edge_number < program_length[number]; edge_number++) begin
      int clock = program_clock[number * EDGES + edge_number];
      clocks[clock] = 1'b1;
      #{quarter};
      if (edge_number == 0 && mode == 1) flip_depth(which, 1'b0);
      if (edge_number == 0 && mode == 2) flip_gate(which, 1'b0);
      #{quarter};
      if (edge_number == program_length[number] - 1) sample_flops();
      clocks[clock] = 1'b0;
      #{half};
    end
  endtask

  // a difference counts only where both runs captured a known value
  function automatic void compare_depth(int number, int depth);
    for (int index = 0; index < FLOPS; index++)
      if (!$isunknown(captured[index]) && !$isunknown(golden[index]) && captured[index] != golden[index]) begin
        int gate = owner[depth * FLOPS + index];
        if (gate < 0) begin
          unexplained++;
          if (unexplained <= 20) $display("UNEXPLAINED %0d %0d flop %0d", number, depth, index);
        end else seen(gate, number);
      end
  endfunction

  function automatic void compare_gate(int number, int gate);
    for (int index = 0; index < FLOPS; index++)
      if (!$isunknown(captured[index]) && !$isunknown(golden[index]) && captured[index] != golden[index]) begin
        seen(gate, number);
        return;
      end
  endfunction

  task automatic apply(int number);
    longint unsigned state = seed_of(seed, number);
    logic [FLOPS-1:0] response;
    int clock = program_clock[number * EDGES];
    if (program_length[number] > 1 && !sequence_needed()) begin
      skipped++;
      $display("PATTERN %0d", number);
      return;
    end
{drive}
    case (number)
{input_overrides}
      default: ;
    endcase

    // the plain run, which the next pattern continues from
    shift_data(number, state);
    if (program_length[number] == 1 && !serial[number]) fast_load();
    else serial_load();
    sample_flops();
    loaded = captured;
    keep(0);
    capture(number, 0, -1);
    golden = captured;
    response = captured;
    gate_value = gate_sampled;
    gate_open = open_sampled;
    keep(1);
    runs++;
    for (int gate = 0; gate < GATES; gate++)
      if (gate_clock[gate] == clock && !$isunknown(gate_value[gate]) && running(gate)) held[gate][gate_value[gate]]++;

    // flipped runs from the same loaded state and macro contents
    if (program_length[number] == 1) begin
      for (int depth = 0; depth < DEPTH; depth++)
        if (worth(depth, clock)) begin
          reload(loaded);
          restore(0);
          capture(number, 1, depth);
          for (int gate = 0; gate < GATES; gate++)
            if (gate_sampled[gate] !== gate_value[gate]) unknown_flips++;
          compare_depth(number, depth);
          runs++;
        end
    end else begin
      for (int index = 0; index < SEQUENTIAL; index++)
        if (sequential_gate[index] >= 0 && promising(sequential_gate[index], clock)) begin
          reload(loaded);
          restore(0);
          capture(number, 2, index);
          compare_gate(number, sequential_gate[index]);
          runs++;
        end
    end
    reload(response);
    restore(1);
    $display("PATTERN %0d", number);
  endtask

  initial begin
    string tables;
    string list;
    if (!$value$plusargs("seed=%d", seed) || !$value$plusargs("tables=%s", tables) ||
        !$value$plusargs("list=%s", list)) $fatal(1, "missing plusargs");
    $readmemh({{tables, "/depths.hex"}}, gate_depth);
    $readmemh({{tables, "/clocks.hex"}}, gate_clock);
    $readmemh({{tables, "/parents.hex"}}, gate_parent);
    $readmemh({{tables, "/owners.hex"}}, owner);
    $readmemh({{tables, "/sequential.hex"}}, sequential_gate);
    $readmemh({{tables, "/lengths.hex"}}, program_length);
    $readmemh({{tables, "/serial.hex"}}, serial);
    $readmemh({{tables, "/programs.hex"}}, program_clock);
    $readmemh({{tables, "/override_first.hex"}}, override_first);
    $readmemh({{tables, "/override_count.hex"}}, override_count);
    $readmemh({{tables, "/override_cycle.hex"}}, override_cycle);
    $readmemh({{tables, "/override_chain.hex"}}, override_chain);
    $readmemh({{tables, "/override_value.hex"}}, override_value);
    $readmemh(list, listed);
    $readmemh({{tables, "/chain_flops.hex"}}, chain_flop);
    $readmemh({{tables, "/wanted.hex"}}, wanted);
    $readmemh({{tables, "/head_chains.hex"}}, head_chain);
    $readmemh({{tables, "/head_starts.hex"}}, head_start);
    foreach (first_seen[gate]) first_seen[gate] = '{{-1, -1}};
    foreach (listed[index]) if (listed[index] >= 0) apply(listed[index]);
    for (int gate = 0; gate < GATES; gate++)
      for (int value = 0; value < 2; value++)
        if (first_seen[gate][value] >= 0) $display("SEEN %0d %0d %0d", gate, value, first_seen[gate][value]);
    for (int gate = 0; gate < GATES; gate++)
      for (int value = 0; value < 2; value++)
        if (held[gate][value] > 0) $display("HELD %0d %0d %0d", gate, value, held[gate][value]);
    $display("RUNS %0d", runs);
    $display("SKIPPED %0d", skipped);
    $display("UNKNOWN_FLIPS %0d", unknown_flips);
    $display("UNEXPLAINED_TOTAL %0d", unexplained);
    $display("DONE");
    $finish;
  end
endmodule
"""

GATE_FLIP = "  reg capture_flip = 1'b0;\n"
FLOP_NEXT_STATE = "int_fwire_d"
SEGMENT = 64


def kit_cells(folder):
    """A run-time copy of the kit's cell models without its clock gate, whose latch primitive simulated four to five
    times slower than the project's model of the same function."""
    udp, cells = gatesim.kit_cell_models()
    text = cells.read_text()
    model = re.compile(rf"\bmodule\s+{GATE_CELL}\b.*?\bendmodule\b", re.S)
    if len(model.findall(text)) != 1:
        raise gatesim.CannotRun(f"{cells} does not hold the module {GATE_CELL} once")
    copy = pathlib.Path(folder) / "kit_cells.v"
    copy.write_text(model.sub("", text))
    return [udp, copy]


def gate_model():
    """The clock gate's model with an internal flip of its enable, which the bench sets per gate."""
    text = gatesim.CLOCK_GATE_MODEL.read_text()
    latch = "enable = GATE | SCE;"
    header = re.search(rf"\bmodule\s+{GATE_CELL}\b[^;]*;", text)
    if text.count(latch) != 1 or not header:
        raise gatesim.CannotRun(f"{gatesim.CLOCK_GATE_MODEL} no longer holds the module header and '{latch}' once")
    text = text.replace(latch, "enable = (GATE ^ capture_flip) | SCE;")
    return text[:header.end()] + "\n" + GATE_FLIP + text[header.end():]
EDGES = 3
CLOCK_PROGRAMS = {
    "meb_part": [["clk_core"]] * 14 + [["clk_core", "clk_core"], ["clk_core", "clk_core", "clk_core"]],
    "meb_top": [["clk_core"]] * 10 + [["clk_up"]] * 2 + [["clk_dn"]] +
               [["clk_core", "clk_core"], ["clk_core", "clk_core", "clk_core"], ["clk_core", "clk_up", "clk_up"]],
}


def program(level, number, single):
    """The capture edges of a random pattern: mostly one core edge, with the slower clocks and sequences in turn."""
    programs = [edges for edges in CLOCK_PROGRAMS[level] if len(edges) == 1 or not single]
    return programs[number % len(programs)]


def monitor(index, core, words):
    """Unknowns at a macro port made pessimistic: the kit's model skips an access whose enable is unknown."""
    declarations = []
    blocks = []
    for side, other in (("A", "B"), ("B", "A")):
        declarations.append(f"""  logic {side.lower()}_clock_{index} = 1'b0;
  realtime {side.lower()}_time_{index} = -1.0;
  logic [{words.bit_length() - 2}:0] {side.lower()}_address_{index};
  bit {side.lower()}_writes_{index};
  bit {side.lower()}_reads_{index};""")
        blocks.append(f"""  always @({core}.{side}_CLK_MUX) begin
    logic previous, level;
    bit sure, maybe_write, maybe_read, sure_write, sure_read;
    previous = {side.lower()}_clock_{index};
    level = {core}.{side}_CLK_MUX;
    {side.lower()}_clock_{index} = level;
    if ((previous === 1'b0 && level !== 1'b0) || (previous === 1'bx && level === 1'b1)) begin
      sure = previous === 1'b0 && level === 1'b1;
      maybe_write = {core}.{side}_MEN_MUX !== 1'b0 && {core}.{side}_WEN_MUX !== 1'b0;
      maybe_read = {core}.{side}_MEN_MUX !== 1'b0 && {core}.{side}_REN_MUX !== 1'b0;
      sure_write = sure && {core}.{side}_MEN_MUX === 1'b1 && {core}.{side}_WEN_MUX === 1'b1 && !$isunknown({core}.{side}_ADDR_MUX);
      sure_read = sure && {core}.{side}_MEN_MUX === 1'b1 && {core}.{side}_REN_MUX === 1'b1 && !$isunknown({core}.{side}_ADDR_MUX);
      {side.lower()}_time_{index} = $realtime;
      {side.lower()}_address_{index} = {core}.{side}_ADDR_MUX;
      {side.lower()}_writes_{index} = maybe_write;
      {side.lower()}_reads_{index} = maybe_read;
      #0.01;
      if (maybe_write && !sure_write) begin
        if ($isunknown({side.lower()}_address_{index})) for (int address = 0; address < {words}; address++) {core}.mem_arr[address] = 'x;
        else {core}.mem_arr[{side.lower()}_address_{index}] = 'x;
      end
      if (maybe_read && !sure_read) {core}.dr_{side.lower()}_r = 'x;
      // the macro does not handle a read of the address that the other port writes at the same edge, so both the
      // read data and the word written are unknown
      if (maybe_read && {other.lower()}_time_{index} == {side.lower()}_time_{index} && {other.lower()}_writes_{index} &&
          ($isunknown({other.lower()}_address_{index}) || $isunknown({side.lower()}_address_{index}) ||
           {other.lower()}_address_{index} == {side.lower()}_address_{index})) begin
        {core}.dr_{side.lower()}_r = 'x;
        if (!$isunknown({other.lower()}_address_{index})) {core}.mem_arr[{other.lower()}_address_{index}] = 'x;
      end
    end
  end
""")
    return "\n".join(declarations) + "\n\n" + "\n".join(blocks)


def bench(level, ports, design, gates, flops, macros, chains, shifts, depth, patterns, overrides, sequential,
          input_overrides, listed, heads):
    settings = LEVELS[level]
    inputs = []
    drive = []
    wired = []
    for name, (direction, width) in ports.items():
        if direction == "output":
            wired.append(f".{name}()")
        elif name in settings["clocks"]:
            wired.append(f".{name}(clocks[{settings['clocks'].index(name)}])")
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

    def force(gate):
        return f"dut.{design.references[gate]}.capture_flip = value;"

    flips = []
    for level_here in range(depth):
        lines = [f"        {force(gate)}" for gate in gates if len(design.gates[gate]["gates"]) == level_here]
        flips.append(f"      {level_here}: begin\n" + "\n".join(lines) + "\n      end")
    gate_flips = [f"      {index}: begin {force(gate)} end" for index, gate in enumerate(sequential) if gate]
    gate_samples = [f"    gate_sampled[{index}] = dut.{design.references[gate]}.GATE;\n"
                    f"    open_sampled[{index}] = dut.{design.references[gate]}.enable;"
                    for index, gate in enumerate(gates)]
    flop_samples = [f"    captured[{index}] = dut.{design.references[flop]}.Q;" for index, flop in enumerate(flops)]
    head_forces = [f"    force dut.{design.references[flop]}.{FLOP_NEXT_STATE} = head_bits[{index}];"
                   for index, flop in enumerate(heads)]
    head_releases = [f"    release dut.{design.references[flop]}.{FLOP_NEXT_STATE};" for flop in heads]

    state, keeps, restores, forgets, monitors = [], [], [], [], []
    for index, macro in enumerate(macros):
        size = re.search(r"_(\d+)x(\d+)_", design.macro_masters[macro])
        words, width = int(size[1]), int(size[2])
        core = f"dut.{design.references[macro]}.{MACRO_CORE}"
        state.append(f"  logic [{width - 1}:0] kept_{index}_array [2][{words}];\n"
                     f"  logic [{width - 1}:0] kept_{index}_a [2];\n  logic [{width - 1}:0] kept_{index}_b [2];")
        keeps.append(f"    for (int address = 0; address < {words}; address++) kept_{index}_array[slot][address] = "
                     f"{core}.mem_arr[address];\n"
                     f"    kept_{index}_a[slot] = {core}.dr_a_r;\n    kept_{index}_b[slot] = {core}.dr_b_r;")
        restores.append(f"    for (int address = 0; address < {words}; address++) {core}.mem_arr[address] = "
                        f"kept_{index}_array[slot][address];\n"
                        f"    {core}.dr_a_r = kept_{index}_a[slot];\n    {core}.dr_b_r = kept_{index}_b[slot];")
        forgets.append(f"    for (int address = 0; address < {words}; address++) {core}.mem_arr[address] = 'x;\n"
                       f"    {core}.dr_a_r = 'x;\n    {core}.dr_b_r = 'x;")
        monitors.append(monitor(index, core, words))

    cases = []
    for number, assignments in sorted(input_overrides.items()):
        lines = " ".join(f"drive_{name}[{bit}] = 1'b{value};" for name, bit, value in assignments)
        cases.append(f"      {number}: begin {lines} end")

    return BENCH.format(chains=chains, shifts=shifts, gates=len(gates), flops=len(flops), depth=depth,
                        clocks=len(settings["clocks"]), edges=EDGES, patterns=patterns, overrides=max(1, overrides),
                        sequential=max(1, len(sequential)), listed=listed,
                        inputs="\n".join(inputs) + "\n", level=level, wired=",\n    ".join(wired),
                        drive="\n".join(drive), half=f"{SHIFT_PERIOD_NS / 2:g}", quarter=f"{SHIFT_PERIOD_NS / 4:g}",
                        flips="\n".join(flips), gate_flips="\n".join(gate_flips),
                        gate_samples="\n".join(gate_samples), flop_samples="\n".join(flop_samples),
                        head_forces="\n".join(head_forces), head_releases="\n".join(head_releases),
                        segment=SEGMENT, heads=max(1, len(heads)),
                        macro_state="\n".join(state), keeps="\n".join(keeps), restores="\n".join(restores), forgets="\n".join(forgets),
                        monitors="\n".join(monitors), input_overrides="\n".join(cases))


def write_hex(path, values):
    pathlib.Path(path).write_text("\n".join(f"{value & 0xffffffff:08x}" for value in values) + "\n")


def tables(design, level, gates, flops, depth, sequential, programs, serial, overrides, orders, shifts, proved, folder):
    number = {gate: index for index, gate in enumerate(gates)}
    write_hex(folder / "wanted.hex", [(gate not in proved[0]) | (gate not in proved[1]) << 1 for gate in gates])
    flop_number = {flop: index for index, flop in enumerate(flops)}
    write_hex(folder / "chain_flops.hex", [flop_number[chained[position]] if position < len(chained) else -1
                                           for chained in orders for position in range(shifts)])
    heads = [(chain, start) for chain, chained in enumerate(orders) for start in range(SEGMENT, len(chained), SEGMENT)]
    write_hex(folder / "head_chains.hex", [chain for chain, _ in heads] or [0])
    write_hex(folder / "head_starts.hex", [start for _, start in heads] or [0])
    clocks = LEVELS[level]["clocks"]
    write_hex(folder / "depths.hex", [len(design.gates[gate]["gates"]) for gate in gates])
    write_hex(folder / "clocks.hex", [clocks.index(design.gates[gate]["root"]) for gate in gates])
    write_hex(folder / "parents.hex", [number[design.gates[gate]["gates"][-1]] if design.gates[gate]["gates"] else -1
                                       for gate in gates])
    owners = []
    for level_here in range(depth):
        for flop in flops:
            above = design.flops[flop]
            owners.append(number[above[level_here]] if level_here < len(above) else -1)
    write_hex(folder / "owners.hex", owners)
    write_hex(folder / "sequential.hex", [number[gate] for gate in sequential] or [-1])
    write_hex(folder / "lengths.hex", [len(edges) for edges in programs])
    write_hex(folder / "serial.hex", serial)
    write_hex(folder / "programs.hex", [clocks.index(edges[index]) if index < len(edges) else 0
                                        for edges in programs for index in range(EDGES)])
    first, count, cycles, chains, values = [], [], [], [], []
    for rows in overrides:
        first.append(len(cycles))
        count.append(len(rows))
        for cycle, chain, value in sorted(rows):
            cycles.append(cycle)
            chains.append(chain)
            values.append(value)
    write_hex(folder / "override_first.hex", first)
    write_hex(folder / "override_count.hex", count)
    write_hex(folder / "override_cycle.hex", cycles or [0])
    write_hex(folder / "override_chain.hex", chains or [0])
    write_hex(folder / "override_value.hex", values or [0])


class Targeted:
    """A targeted pattern: its capture edges, the flops and inputs that it sets, and the gate it aims at."""

    def __init__(self, path, level, design, ports, positions, shifts):
        self.path = pathlib.Path(path)
        self.name = self.path.stem
        self.edges = None
        self.serial = False
        self.repeat = 1
        self.aims = []
        self.rows = []
        self.inputs = []
        clocks = LEVELS[level]["clocks"]
        for number, line in enumerate(self.path.read_text().splitlines(), start=1):
            line = line.split("#", 1)[0].strip()
            if not line:
                continue
            fields = line.split()
            where = f"{self.path.name}:{number}"
            if fields[0] == "edges" and len(fields) > 1:
                if len(fields) - 1 > EDGES or any(field not in clocks for field in fields[1:]):
                    raise gatesim.CannotRun(f"{where}: edges must name 1 to {EDGES} of {', '.join(clocks)}")
                self.edges = fields[1:]
            elif fields == ["load", "serial"]:
                self.serial = True
            elif fields[0] == "repeat" and len(fields) == 2 and fields[1].isdigit() and 0 < int(fields[1]) <= 64:
                self.repeat = int(fields[1])
            elif fields[0] == "aims" and len(fields) == 3 and fields[2] in ("0", "1"):
                if fields[1] not in design.gates:
                    raise gatesim.CannotRun(f"{where}: no clock gate {fields[1]}")
                self.aims.append((fields[1], int(fields[2])))
            elif fields[0] == "flop" and len(fields) == 3 and fields[2] in ("0", "1"):
                self.set(where, fields[1], int(fields[2]), positions, shifts)
            elif fields[0] == "bits" and len(fields) == 4 and "%d" in fields[1] and fields[2].isdigit():
                try:
                    value = int(fields[3], 0)
                except ValueError:
                    raise gatesim.CannotRun(f"{where}: cannot read the value {fields[3]}")
                width = int(fields[2])
                if value >> width:
                    raise gatesim.CannotRun(f"{where}: {fields[3]} does not fit {width} bits")
                for bit in range(width):
                    self.set(where, fields[1].replace("%d", str(bit)), (value >> bit) & 1, positions, shifts)
            elif fields[0] == "input" and len(fields) == 3 and fields[2] in ("0", "1"):
                port = re.fullmatch(r"(\w+)\[(\d+)\]", fields[1]) or re.fullmatch(r"(\w+)()", fields[1])
                if not port or port[1] not in ports or ports[port[1]][0] != "input" or \
                        port[1] in clocks + LEVELS[level]["resets"] + [SCAN_ENABLE, TEST_MODE, SCAN_IN]:
                    raise gatesim.CannotRun(f"{where}: {fields[1]} is no data input of {level}")
                bit = int(port[2] or 0)
                if bit >= ports[port[1]][1]:
                    raise gatesim.CannotRun(f"{where}: {port[1]} has no bit {bit}")
                self.inputs.append((port[1], bit, int(fields[2])))
            else:
                raise gatesim.CannotRun(f"{where}: cannot read '{line}'")
        if not self.edges or not self.aims:
            raise gatesim.CannotRun(f"{self.path}: a targeted pattern needs an 'edges' and an 'aims' line")
        duplicated = {(cycle, chain) for cycle, chain, _ in self.rows}
        if len(duplicated) != len(self.rows):
            raise gatesim.CannotRun(f"{self.path}: a flop is set twice")

    def set(self, where, flop, value, positions, shifts):
        if flop not in positions:
            raise gatesim.CannotRun(f"{where}: {flop} is no scan flop of a chain")
        chain, index = positions[flop]
        self.rows.append((shifts - 1 - index, chain, value))


def read_log(path, count):
    """What one simulation found: first sightings, enable values in the plain runs, runs and stray differences."""
    found = {"seen": {}, "held": {}, "unexplained": [], "runs": None, "total": None, "unknown": None, "skipped": None}
    done = []
    finished = False
    for line in pathlib.Path(path).read_text(errors="replace").splitlines():
        fields = line.split()
        if not fields:
            continue
        key = fields[0]
        if key == "PATTERN" and len(fields) == 2:
            done.append(int(fields[1]))
        elif key == "SEEN" and len(fields) == 4:
            found["seen"][(int(fields[1]), int(fields[2]))] = int(fields[3])
        elif key == "HELD" and len(fields) == 4:
            found["held"][(int(fields[1]), int(fields[2]))] = int(fields[3])
        elif key == "RUNS" and len(fields) == 2:
            found["runs"] = int(fields[1])
        elif key == "SKIPPED" and len(fields) == 2:
            found["skipped"] = int(fields[1])
        elif key == "UNKNOWN_FLIPS" and len(fields) == 2:
            found["unknown"] = int(fields[1])
        elif key == "UNEXPLAINED" and len(fields) >= 4:
            found["unexplained"].append(fields[1:])
        elif key == "UNEXPLAINED_TOTAL" and len(fields) == 2:
            found["total"] = int(fields[1])
        elif key == "DONE" and len(fields) == 1:
            finished = True
        else:
            raise gatesim.CannotRun(f"cannot read the line '{line.strip()[:100]}' in {path}")
    if len(done) != count or None in (found["runs"], found["total"], found["unknown"], found["skipped"]) or not finished:
        raise gatesim.CannotRun(f"{path}: the simulation stopped after {len(done)} of {count} patterns")
    return found


def simulate(files, out, seed, lists, threads):
    """The lists of patterns through the simulator hook, each from power-up, at most THREADS at a time."""
    (out / "files.f").write_text("\n".join(str(path) for path in files) + "\n")
    waiting = []
    for shard, numbers in enumerate(lists):
        if not numbers:
            continue
        listing = out / f"list_{numbers[0]:05d}_{shard}.hex"
        write_hex(listing, numbers)
        log = out / f"run_{numbers[0]:05d}_{shard}.log"
        command = [str(HOOK), str(out / "files.f"), "capture_bench", str(log), f"+tables={out}", f"+seed={seed}",
                   f"+list={listing}"]
        waiting.append((command, log, sum(1 for number in numbers if number >= 0)))
    running = []
    results = []
    failures = []
    started = time.time()
    while waiting or running:
        while waiting and len(running) < threads:
            command, log, count = waiting.pop(0)
            process = subprocess.Popen(command, stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT, cwd=out)
            running.append((process, log, count))
        time.sleep(1)
        for job in list(running):
            process, log, count = job
            status = process.poll()
            if status is None and time.time() - started > SIMULATION_TIMEOUT_S:
                process.kill()
                process.wait()
                status = "a time-out"
            if status is None:
                continue
            running.remove(job)
            if status != 0:
                tail = pathlib.Path(log).read_text(errors="replace").splitlines()[-5:] if log.exists() else []
                failures.append(f"the simulation of {log.name} ended with {status}; see {log}\n    " + "\n    ".join(tail))
            else:
                results.append((log, count))
    if failures:
        raise gatesim.CannotRun("\n  ".join(failures))
    return results


def read_proof(path, netlists, design, blocks, level):
    """Gates proved redundant at each value by the proof's run on the same netlists, as instance names."""
    try:
        result = json.loads(pathlib.Path(path).read_text())
    except (OSError, ValueError) as error:
        raise gatesim.CannotRun(f"cannot read the proof's result {path}: {error}")
    stated = result.get("netlists", {})
    for role, netlist in zip(("top", "partition"), netlists):
        digest = hashlib.sha256(netlist.read_bytes()).hexdigest()
        if stated.get(f"{role}_sha256") != digest:
            raise gatesim.CannotRun(f"the proof {path} was not run on {netlist}")
    proved = {0: set(), 1: set()}
    decided = {0: set(), 1: set()}
    for row in result.get("results", []):
        if row.get("level") == level:
            names = [row["gate"]]
        elif row.get("level") in blocks.values():
            names = [f"{block}.{row['gate']}" for block, master in sorted(blocks.items()) if master == row["level"]]
        else:
            raise gatesim.CannotRun(f"{path} names the level {row.get('level')}")
        value = row.get("value")
        if value not in (0, 1):
            raise gatesim.CannotRun(f"{path} holds a row without a value of 0 or 1")
        for name in names:
            if name not in design.gates:
                raise gatesim.CannotRun(f"{path} names the gate {name}, which the netlists do not hold")
            if row.get("verdict") == "UNDECIDED":
                raise gatesim.CannotRun(f"the proof left {name} at {value} undecided: {row.get('reason', '')}")
            if row.get("verdict") not in ("PROVED", "REFUTED"):
                raise gatesim.CannotRun(f"{path} gives {name} at {value} the verdict {row.get('verdict')}")
            decided[value].add(name)
            if row["verdict"] == "PROVED":
                proved[value].add(name)
    return proved, decided


DESCRIPTION = """Scan capture test of every clock gate in the top's final netlist, with the partition netlists below it.

The patterns follow the tester's rules. A pattern shifts the chains with scan_en and test_mode high, the resets
inactive and the three clocks in phase, lowers scan_en with every clock low, and applies one to three capture edges,
each of a single clock and 40 ns after the edge before. The simulation runs in four states with the kit's cell and
macro models (the clock gate's own model aside, see kit_cells). The macros are in no chain, start unknown and are
neither set nor read by the bench. Where the macro model would skip an access whose enable, address or clock is
unknown, or would return the old word on a read of the address that the other port writes at the same edge, the
bench makes the data and the word unknown instead. A flop that captures an unknown observes nothing.

Sequences of several edges shift serially, so that the macros hold what the shift wrote, and each list of patterns
runs as one program from power-up. Single-edge patterns, and each flipped run, load the flops as the serial shift
leaves them through short segments of the chains, and then take every macro word and read register as unknown, which
stands for any content the tester's shift could have left.

A gate is seen at a value when forcing its enable to that value at the first capture edge changes the known value of
some captured flop. Flipped runs start from the plain run's loaded state and macro contents, and the plain run's end
state is put back afterwards. Single-edge patterns flip the gates of one nesting depth together, and a difference then
lies below exactly one flipped gate. Sequences (a macro write, a read of the same address, the read data captured at a
scan flop) flip one macro port gate at a time. Targeted patterns from tests/cases/capture set chosen flops and inputs
and run after the random ones of the first round.

Each gate and value ends in one of three classes: seen; proved redundant at that value by the proof's run on the same
netlists (--proof); or neither. The test passes only with no gate in the third class, no gate both seen and proved,
and no difference below a gate that was not flipped."""

SIMULATION_TIMEOUT_S = 7200
# the patterns of a round go into a fixed number of lists, so that the result does not follow THREADS
SHARDS = 12
HOOK = gatesim.ROOT / "tools/hooks/four_state.sh"


def main():
    parser = argparse.ArgumentParser(description=DESCRIPTION, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("level", choices=sorted(LEVELS))
    parser.add_argument("netlists", metavar="NETLIST", nargs="+", help="the level's netlist, then those of its blocks")
    parser.add_argument("--proof", help="the redundancy proof's JSON result on the same netlists")
    parser.add_argument("--targeted", action="append", default=[], help="a targeted pattern file (repeatable)")
    parser.add_argument("--out", help="work folder (default build/targets/capture/LEVEL)")
    parser.add_argument("--expect-none", action="store_true",
                        help="pass only if no gate shows a difference at either value (gates held open in capture)")
    parser.add_argument("--patterns", type=int, default=2048, help="most random patterns (default 2048)")
    parser.add_argument("--round", type=int, default=256, help="random patterns between coverage checks (default 256)")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--single-edge", action="store_true", help="random patterns of one capture edge only")
    args = parser.parse_args()
    suffix = "_none" if args.expect_none else ""
    out = pathlib.Path(args.out or gatesim.ROOT / "build/targets/capture" / (args.level + suffix)).resolve()
    out.mkdir(parents=True, exist_ok=True)
    threads = gatesim.THREADS
    start = time.time()

    try:
        if not args.expect_none and not args.proof:
            raise gatesim.CannotRun("no proof result: give --proof, or --expect-none")
        netlists = [pathlib.Path(path).resolve() for path in args.netlists]
        for path in [pathlib.Path(path) for path in gatesim.SRAM_MODELS]:
            if not pathlib.Path(path).exists():
                raise gatesim.CannotRun(f"no model at {path}")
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
        positions = {}
        orders = []
        for bit in range(chains):
            chained, end = design.chain(bit)
            orders.append(chained)
            if end != f"{SCAN_OUT}[{bit}]":
                problems.append(f"chain {bit} ends at {end}")
            lengths.append(len(chained))
            for index, flop in enumerate(chained):
                positions[flop] = (bit, index)
        if set(positions) != set(design.flops):
            problems.append(f"the chains hold {len(positions)} flops, the clock ports reach {len(design.flops)}")
        if problems:
            raise gatesim.CannotRun("\n  ".join(problems))
        order = sorted(design.gates)
        flops = sorted(design.flops)
        macros = sorted(design.macros)
        depth = 1 + max(len(entry["gates"]) for entry in design.gates.values())
        shifts = max(lengths)

        # macro port gates, flipped one at a time in sequences
        sequential = sorted({gates[-1] for ports_here in design.macros.values() for gates in ports_here.values() if gates})

        # random patterns, then the targeted ones
        targeted = [Targeted(path, args.level, design, ports, positions, shifts) for path in sorted(args.targeted)]
        copies = [entry for entry in targeted for _ in range(entry.repeat)]
        total = args.patterns + len(copies)
        programs = [program(args.level, number, args.single_edge) for number in range(args.patterns)] + \
            [entry.edges for entry in copies]
        overrides = [[] for _ in range(args.patterns)] + [entry.rows for entry in copies]
        input_overrides = {args.patterns + index: entry.inputs for index, entry in enumerate(copies) if entry.inputs}

        proved = {0: set(), 1: set()}
        if args.proof:
            proved, decided = read_proof(args.proof, netlists, design, blocks, args.level)

        # the bench and its tables
        listed = (args.round + SHARDS - 1) // SHARDS + (len(copies) + SHARDS - 1) // SHARDS
        heads = [chained[start] for chained in orders for start in range(SEGMENT, len(chained), SEGMENT)]
        (out / "capture_bench.sv").write_text(
            bench(args.level, ports, design, order, flops, macros, chains, shifts, depth, total,
                  sum(len(rows) for rows in overrides), sequential, input_overrides, listed, heads))
        (out / "gate_flip.v").write_text(gate_model())
        serial = [0] * args.patterns + [int(entry.serial) for entry in copies]
        tables(design, args.level, order, flops, depth, sequential, programs, serial, overrides, orders, shifts, proved,
               out)
        files = [*kit_cells(out), out / "gate_flip.v", *gatesim.SRAM_MODELS, *netlists, out / "capture_bench.sv"]
        built = time.time()

        # rounds of patterns until every gate is seen or proved at both values, or the cap
        first_seen = {}
        held = {}
        runs = 0
        skipped = 0
        unknown_flips = 0
        unexplained = []
        unexplained_total = 0
        loaded = 0
        index = {gate: number for number, gate in enumerate(order)}
        wanted = {(index[gate], value) for gate in order for value in (0, 1) if gate not in proved[value]}
        rounds = 0
        # the first round runs the targeted patterns, with or without random ones
        while rounds == 0 or loaded < args.patterns:
            last = min(args.patterns, loaded + args.round)
            # sequences take several times as long as single edges, so each list gets its share of them
            numbers = sorted(range(loaded, last), key=lambda number: (len(programs[number]) == 1, number))
            lists = [sorted(numbers[shard::SHARDS]) for shard in range(SHARDS)]
            if rounds == 0:
                for number, _ in enumerate(copies):
                    lists[number % SHARDS].append(args.patterns + number)
            lists = [numbers + [-1] * (listed - len(numbers)) if numbers else [] for numbers in lists]
            for log, count in simulate(files, out, args.seed, lists, threads):
                found_here = read_log(log, count)
                for key, number in found_here["seen"].items():
                    first_seen[key] = min(number, first_seen.get(key, number))
                for key, count in found_here["held"].items():
                    held[key] = held.get(key, 0) + count
                runs += found_here["runs"]
                skipped += found_here["skipped"]
                unknown_flips += found_here["unknown"]
                unexplained_total += found_here["total"]
                unexplained += found_here["unexplained"]
            loaded = last
            rounds += 1
            if args.expect_none and first_seen:
                break
            if not args.expect_none and wanted <= set(first_seen):
                break
    except gatesim.CannotRun as error:
        print(f"FAIL capture {args.level}: {error}")
        return 1
    finished = time.time()

    # the figures
    def level_of(gate):
        block = gate.split(".", 1)[0]
        return blocks[block] if block in blocks else args.level

    print(f"{args.level}: {present} clock gates in the netlists "
          f"({', '.join(f'{name} {sum(1 for gate in order if level_of(gate) == name)}' for name in sorted({level_of(gate) for gate in order}))}), "
          f"{len(design.flops)} scan flops in {chains} chains (longest {shifts}), {len(design.macros)} macros, "
          f"{len(sequential)} macro port gates")
    nesting = [sum(1 for entry in design.gates.values() if len(entry["gates"]) == level) for level in range(depth)]
    print(f"nesting: {', '.join(f'{count} gates at depth {level}' for level, count in enumerate(nesting))}")
    turns = [edges for edges in CLOCK_PROGRAMS[args.level] if len(edges) == 1 or not args.single_edge]
    print(f"capture: each edge pulses one clock; random programs in turn: "
          f"{', '.join('+'.join(edges) for edges in turns)}; scan_en low, test_mode high")
    print(f"patterns: {loaded} random (seed {args.seed}, cap {args.patterns}) and {len(copies)} targeted "
          f"({len(targeted)} files), "
          f"last new sighting in pattern {max(first_seen.values()) if first_seen else 'none'}; "
          f"{runs} captures in {rounds} rounds of {SHARDS} lists on {threads} threads, every list from power-up; "
          f"{skipped} sequences left out once every macro port gate was seen or proved")
    print(f"time: {built - start:.0f} s to prepare, {finished - built:.0f} s to simulate")
    seen_at = [{gate for number, gate in enumerate(order) if (number, value) in first_seen} for value in (0, 1)]
    for entry in targeted:
        shown = [f"{gate} at {value}: " + ("seen" if gate in seen_at[value] else "not seen") for gate, value in entry.aims]
        print(f"targeted {entry.name} ({'+'.join(entry.edges)}, {entry.repeat} loads): {'; '.join(shown)}")

    failed = unexplained_total > 0 or unknown_flips > 0
    if unexplained_total:
        print(f"differences below no flipped gate: {unexplained_total}")
        for number, level, *where in unexplained[:20]:
            print(f"  pattern {number} depth {level}: {flops[int(where[1])] if where[0] == 'flop' else ' '.join(where)}")
    if unknown_flips:
        print(f"enables that a flip changed in front of the edge: {unknown_flips}")

    if args.expect_none:
        shown = len(seen_at[0] | seen_at[1])
        for value in (0, 1):
            print(f"not seen at {value}: {present - len(seen_at[value])}" + (" (every gate)" if not seen_at[value] else ""))
            for gate in sorted(seen_at[value])[:50]:
                print(f"  seen at {value}: {gate}")
        failed = failed or shown > 0
        verdict = "FAIL" if failed else "PASS"
        print(f"{verdict} capture {args.level}: {shown} of {present} gates show a difference at either value "
              f"in {loaded} patterns, where none may")
        return 1 if failed else 0

    print("classes per level and value (instances; a partition gate counts once for each copy):")
    print(f"  {'level':10} {'value':>5} {'gates':>6} {'seen':>6} {'proved':>7} {'neither':>8}")
    neither = {0: [], 1: []}
    contradicted = []
    for name in sorted({level_of(gate) for gate in order}):
        members = [gate for gate in order if level_of(gate) == name]
        for value in (0, 1):
            seen_here = [gate for gate in members if gate in seen_at[value]]
            proved_here = [gate for gate in members if gate in proved[value] and gate not in seen_at[value]]
            missed = [gate for gate in members if gate not in seen_at[value] and gate not in proved[value]]
            contradicted += [(gate, value) for gate in members if gate in seen_at[value] and gate in proved[value]]
            neither[value] += missed
            print(f"  {name:10} {value:>5} {len(members):>6} {len(seen_here):>6} {len(proved_here):>7} {len(missed):>8}")
    for value in (0, 1):
        print(f"neither seen nor proved at {value}: {len(neither[value])}")
        for gate in neither[value]:
            print(f"  {gate}: {note(design, gate, value, held.get((index[gate], 1 - value), 0))}")
    if contradicted:
        print(f"seen and also proved redundant: {len(contradicted)}")
        for gate, value in contradicted[:20]:
            print(f"  {gate} at {value}")
    failed = failed or bool(neither[0] or neither[1] or contradicted)
    verdict = "FAIL" if failed else "PASS"
    print(f"{verdict} capture {args.level}: at 0 {len(seen_at[0])} seen, "
          f"{sum(1 for gate in order if gate in proved[0] and gate not in seen_at[0])} proved, {len(neither[0])} neither; "
          f"at 1 {len(seen_at[1])} seen, {sum(1 for gate in order if gate in proved[1] and gate not in seen_at[1])} proved, "
          f"{len(neither[1])} neither; of {present} gates, {loaded} random and {len(copies)} targeted patterns")
    return 1 if failed else 0


def note(design, gate, value, held):
    """What the plain runs showed of a gate that no flip showed at a value."""
    other = 1 - value
    if held == 0:
        return f"enable never at {other} with its clock pulsed and the gates above it open"
    text = f"enable at {other} with its clock running in {held} plain captures, and no known captured value changed"
    ports = design.macro_ports(gate)
    if ports:
        text += f"; it clocks only the {' and '.join(sorted({port for _, port in ports}))} port of " \
                f"{len({macro for macro, _ in ports})} macros"
    return text


if __name__ == "__main__":
    sys.exit(main())
