#!/usr/bin/env python3
import argparse
import itertools
import pathlib
import re
import sys
import tomllib
from collections import defaultdict

RULES = pathlib.Path(__file__).with_name("reset_crossings.toml")
SCHEMES = ("synchroniser", "qualified")
CONSTANTS = {"'0": 0, "'1": 1}


class CannotRun(Exception):
    pass


def line_of(text, pos):
    return text.count("\n", 0, pos) + 1


# boolean functions of Liberty

FUNCTION_TOKEN = re.compile(r"\s*(?:([A-Za-z_][\w\[\]]*)|([01])|([!'()*&+|^]))")


def parse_function(text):
    tokens = []
    pos = 0
    while pos < len(text.rstrip()):
        match = FUNCTION_TOKEN.match(text, pos)
        if not match:
            raise CannotRun(f"cannot read the function {text!r}")
        tokens.append(match.group(1) or match.group(2) or match.group(3))
        pos = match.end()
    tokens.append(None)
    index = 0

    def peek():
        return tokens[index]

    def take():
        nonlocal index
        index += 1
        return tokens[index - 1]

    def primary():
        token = take()
        if token == "(":
            node = either()
            if take() != ")":
                raise CannotRun(f"unbalanced parentheses in {text!r}")
        elif token == "!":
            node = ("not", primary())
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif token and re.match(r"[A-Za-z_]", token):
            node = ("var", token)
        else:
            raise CannotRun(f"cannot read the function {text!r}")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def exclusive():
        node = primary()
        while peek() == "^":
            take()
            node = ("xor", node, primary())
        return node

    def both():
        terms = [exclusive()]
        while peek() in ("*", "&") or (peek() not in (None, ")", "+", "|", "^", "'")):
            if peek() in ("*", "&"):
                take()
            terms.append(exclusive())
        return terms[0] if len(terms) == 1 else ("and", *terms)

    def either():
        terms = [both()]
        while peek() in ("+", "|"):
            take()
            terms.append(both())
        return terms[0] if len(terms) == 1 else ("or", *terms)

    node = either()
    if peek() is not None:
        raise CannotRun(f"cannot read the function {text!r}")
    return node


def evaluate(node, values):
    kind = node[0]
    if kind == "var":
        return values.get(node[1])
    if kind == "const":
        return node[1]
    if kind == "not":
        value = evaluate(node[1], values)
        return None if value is None else 1 - value
    if kind == "xor":
        left, right = evaluate(node[1], values), evaluate(node[2], values)
        return None if left is None or right is None else left ^ right
    stop = 0 if kind == "and" else 1
    result = 1 - stop
    for term in node[1:]:
        value = evaluate(term, values)
        if value == stop:
            return stop
        if value is None:
            result = None
    return result


def variables(node):
    if node[0] == "var":
        return {node[1]}
    if node[0] == "const":
        return set()
    return set().union(*(variables(term) for term in node[1:]))


def live_variables(node, fixed):
    """The variables that can still change the function's value with the others free."""
    free = sorted(variables(node) - fixed.keys())
    live = set()
    for assignment in itertools.product((0, 1), repeat=len(free)):
        values = dict(fixed)
        values.update(zip(free, assignment))
        base = evaluate(node, values)
        for name, value in zip(free, assignment):
            if name in live:
                continue
            values[name] = 1 - value
            if evaluate(node, values) != base:
                live.add(name)
            values[name] = value
    return live


# Liberty

class Group:
    __slots__ = ("kind", "args", "attrs", "groups")

    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.groups = []

    def each(self, kind):
        return [group for group in self.groups if group.kind == kind]


LIB_NAME = re.compile(r"\s*([A-Za-z_][\w.]*)\s*([:(])")
LIB_VALUE = re.compile(r'\s*("(?:[^"\\]|\\.)*"|[^;"\n]*)\s*;?')
LIB_ARG = re.compile(r'"[^"]*"|[^,]+')
SPACE = re.compile(r"\s*")


def unquote(text):
    text = text.strip()
    return text[1:-1] if len(text) >= 2 and text[0] == text[-1] == '"' else text


def read_liberty(path):
    try:
        text = pathlib.Path(path).read_text()
    except (OSError, UnicodeDecodeError) as error:
        raise CannotRun(f"cannot read {path}: {error}")
    text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group().count("\n"), text, flags=re.S)
    text = text.replace("\\\n", " \n")
    root = Group("", [])
    stack = [root]
    pos = 0
    while True:
        pos = SPACE.match(text, pos).end()
        if pos >= len(text):
            break
        if text[pos] == "}":
            stack.pop()
            if not stack:
                raise CannotRun(f"{path}:{line_of(text, pos)}: a brace closes no group")
            pos += 1
            continue
        match = LIB_NAME.match(text, pos)
        if not match:
            raise CannotRun(f"{path}:{line_of(text, pos)}: cannot read {text[pos:pos + 40].splitlines()[0]!r}")
        name, separator = match.groups()
        pos = match.end()
        if separator == ":":
            value = LIB_VALUE.match(text, pos)
            stack[-1].attrs[name] = unquote(value.group(1))
            pos = value.end()
            continue
        close = text.find(")", pos)
        if close < 0:
            raise CannotRun(f"{path}:{line_of(text, pos)}: unclosed parenthesis")
        args = [unquote(arg) for arg in LIB_ARG.findall(text[pos:close]) if arg.strip()]
        pos = SPACE.match(text, close + 1).end()
        if pos < len(text) and text[pos] == "{":
            group = Group(name, args)
            stack[-1].groups.append(group)
            stack.append(group)
            pos += 1
        else:
            if pos < len(text) and text[pos] == ";":
                pos += 1
            stack[-1].attrs.setdefault(name, args)
    if len(stack) != 1:
        raise CannotRun(f"{path}: a group is not closed")
    return root


def is_true(value):
    return str(value).strip().lower() == "true"


class CellModel:
    def __init__(self, name):
        self.name = name
        self.kind = "comb"
        self.pins = {}          # pin -> (direction, bits)
        self.functions = {}     # output bit -> expression of input pins
        self.state = {}         # output bit -> expression of state variables
        self.clock = None       # expression of the clock (ff) or enable (latch); pin name for a clock gate
        self.data = None        # expression of the next state
        self.reset = []         # clear and preset expressions
        self.gate_inputs = []   # enable and test pins of a clock gate
        self.gate_output = None
        self.input_clocks = {}  # macro input bit -> clock pins that time it
        self.output_clocks = {}  # macro output bit -> clock pins that launch it
        self.input_resets = {}  # macro input bit -> clock pins of its recovery arcs

    def direction(self, bit):
        base = bit.split("[")[0]
        return self.pins[base][0] if base in self.pins else None


def bus_bits(name, type_group):
    width = int(float(type_group.attrs.get("bit_width", "1")))
    first = int(float(type_group.attrs.get("bit_from", str(width - 1))))
    last = int(float(type_group.attrs.get("bit_to", "0")))
    step = -1 if first >= last else 1
    return [f"{name}[{index}]" for index in range(first, last + step, step)]


def timing_arcs(group):
    arcs = []
    for member in [group] + group.each("pin"):
        for timing in member.each("timing"):
            related = timing.attrs.get("related_pin", "")
            arcs.append((timing.attrs.get("timing_type", "combinational"), related.split()))
    return arcs


def cell_model(cell, types):
    model = CellModel(cell.args[0])
    groups = [(pin.args[0], pin, [pin.args[0]]) for pin in cell.each("pin")]
    for bus in cell.each("bus"):
        type_name = bus.attrs.get("bus_type")
        if type_name not in types:
            raise CannotRun(f"cell {model.name}: bus {bus.args[0]} has no type {type_name}")
        groups.append((bus.args[0], bus, bus_bits(bus.args[0], types[type_name])))
    for name, group, bits in groups:
        direction = group.attrs.get("direction", "")
        if direction not in ("input", "output", "inout", "internal"):
            raise CannotRun(f"cell {model.name}: pin {name} has no direction")
        model.pins[name] = (direction, bits)

    flops = cell.each("ff") + cell.each("latch")
    if "clock_gating_integrated_cell" in cell.attrs:
        model.kind = "gate"
        for name, group, bits in groups:
            if is_true(group.attrs.get("clock_gate_clock_pin", "")):
                model.clock = name
            elif is_true(group.attrs.get("clock_gate_enable_pin", "")) or \
                    is_true(group.attrs.get("clock_gate_test_pin", "")):
                model.gate_inputs.append(name)
            elif is_true(group.attrs.get("clock_gate_out_pin", "")):
                model.gate_output = name
        if not (model.clock and model.gate_output and model.gate_inputs):
            raise CannotRun(f"clock gate {model.name} lacks a clock, enable or output pin")
        model.data = ("or", *[("var", pin) for pin in model.gate_inputs])
    elif flops:
        flop = flops[0]
        model.kind = "latch" if flop.kind == "latch" else "ff"
        state_names = set(flop.args)
        clock_text = flop.attrs.get("clocked_on" if flop.kind == "ff" else "enable")
        data_text = flop.attrs.get("next_state" if flop.kind == "ff" else "data_in")
        if not clock_text or not data_text:
            raise CannotRun(f"cell {model.name}: its {flop.kind} group has no clock or data")
        model.clock = parse_function(clock_text)
        model.data = parse_function(data_text)
        model.reset = [parse_function(flop.attrs[key]) for key in ("clear", "preset") if key in flop.attrs]
        for name, group, bits in groups:
            if model.pins[name][0] == "output" and "function" in group.attrs:
                expression = parse_function(group.attrs["function"])
                if variables(expression) & state_names:
                    model.state[name] = expression
                else:
                    model.functions[name] = expression
    else:
        outputs = [(name, group) for name, group, bits in groups if model.pins[name][0] == "output"]
        if all("function" in group.attrs for name, group in outputs):
            for name, group in outputs:
                model.functions[name] = parse_function(group.attrs["function"])
        else:
            model.kind = "macro"
            for name, group, bits in groups:
                arcs = timing_arcs(group)
                direction = model.pins[name][0]
                edges = {pin for kind, related in arcs if kind in ("rising_edge", "falling_edge") for pin in related}
                checks = {pin for kind, related in arcs if kind.startswith(("setup", "hold")) for pin in related}
                recovery = {pin for kind, related in arcs if kind.startswith(("recovery", "removal")) for pin in related}
                for bit in bits:
                    if direction == "output":
                        model.output_clocks[bit] = edges
                    elif direction == "input":
                        model.input_clocks[bit] = checks
                        model.input_resets[bit] = recovery
    return model


def read_cells(paths):
    cells = {}
    for path in paths:
        root = read_liberty(path)
        libraries = root.each("library")
        if not libraries:
            raise CannotRun(f"{path} holds no library")
        for library in libraries:
            types = {group.args[0]: group for group in library.each("type")}
            for cell in library.each("cell"):
                cells.setdefault(cell.args[0], cell_model(cell, types))
    return cells


# structural Verilog

VERILOG_TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<name>[A-Za-z_][\w$]*)
  | (?P<number>\d*\s*'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<punct>[()\[\]{}.,;:=\#])
""", re.X | re.S)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name in self.ranges:
            first, last = self.ranges[name]
            step = -1 if first >= last else 1
            return [f"{name}[{index}]" for index in range(first, last + step, step)]
        return [name]


def constant_bits(text, where):
    match = re.fullmatch(r"(\d*)\s*'([bBhHdDoO])([0-9a-fA-F_]+)", text)
    if not match:
        raise CannotRun(f"{where}: unknown or unsupported constant {text}")
    base = {"b": 2, "h": 16, "d": 10, "o": 8}[match[2].lower()]
    value = int(match[3].replace("_", ""), base)
    width = int(match[1]) if match[1] else max(1, value.bit_length())
    return ["'1" if value >> index & 1 else "'0" for index in reversed(range(width))]


def read_netlist(path):
    try:
        text = pathlib.Path(path).read_text()
    except (OSError, UnicodeDecodeError) as error:
        raise CannotRun(f"cannot read {path}: {error}")
    tokens = []
    pos = 0
    line = 1
    while pos < len(text):
        match = VERILOG_TOKEN.match(text, pos)
        if not match:
            raise CannotRun(f"{path}:{line}: cannot read {text[pos:pos + 40].splitlines()[0]!r}")
        kind = match.lastgroup
        value = match.group()
        if kind == "escaped":
            tokens.append(("name", value[1:], line))
        elif kind not in ("space", "comment"):
            tokens.append((kind, value, line))
        line += value.count("\n")
        pos = match.end()
    tokens.append(("end", "", line))

    modules = {}
    index = 0

    def peek(offset=0):
        return tokens[index + offset]

    def take(expected=None):
        nonlocal index
        token = tokens[index]
        if expected is not None and token[1] != expected:
            raise CannotRun(f"{path}:{token[2]}: expected {expected!r}, found {token[1]!r}")
        index += 1
        return token

    def name():
        token = take()
        if token[0] != "name":
            raise CannotRun(f"{path}:{token[2]}: expected a name, found {token[1]!r}")
        return token[1]

    def number():
        token = take()
        if token[0] != "number" or not token[1].isdigit():
            raise CannotRun(f"{path}:{token[2]}: expected an index, found {token[1]!r}")
        return int(token[1])

    def declared_range():
        if peek()[1] != "[":
            return None
        take("[")
        first = number()
        take(":")
        last = number()
        take("]")
        return first, last

    def expression():
        token = peek()
        if token[1] == "{":
            take("{")
            parts = [expression()]
            while peek()[1] == ",":
                take(",")
                parts.append(expression())
            take("}")
            return ("concat", parts)
        if token[0] == "number":
            take()
            return ("const", constant_bits(token[1], f"{path}:{token[2]}"))
        signal = name()
        if peek()[1] == "[":
            take("[")
            first = number()
            last = first
            if peek()[1] == ":":
                take(":")
                last = number()
            take("]")
            return ("ref", signal, first, last, token[2])
        return ("ref", signal, None, None, token[2])

    while peek()[0] != "end":
        take("module")
        module = Module(name())
        if module.name in modules:
            raise CannotRun(f"{path}: module {module.name} is defined twice")
        modules[module.name] = module
        if peek()[1] == "(":
            take("(")
            while peek()[1] != ")":
                module.ports.append(name())
                if peek()[1] == ",":
                    take(",")
            take(")")
        take(";")
        while True:
            token = peek()
            keyword = token[1]
            if keyword == "endmodule":
                take()
                break
            if keyword in ("input", "output", "inout", "wire"):
                take()
                bounds = declared_range()
                while True:
                    signal = name()
                    if keyword != "wire":
                        module.directions[signal] = keyword
                    if bounds:
                        module.ranges[signal] = bounds
                    if peek()[1] != ",":
                        break
                    take(",")
                take(";")
            elif keyword == "assign":
                take()
                left = expression()
                take("=")
                right = expression()
                take(";")
                module.assigns.append((left, right, token[2]))
            elif token[0] == "name":
                cell = name()
                if peek()[1] == "#":
                    raise CannotRun(f"{path}:{token[2]}: parameters on instance of {cell} are not read")
                instance = name()
                take("(")
                connections = {}
                while peek()[1] != ")":
                    take(".")
                    pin = name()
                    take("(")
                    connections[pin] = None if peek()[1] == ")" else expression()
                    take(")")
                    if peek()[1] == ",":
                        take(",")
                take(")")
                take(";")
                module.instances.append((cell, instance, connections, token[2]))
            else:
                raise CannotRun(f"{path}:{token[2]}: cannot read {keyword!r} in module {module.name}")
        missing = [port for port in module.ports if port not in module.directions]
        if missing:
            raise CannotRun(f"{path}: module {module.name} gives no direction for {', '.join(missing)}")
    return modules


class Design:
    """The flattened netlist: instances of library cells, their nets, and the top's ports."""

    def __init__(self, modules, top, cells):
        if top not in modules:
            raise CannotRun(f"no module {top} in the netlists")
        self.cells = cells
        self.instances = []   # (name, model, {pin bit: net})
        self.ports = {}       # port bit -> direction
        self.parent = {}
        module = modules[top]
        for port in module.ports:
            for bit in module.bits(port):
                self.ports[bit] = module.directions[port]
        self.walk(modules, module, "", {}, 0)
        self.instances = [(name, model, {pin: self.find(net) for pin, net in pins.items()})
                          for name, model, pins in self.instances]
        self.ports = {self.find(bit): (bit, direction) for bit, direction in self.ports.items()}

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while net != root:
            self.parent[net], net = root, self.parent.get(net, net)
        return root

    def join(self, left, right):
        left, right = self.find(left), self.find(right)
        if left == right:
            return
        if left in CONSTANTS and right in CONSTANTS:
            raise CannotRun("an assignment joins both constants")
        if left in CONSTANTS:
            left, right = right, left
        self.parent[left] = right

    def walk(self, modules, module, prefix, binding, depth):
        if depth > 16:
            raise CannotRun(f"module {module.name} instantiates itself")

        def bits(node):
            if node[0] == "concat":
                return [bit for part in node[1] for bit in bits(part)]
            if node[0] == "const":
                return node[1]
            signal, first, last = node[1], node[2], node[3]
            if first is None:
                local = module.bits(signal)
            else:
                step = -1 if first >= last else 1
                local = [f"{signal}[{index}]" for index in range(first, last + step, step)]
            return [binding.get(bit, prefix + bit) for bit in local]

        for left, right, line in module.assigns:
            left_bits, right_bits = bits(left), bits(right)
            if len(left_bits) != len(right_bits):
                raise CannotRun(f"module {module.name} line {line}: assignment of {len(right_bits)} bits to {len(left_bits)}")
            for target, source in zip(left_bits, right_bits):
                self.join(target, source)

        for cell, instance, connections, line in module.instances:
            where = f"module {module.name} line {line}, {cell} {instance}"
            if cell in modules:
                child = modules[cell]
                child_binding = {}
                for pin, node in connections.items():
                    if pin not in child.directions:
                        raise CannotRun(f"{where}: {cell} has no port {pin}")
                    if node is None:
                        continue
                    pin_bits, net_bits = child.bits(pin), bits(node)
                    if len(pin_bits) != len(net_bits):
                        raise CannotRun(f"{where}: {len(net_bits)} bits on port {pin} of {len(pin_bits)}")
                    child_binding.update(zip(pin_bits, net_bits))
                self.walk(modules, child, prefix + instance + ".", child_binding, depth + 1)
            elif cell in self.cells:
                model = self.cells[cell]
                pins = {}
                for pin, node in connections.items():
                    if pin not in model.pins:
                        raise CannotRun(f"{where}: the cell has no pin {pin}")
                    if node is None:
                        continue
                    pin_bits, net_bits = model.pins[pin][1], bits(node)
                    if len(pin_bits) != len(net_bits):
                        raise CannotRun(f"{where}: {len(net_bits)} bits on pin {pin} of {len(pin_bits)}")
                    pins.update(zip(pin_bits, net_bits))
                self.instances.append((prefix + instance, model, pins))
            else:
                raise CannotRun(f"{where}: no netlist or Liberty for {cell}")


# analysis

def register_name(instance):
    return instance.split("$")[0]


def group_name(name):
    return re.sub(r"\[\d+\]", "[*]", name)


def pattern_matches(pattern, name):
    expression = re.compile(".*".join(re.escape(part) for part in pattern.split("*")))
    return bool(expression.fullmatch(name) or expression.fullmatch(re.sub(r"(\[\d+\])+$", "", name)))


class Element:
    """A register, latch, clock gate or one clocked port of a macro, with the role of each live pin."""

    def __init__(self, name, instance, kind):
        self.name = name
        self.instance = instance
        self.kind = kind
        self.roles = {}
        self.clock = None
        self.resets = frozenset()
        self.resolved = False
        self.releasers = set()
        self.pins = {}

    def nets(self, role):
        return [net for pin, net in self.pins.items() if self.roles[pin] == role]

    def add(self, role, pin, net):
        if net is not None:
            self.roles[pin] = role
            self.pins[pin] = net


class Analysis:
    def __init__(self, design, clocks, resets, released, hold):
        self.design = design
        self.clocks = clocks
        self.released = released
        self.driver = {}
        self.loads = defaultdict(list)
        self.value = dict(CONSTANTS)
        self.elements = []
        self.failures = []
        self.live_cache = {}

        port_nets = {bit: net for net, (bit, direction) in design.ports.items()}
        for name in list(clocks) + list(resets) + list(hold):
            if name not in port_nets:
                raise CannotRun(f"the netlist has no port {name}")
        for net, (bit, direction) in design.ports.items():
            if direction == "input":
                self.driver[net] = ("port", bit)
            else:
                self.loads[net].append(("port", bit))
        for name, value in hold.items():
            self.value[port_nets[name]] = int(value)

        for index, (name, model, pins) in enumerate(design.instances):
            for pin, net in pins.items():
                direction = model.direction(pin)
                if direction == "output":
                    if net in self.driver or net in CONSTANTS:
                        raise CannotRun(f"net {net} has several drivers, one of them {name}/{pin}")
                    self.driver[net] = ("cell", index, pin)
                elif direction == "input":
                    self.loads[net].append(("cell", index, pin))
        self.propagate_constants()
        self.build_elements()
        self.propagate_clocks(port_nets)

    # constants, then the inputs that still matter

    def inputs_of(self, index, expression):
        pins = self.design.instances[index][2]
        return {var: self.value.get(pins.get(var)) for var in variables(expression)}

    def propagate_constants(self):
        pending = [index for index, (name, model, pins) in enumerate(self.design.instances)
                   if model.kind == "comb" and model.functions]
        queued = set(pending)
        while pending:
            index = pending.pop()
            queued.discard(index)
            name, model, pins = self.design.instances[index]
            for pin, expression in model.functions.items():
                net = pins.get(pin)
                if net is None or net in self.value:
                    continue
                values = {var: value for var, value in self.inputs_of(index, expression).items() if value is not None}
                value = evaluate(expression, values)
                if value is None:
                    continue
                self.value[net] = value
                for load in self.loads[net]:
                    if load[0] == "cell" and load[1] not in queued and self.design.instances[load[1]][1].kind == "comb":
                        pending.append(load[1])
                        queued.add(load[1])

    def live_pins(self, index, expression):
        name, model, pins = self.design.instances[index]
        fixed = {var: value for var, value in self.inputs_of(index, expression).items() if value is not None}
        key = (id(expression), tuple(sorted(fixed.items())))
        if key not in self.live_cache:
            self.live_cache[key] = live_variables(expression, fixed)
        return self.live_cache[key]

    def comb_inputs(self, index, pin):
        name, model, pins = self.design.instances[index]
        return [pins[var] for var in sorted(self.live_pins(index, model.functions[pin])) if pins.get(var) is not None]

    # registers, latches, clock gates and macro ports

    def build_elements(self):
        self.output_element = {}
        for index, (name, model, pins) in enumerate(self.design.instances):
            if model.kind in ("ff", "latch"):
                element = Element(register_name(name), index, model.kind)
                for var in variables(model.clock):
                    element.add("clock", var, pins.get(var))
                for expression in model.reset:
                    if evaluate(expression, {k: v for k, v in self.inputs_of(index, expression).items()
                                             if v is not None}) == 1:
                        self.failures.append(f"{element.name} is held in reset by a constant")
                    for var in self.live_pins(index, expression):
                        element.add("reset", var, pins.get(var))
                for var in self.live_pins(index, model.data):
                    element.add("data", var, pins.get(var))
                self.add_element(element, [pins.get(pin) for pin in model.state])
            elif model.kind == "gate":
                element = Element(register_name(name), index, "gate")
                element.add("clock", model.clock, pins.get(model.clock))
                for var in self.live_pins(index, model.data):
                    element.add("data", var, pins.get(var))
                self.add_element(element, [])
            elif model.kind == "macro":
                clock_pins = sorted({pin for clocks in list(model.input_clocks.values()) +
                                     list(model.output_clocks.values()) for pin in clocks})
                for clock_pin in clock_pins:
                    net = pins.get(clock_pin)
                    if net is None or self.value.get(net) is not None:
                        continue
                    element = Element(f"{name}/{clock_pin}", index, "macro")
                    element.add("clock", clock_pin, net)
                    for role, timed in (("data", model.input_clocks), ("reset", model.input_resets)):
                        for bit, clocks in timed.items():
                            if clock_pin in clocks and pins.get(bit) and self.value.get(pins[bit]) is None:
                                element.add(role, bit, pins[bit])
                    self.add_element(element, [pins.get(bit) for bit, clocks in model.output_clocks.items()
                                               if clock_pin in clocks])

    def add_element(self, element, outputs):
        self.elements.append(element)
        for net in outputs:
            if net is not None:
                self.output_element.setdefault(net, []).append(element)

    def propagate_clocks(self, port_nets):
        roots = defaultdict(set)
        pending = [(port_nets[clock], clock) for clock in self.clocks]
        while pending:
            net, clock = pending.pop()
            if clock in roots[net] or self.value.get(net) is not None:
                continue
            roots[net].add(clock)
            for load in self.loads[net]:
                if load[0] != "cell":
                    continue
                index, pin = load[1], load[2]
                name, model, pins = self.design.instances[index]
                if model.kind == "comb":
                    for output, expression in model.functions.items():
                        if pins.get(output) and pin in self.live_pins(index, expression):
                            pending.append((pins[output], clock))
                elif model.kind == "gate" and pin == model.clock and pins.get(model.gate_output):
                    pending.append((pins[model.gate_output], clock))
        kept = []
        for element in self.elements:
            live = [net for net in element.nets("clock") if self.value.get(net) is None]
            if not live:
                continue
            found = set().union(*(roots[net] for net in live))
            if not found:
                self.failures.append(f"{element.name} is clocked by no listed clock ({', '.join(self.clocks)})")
                continue
            element.clock = "+".join(sorted(found))
            kept.append(element)
        self.elements = kept
        self.by_instance = defaultdict(list)
        for element in kept:
            self.by_instance[element.instance].append(element)

    # what drives a net, through the logic that still matters

    def leaves(self, net):
        if net is None or self.value.get(net) is not None:
            return frozenset()
        if net in self.output_element:
            return frozenset(("element", id(element)) for element in self.output_element[net]
                             if element.clock is not None)
        driver = self.driver.get(net)
        if driver is None:
            return frozenset([("undriven", net)])
        if driver[0] == "port":
            return frozenset([("port", driver[1])])
        name, model, pins = self.design.instances[driver[1]]
        if model.kind == "gate":
            return frozenset([("clock", name)])
        if model.kind == "macro":
            return frozenset()
        if model.kind == "comb" and driver[2] in model.functions:
            return None
        return frozenset([("undriven", net)])

    def sources(self, start, memo, leaf):
        """Fold the leaves behind a net, through every live input of the logic in between."""
        if start in memo:
            return memo[start]
        stack = [(start, False)]
        open_nets = set()
        while stack:
            net, expanded = stack.pop()
            if net in memo:
                continue
            found = self.leaves(net)
            if found is not None:
                memo[net] = frozenset(item for entry in found for item in leaf(entry))
                continue
            driver = self.driver[net]
            inputs = self.comb_inputs(driver[1], driver[2])
            if not expanded:
                stack.append((net, True))
                open_nets.add(net)
                for source in inputs:
                    if source in open_nets and source not in memo:
                        raise CannotRun(f"combinational loop through net {source}")
                    if source not in memo:
                        stack.append((source, False))
            else:
                open_nets.discard(net)
                memo[net] = frozenset().union(*(memo[source] for source in inputs))
        return memo[start]


def judge(analysis, entries, home_of):
    by_id = {id(element): element for element in analysis.elements}
    raw_memo = {}

    def origins(net):
        return analysis.sources(net, raw_memo, lambda entry: [entry])

    # resets of each register, back to the outside ports
    resolving = set()

    def resolve(element):
        if element.resolved or id(element) in resolving:
            return element.resets
        resolving.add(id(element))
        resets = set()
        for net in element.nets("reset"):
            for kind, item in origins(net):
                if kind == "element":
                    source = by_id[item]
                    element.releasers.add(("element", source))
                    resets |= resolve(source)
                elif kind == "port" and item in home_of:
                    element.releasers.add(("port", item))
                    resets.add(item)
                else:
                    element.releasers.add(("input" if kind == "port" else kind, item))
        element.resets = frozenset(resets)
        element.resolved = True
        resolving.discard(id(element))
        return element.resets

    for element in analysis.elements:
        resolve(element)

    data_memo = {}
    signature_ids = {}

    def signature(entry):
        kind, item = entry
        if kind == "element":
            element = by_id[item]
            if not element.resets:
                return []
            key = (element.clock, element.resets)
        elif kind == "port" and item in home_of:
            key = (None, frozenset([item]))
        else:
            return []
        return [signature_ids.setdefault(key, key)]

    # reset synchronizer chains: cleared by an outside reset, fed by a constant or an earlier stage
    chain = {id(element) for element in analysis.elements
             if element.kind == "ff" and any(kind == "port" and item not in analysis.released
                                             for kind, item in element.releasers)}
    changed = True
    while changed:
        changed = False
        for element in analysis.elements:
            if id(element) not in chain:
                continue
            fed = set()
            for net in element.nets("data"):
                fed |= origins(net)
            if any(kind != "element" or item not in chain or by_id[item].clock != element.clock
                   for kind, item in fed):
                chain.discard(id(element))
                changed = True

    lines = []
    failed = False

    # release of every reset in the register's own clock
    release_groups = defaultdict(int)
    for element in analysis.elements:
        for kind, item in element.releasers:
            if kind == "element":
                if item.clock != element.clock:
                    release_groups[("FAIL", group_name(element.name),
                                    f"released by {group_name(item.name)} in {item.clock}, "
                                    f"but clocked by {element.clock}")] += 1
            elif kind == "port":
                if item in analysis.released:
                    if home_of[item] != element.clock:
                        release_groups[("FAIL", group_name(element.name),
                                        f"{item} is released in {home_of[item]}, but the register is clocked "
                                        f"by {element.clock}")] += 1
                elif id(element) not in chain:
                    release_groups[("FAIL", group_name(element.name),
                                    f"{item} clears it with no reset synchronizer between")] += 1
            else:
                label = {"clock": "a clock gate's output", "undriven": "an undriven net"}.get(kind, "the input")
                release_groups[("FAIL", group_name(element.name),
                                f"its reset comes from {label} {item}, not from a listed reset")] += 1

    # registers cleared by another domain's reset
    lines.append("registers cleared by the reset of another domain:")
    cleared = defaultdict(int)
    for element in analysis.elements:
        foreign = sorted(reset for reset in element.resets if home_of[reset] != element.clock)
        if not foreign:
            continue
        releasers = sorted({group_name(item.name) if kind == "element" else str(item)
                            for kind, item in element.releasers})
        via = "directly, as a reset synchronizer stage" if id(element) in chain else "by " + ", ".join(releasers)
        cleared[(group_name(element.name), element.clock, ", ".join(sorted(element.resets)), via)] += 1
    for (name, clock, resets, via), count in sorted(cleared.items()):
        lines.append(f"  {name} ({count}) on {clock}, cleared by {resets}, released {via}")
    if not cleared:
        lines.append("  none")
    for (verdict, name, reason), count in sorted(release_groups.items()):
        lines.append(f"{verdict} reset release {name} ({count}): {reason}")
        failed = True

    # paths from a register that a foreign reset clears into another domain's register
    used = [0] * len(entries)
    paths = defaultdict(int)
    pairs = set()
    for reader in analysis.elements:
        for net in reader.nets("data"):
            keys = analysis.sources(net, data_memo, signature)
            wanted = set()
            for clock, resets in keys:
                unshared = [reset for reset in resets if home_of[reset] != reader.clock and reset not in reader.resets]
                if unshared or clock != reader.clock:
                    wanted.add((clock, resets))
            if not wanted:
                continue
            for kind, item in origins(net):
                if kind == "element":
                    writer = by_id[item]
                    key = (writer.clock, writer.resets)
                    writer_name = writer.name
                elif kind == "port" and item in home_of:
                    key = (None, frozenset([item]))
                    writer_name = item
                else:
                    continue
                if key not in wanted or (writer_name, id(reader)) in pairs:
                    continue
                pairs.add((writer_name, id(reader)))
                clock, resets = key
                unshared = sorted(reset for reset in resets
                                  if home_of[reset] != reader.clock and reset not in reader.resets)
                cause = f"cleared by {', '.join(unshared)}" if unshared else f"{clock or 'outside reset'} to {reader.clock}"
                verdict, why = judge_path(analysis, entries, used, writer_name, reader, origins)
                paths[(verdict, group_name(writer_name), group_name(reader.name), clock or "-", reader.clock,
                       cause, why)] += 1

    lines.append("paths out of registers that another domain's reset clears, or into another clock:")
    for (verdict, writer, reader, clock, reader_clock, cause, why), count in sorted(
            paths.items(), key=lambda item: (item[0][0] != "FAIL", item[0][1:])):
        lines.append(f"{verdict} {writer} ({clock}) -> {reader} ({reader_clock}), {count} register pairs, {cause}: {why}")
        failed |= verdict == "FAIL"
    if not paths:
        lines.append("  none")
    missed = sum(1 for key in paths if key[0] == "FAIL")
    summary = f"{missed} of {len(paths)} path groups unprotected, {len(release_groups)} reset release groups failed"

    for number, entry in enumerate(entries):
        names = entry.get("from", []) + entry.get("to", [])
        unmatched = [name for name in names
                     if not any(pattern_matches(name, element.name) for element in analysis.elements)
                     and name not in home_of]
        if unmatched:
            lines.append(f"FAIL entry {number + 1} ({entry['scheme']}): {', '.join(unmatched)} matches nothing")
            failed = True
        elif not used[number]:
            lines.append(f"note: entry {number + 1} ({entry['scheme']}, {', '.join(names)}) judged no path")
    return lines, failed, summary


def names_match(patterns, name):
    return any(pattern_matches(pattern, name) for pattern in patterns)


def judge_path(analysis, entries, used, writer_name, reader, origins):
    for number, entry in enumerate(entries):
        if "from" in entry and not names_match(entry["from"], writer_name):
            continue
        if "to" in entry and not names_match(entry["to"], reader.name):
            continue
        used[number] += 1
        if entry["scheme"] == "qualified":
            return "PASS", f"qualified, taken on its reason ({entry['reason']})"
        problem = synchronizer_problem(analysis, reader, origins)
        if problem:
            return "FAIL", f"listed as a synchronizer, but {problem}"
        return "PASS", "into the first stage of a synchronizer"
    return "FAIL", "no synchronizer or qualified entry"


def synchronizer_problem(analysis, first, origins):
    label = group_name(first.name)
    if first.kind != "ff":
        return f"{label} is not a flip-flop"
    fed = set()
    for net in first.nets("data"):
        fed |= origins(net)
    if len(fed) != 1:
        return f"{label} takes {len(fed)} signals"
    name, model, pins = analysis.design.instances[first.instance]
    seen = set()
    pending = [pins[pin] for pin in model.state if pins.get(pin)]
    stages = []
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for load in analysis.loads[net]:
            if load[0] == "port":
                return f"{label} drives the output {load[1]}"
            index, pin = load[1], load[2]
            load_name, load_model, load_pins = analysis.design.instances[index]
            if load_model.kind == "comb":
                for output, expression in load_model.functions.items():
                    if pin in analysis.live_pins(index, expression):
                        if len(analysis.live_pins(index, expression)) != 1:
                            return f"{label} feeds logic ({load_name})"
                        pending.append(load_pins.get(output))
            else:
                stages += [(element, element.roles[pin]) for element in analysis.by_instance.get(index, [])
                           if pin in element.roles]
    if len({id(element) for element, role in stages}) != 1:
        return f"{label} feeds {len(stages)} clocked pins"
    second, role = stages[0]
    if second.kind != "ff" or role != "data":
        return f"{label} feeds {group_name(second.name)} other than at its data input"
    if second.clock != first.clock:
        return f"{group_name(second.name)} runs on {second.clock}, not {first.clock}"
    return None


def read_rules(path, level):
    try:
        with open(path, "rb") as handle:
            rules = tomllib.load(handle)
    except OSError as error:
        raise CannotRun(f"cannot read {path}: {error.strerror}")
    except tomllib.TOMLDecodeError as error:
        raise CannotRun(f"cannot read {path}: {error}")
    if level not in rules:
        raise CannotRun(f"{path} has no [{level}]")
    settings = rules[level]
    known = {"clocks", "resets", "released", "hold", "crossing"}
    unknown = set(settings) - known
    if unknown:
        raise CannotRun(f"{path}: unknown keys {', '.join(sorted(unknown))} in [{level}]")
    clocks = settings.get("clocks", [])
    resets = settings.get("resets", {})
    if not clocks or not resets:
        raise CannotRun(f"{path}: [{level}] lists no clocks or no resets")
    for reset, clock in resets.items():
        if clock not in clocks:
            raise CannotRun(f"{path}: reset {reset} belongs to {clock}, which is not a listed clock")
    released = settings.get("released", [])
    for reset in released:
        if reset not in resets:
            raise CannotRun(f"{path}: released {reset} is not a listed reset")
    entries = settings.get("crossing", [])
    for number, entry in enumerate(entries):
        if entry.get("scheme") not in SCHEMES or not entry.get("reason") or \
                not (entry.get("from") or entry.get("to")) or set(entry) - {"scheme", "from", "to", "reason"}:
            raise CannotRun(f"{path}: crossing entry {number + 1} of [{level}] needs a scheme ({', '.join(SCHEMES)}), "
                            f"from or to, and a reason, and nothing else")
    return clocks, resets, released, settings.get("hold", {}), entries


def main():
    parser = argparse.ArgumentParser(description="reset crossings of a level's final netlist")
    parser.add_argument("level", help="the top module, and its section of the rules")
    parser.add_argument("netlists", metavar="NETLIST", nargs="+", help="the level's netlist, then those of its blocks")
    parser.add_argument("--lib", nargs="+", required=True, help="Liberty of the cells and macros")
    parser.add_argument("--rules", default=str(RULES), help=f"clocks, resets and listed crossings (default {RULES})")
    args = parser.parse_args()

    try:
        clocks, resets, released, hold, entries = read_rules(args.rules, args.level)
        cells = read_cells(args.lib)
        modules = {}
        for path in args.netlists:
            for name, module in read_netlist(path).items():
                if name in modules:
                    raise CannotRun(f"module {name} is defined in more than one netlist")
                modules[name] = module
        design = Design(modules, args.level, cells)
        analysis = Analysis(design, clocks, resets, released, hold)
        lines, failed, summary = judge(analysis, entries, resets)
    except CannotRun as error:
        print(f"FAIL reset crossings {args.level}: {error}")
        return 1

    counts = defaultdict(int)
    for element in analysis.elements:
        counts[(element.clock, ", ".join(sorted(element.resets)) or "no reset")] += 1
    print(f"{args.level}: {len(design.instances)} cells, {len(analysis.elements)} clocked elements, "
          f"held {', '.join(f'{name}={value}' for name, value in hold.items()) or 'nothing'}")
    for (clock, cleared), count in sorted(counts.items()):
        print(f"  {count} on {clock}, cleared by {cleared}")
    for failure in analysis.failures:
        print(f"FAIL {failure}")
    for line in lines:
        print(line)
    failed |= bool(analysis.failures)
    print(f"{'FAIL' if failed else 'PASS'} reset crossings {args.level}: {summary}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
