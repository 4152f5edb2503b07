#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys
import time

HEADER_KEYS = {"*SPEF", "*DESIGN", "*DATE", "*VENDOR", "*PROGRAM", "*VERSION", "*DESIGN_FLOW", "*DIVIDER",
               "*DELIMITER", "*BUS_DELIMITER", "*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT"}
MATCHED_KEYS = ["*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT", "*DIVIDER", "*DELIMITER", "*BUS_DELIMITER"]

# marks in the partition's template: \x00 before an index that takes the copy's offset,
# \x01NET:NODE\x02 for a node of a port net, whose place differs from copy to copy
OFFSET_MARK = "\x00"
PORT_NODE = re.compile("\x01(\\d+):(\\d*)\x02")
TEMPLATE_TOKEN = re.compile(r"\*(\d+)(?::(\S+))?|(?<= )([A-Za-z_\\][^\s]*)")
CONNECTION = re.compile(r"\.\s*(\\\S+\s|[A-Za-z_][\w$]*)\s*\(([^()]*)\)")
ELEMENT = re.compile(r"\s*(?:(\\\S+)(?=\s|$)|([A-Za-z_][\w$]*))(?:\s*\[\s*(\d+)\s*\])?\s*(?:,|$)"
                     r"|\s*(\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)\s*(?:,|$)")


class Unplaced(Exception):
    pass


class Net:
    __slots__ = ("index", "total", "first", "last", "conn", "cap", "res", "ports", "deepest")

    def __init__(self, index, total, first):
        self.index = index
        self.total = total
        self.first = first
        self.last = None
        self.conn = []
        self.cap = []
        self.res = []
        self.ports = []
        self.deepest = 0


class Spef:
    def __init__(self, path):
        self.path = path
        self.header = []
        self.values = {}
        self.names = {}
        self.port_lines = []
        self.ports = set()
        self.nets = []
        self.by_index = {}
        self.lines = []

    @property
    def design(self):
        return self.values.get("*DESIGN", "").strip('"')


def spef_escape(name):
    return re.sub(r"([^A-Za-z0-9_])", r"\\\1", name)


def plain(name):
    return re.sub(r"\\(.)", r"\1", name)


def is_float(text):
    try:
        float(text)
    except ValueError:
        return False
    return True


def read_spef(path):
    spef = Spef(path)
    spef.lines = pathlib.Path(path).read_text().split("\n")
    section = "header"
    net = None
    own = ""
    for number, line in enumerate(spef.lines, 1):
        words = line.split()
        if not words:
            continue
        head = words[0]

        # parasitics of the current net
        if section in ("cap", "res") and head.isdigit():
            size = len(words)
            if section == "cap" and size not in (3, 4) or section == "res" and size != 4 or not is_float(words[-1]):
                raise Unplaced(f"{path}:{number}: cannot read '{line.strip()}'")
            for node in words[1:-1]:
                if node[0] != "*" and node not in spef.ports:
                    raise Unplaced(f"{path}:{number}: node {node} is neither indexed nor a port")
                if node.startswith(own):
                    suffix = node[len(own):]
                    if suffix.isdigit() and int(suffix) > net.deepest:
                        net.deepest = int(suffix)
            (net.cap if section == "cap" else net.res).append(number - 1)
            continue
        if section == "conn" and head in ("*I", "*P"):
            if len(words) < 3:
                raise Unplaced(f"{path}:{number}: cannot read '{line.strip()}'")
            net.conn.append(number - 1)
            if head == "*P":
                net.ports.append(words[1])
            continue
        if net is not None and head in ("*CONN", "*CAP", "*RES") and len(words) == 1:
            section = head[1:].lower()
            continue
        if net is not None and head == "*END" and len(words) == 1:
            net.last = number - 1
            net = None
            section = "nets"
            continue
        if head == "*D_NET" and net is None and section in ("ports", "names", "nets", "header"):
            if len(words) != 3 or not re.fullmatch(r"\*\d+", words[1]) or not is_float(words[2]):
                raise Unplaced(f"{path}:{number}: cannot read '{line.strip()}'")
            net = Net(int(words[1][1:]), float(words[2]), number - 1)
            if net.index in spef.by_index:
                raise Unplaced(f"{path}:{number}: net {words[1]} written twice")
            spef.nets.append(net)
            spef.by_index[net.index] = net
            own = words[1] + ":"
            section = "open"
            continue

        # header, name map and ports
        if section == "header" and head in HEADER_KEYS:
            spef.header.append(line)
            spef.values[head] = " ".join(words[1:])
            continue
        if section in ("header", "names") and head == "*NAME_MAP" and len(words) == 1:
            section = "names"
            continue
        if section == "names" and len(words) == 2 and re.fullmatch(r"\*\d+", head):
            spef.names[int(head[1:])] = words[1]
            continue
        if section in ("header", "names") and head == "*PORTS" and len(words) == 1:
            section = "ports"
            continue
        if section == "ports" and len(words) >= 2 and head[0] != "*":
            spef.port_lines.append(line)
            spef.ports.add(head)
            continue
        raise Unplaced(f"{path}:{number}: cannot read '{line.strip()}'")
    if net is not None:
        raise Unplaced(f"{path}: net *{net.index} has no *END")
    for key in ("*DIVIDER", "*DELIMITER", "*C_UNIT"):
        if key not in spef.values:
            raise Unplaced(f"{path}: no {key} line")
    return spef


def port_bits(ports):
    bits = {}
    for name in ports:
        match = re.fullmatch(r"(.+)\[(\d+)\]", name)
        if match:
            bits.setdefault(match.group(1), []).append((int(match.group(2)), name))
        else:
            bits[name] = [(None, name)]
    return {base: [name for _, name in sorted(entries, key=lambda entry: -(entry[0] or 0))]
            for base, entries in bits.items()}


def read_netlist(path, module, ports):
    # the top's net on each pin of each copy, in SPEF form; None where the pin is open or tied
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", pathlib.Path(path).read_text(), flags=re.S)
    bits = port_bits(ports)
    copies = {}
    for match in re.finditer(rf"(?<![\w$\\]){re.escape(module)}\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\(", text):
        instance = match.group(1).strip().lstrip("\\")
        end = text.find(");", match.end())
        if end < 0:
            raise Unplaced(f"{path}: instance {instance} of {module} does not end")
        pins = {}
        for connection in CONNECTION.finditer(text, match.end(), end + 1):
            port = connection.group(1).strip().lstrip("\\")
            if port not in bits:
                raise Unplaced(f"{path}: {instance} connects {port}, which {module} has no port of")
            expression = connection.group(2).strip()
            if expression.startswith("{") and expression.endswith("}"):
                expression = expression[1:-1]
            elements = []
            position = 0
            while position < len(expression):
                element = ELEMENT.match(expression, position)
                if not element or element.end() == position:
                    raise Unplaced(f"{path}: cannot read the connection of {instance}/{port}: '{connection.group(2).strip()}'")
                escaped, name, bit, constant = element.groups()
                if constant is not None:
                    elements.append(None)
                elif escaped is not None:
                    elements.append(spef_escape(escaped[1:]) + (f"[{bit}]" if bit is not None else ""))
                else:
                    elements.append(name + (f"[{bit}]" if bit is not None else ""))
                position = element.end()
            if elements and len(elements) != len(bits[port]):
                raise Unplaced(f"{path}: {instance}/{port} has {len(elements)} bits, {module} has {len(bits[port])}")
            for pin, net in zip(bits[port], elements or [None] * len(bits[port])):
                pins[pin] = net
        copies[instance] = pins
    if not copies:
        raise Unplaced(f"{path}: no instance of {module}")
    return copies


def empty_port_net(part, port):
    # An extractor writes no net for a port with no wire inside, such as an input that drives
    # nothing; the top's part then joins a net that holds only the port's node.
    named = [number for number, name in part.names.items() if plain(name) == plain(port) and number not in part.by_index]
    index = named[0] if named else max(list(part.names) + list(part.by_index) + [0]) + 1
    first = len(part.lines)
    part.lines += [f"*D_NET *{index} 0", "*CONN", f"*P {port} I", "*CAP", f"1 {port} 0", "*RES", "*END"]
    net = Net(index, 0.0, first)
    net.conn = [first + 2]
    net.cap = [first + 4]
    net.last = first + 6
    net.ports = [port]
    part.names[index] = port
    part.ports.add(port)
    part.nets.append(net)
    part.by_index[index] = net
    return index


def join(top, part, netlist, program):
    for key in MATCHED_KEYS:
        if top.values.get(key) != part.values.get(key):
            raise Unplaced(f"{key} differs: '{top.values.get(key)}' in {top.path}, '{part.values.get(key)}' in {part.path}")
    module = part.design
    delimiter = top.values["*DELIMITER"]
    divider = top.values["*DIVIDER"]

    # port nets of the partition
    port_net = {}
    for net in part.nets:
        if len(net.ports) > 1:
            raise Unplaced(f"{part.path}: net *{net.index} ({part.names.get(net.index)}) has {len(net.ports)} ports")
        if net.ports:
            port_net[net.ports[0]] = net.index
    port_nets = set(port_net.values())

    # partition pins on the top's nets
    copy_index = {}
    top_parts = {}
    for net in top.nets:
        for position in net.conn:
            words = top.lines[position].split()
            if words[-1] == module and words[-2] == "*D":
                instance, _, port = words[1].partition(delimiter)
                if not instance.startswith("*") or int(instance[1:]) not in top.names:
                    raise Unplaced(f"{top.path}:{position + 1}: partition pin {words[1]} has no indexed instance")
                copy_index.setdefault(int(instance[1:]), top.names[int(instance[1:])])
                top_parts.setdefault(net.index, []).append((int(instance[1:]), port))

    # copies, named by the netlist and by the top's name map
    netlist_pins = read_netlist(netlist, module, part.ports)
    copy_names = {plain(name): name for name in copy_index.values()}
    for instance in netlist_pins:
        copy_names.setdefault(instance, spef_escape(instance))
    missing = sorted(set(copy_names) - set(netlist_pins))
    if missing:
        raise Unplaced(f"{netlist} has no {module} instance {', '.join(missing)}, which {top.path} connects")
    copies = sorted(copy_names)
    copy_of = {index: copies.index(plain(name)) for index, name in copy_index.items()}

    top_max = max(top.names) if top.names else 0
    top_net_names = {plain(top.names.get(net.index, "")): net.index for net in top.nets}

    # where each copy's port net goes: into a top net, into a net that only the netlist has, or alone
    placement = {}
    for index, pins in top_parts.items():
        for instance, port in pins:
            copy = copy_of[instance]
            if port not in port_net:
                port_net[port] = empty_port_net(part, port)
                port_nets.add(port_net[port])
                print(f"note join spef: {port} has no net in {part.path}, so nothing of the partition joins it")
            key = (copy, port_net[port])
            if key in placement:
                raise Unplaced(f"{top.path}: {copy_names[copies[copy]]}/{port} is on two nets")
            placement[key] = ("top", index)
            wired = netlist_pins[copies[copy]].get(port)
            if wired is None or plain(wired) != plain(top.names.get(index, "")):
                raise Unplaced(f"{copies[copy]}/{port} is on {wired} in {netlist} and on {top.names.get(index)} in {top.path}")
    virtual = {}
    for copy, instance in enumerate(copies):
        for port, index in port_net.items():
            if (copy, index) in placement:
                continue
            wired = netlist_pins[instance].get(port)
            if wired is None:
                placement[(copy, index)] = ("alone", None)
            elif plain(wired) in top_net_names:
                raise Unplaced(f"{instance}/{port} is on {wired} in {netlist}, whose parasitics in {top.path} leave the pin out")
            else:
                virtual.setdefault(wired, []).append((copy, index))
                placement[(copy, index)] = ("netlist", wired)
    virtual_index = {name: top_max + number for number, name in enumerate(sorted(virtual), 1)}
    width = len(str(max(top_max + len(virtual), max(part.names) if part.names else 0)))
    offsets = [(copy + 1) * 10 ** width for copy in range(len(copies))]

    # node numbers in each joined net: the top's own, then each copy's part, then the joined nodes
    join_node = {}
    part_base = {}
    joined = []
    for index in top.by_index:
        if index in top_parts:
            joined.append((f"*{index}", top.by_index[index], [(copy_of[instance], port_net[port]) for instance, port in top_parts[index]]))
    for name in sorted(virtual):
        joined.append((f"*{virtual_index[name]}", None, virtual[name]))
    for name, top_net, pieces in joined:
        deepest = top_net.deepest if top_net else 0
        for key in pieces:
            part_base[key] = (name, deepest)
            deepest += part.by_index[key[1]].deepest
        for key in pieces:
            deepest += 1
            join_node[key] = f"{name}{delimiter}{deepest}"
    pin_node = {}
    for index, pins in top_parts.items():
        for instance, port in pins:
            pin_node[f"*{instance}{delimiter}{port}"] = join_node[(copy_of[instance], port_net[port])]

    def part_node(copy, index, node):
        net = part.by_index[index]
        where = placement[(copy, index)]
        if node == "":
            return join_node[(copy, index)] if where[0] != "alone" else f"*{offsets[copy] + index}{delimiter}{net.deepest + 1}"
        if int(node) > net.deepest:
            raise Unplaced(f"{part.path}: node *{index}{delimiter}{node} is not in its net")
        if where[0] == "alone":
            return f"*{offsets[copy] + index}{delimiter}{node}"
        name, base = part_base[(copy, index)]
        return f"{name}{delimiter}{base + int(node)}"

    def resolve(copy, token):
        if token in port_net:
            return part_node(copy, port_net[token], "")
        head, separator, tail = token.partition(delimiter)
        if not head.startswith("*") or not head[1:].isdigit():
            raise Unplaced(f"{part.path}: cannot place node {token}")
        index = int(head[1:])
        if index in port_nets and separator:
            return part_node(copy, index, tail)
        return f"*{offsets[copy] + index}{separator}{tail}"

    def resolve_top(token):
        if token in pin_node:
            return pin_node[token]
        head = token.partition(delimiter)[0]
        if head.startswith("*") and head[1:].isdigit() and int(head[1:]) in copy_of:
            raise Unplaced(f"{top.path}: node {token} is a partition pin on no net of the top")
        return token

    def assemble(name, top_net, pieces):
        conn, cap, res = [], [], []
        shared = {}
        total = 0.0
        parts = [(None, top_net)] if top_net else []
        parts += [(copy, part.by_index[index]) for copy, index in pieces]
        for copy, net in parts:
            source = top if copy is None else part
            place = resolve_top if copy is None else (lambda token, copy=copy: resolve(copy, token))
            total += net.total
            for position in net.conn:
                words = source.lines[position].split()
                if copy is None and words[-1] == module and words[-2] == "*D" or words[0] == "*P" and copy is not None:
                    continue
                conn.append(" ".join([words[0], place(words[1])] + words[2:]))
            for position in net.cap:
                words = source.lines[position].split()
                nodes = [place(node) for node in words[1:-1]]
                if len(nodes) == 1 and nodes[0] in join_nodes:
                    shared[nodes[0]] = shared.get(nodes[0], 0.0) + float(words[-1])
                else:
                    cap.append(" ".join(nodes + [words[-1]]))
            for position in net.res:
                words = source.lines[position].split()
                res.append(" ".join([place(words[1]), place(words[2]), words[3]]))
        cap += [f"{node} {value:.9g}" for node, value in shared.items()]
        text = [f"*D_NET {name} {total:.9g}", "*CONN"] + conn + ["*CAP"]
        text += [f"{number} {line}" for number, line in enumerate(cap, 1)]
        text += ["*RES"] + [f"{number} {line}" for number, line in enumerate(res, 1)] + ["*END", ""]
        return "\n".join(text)

    join_nodes = set(join_node.values())

    # partition nets other than the port nets, once as a template for every copy
    def template_token(match):
        if match.group(1) is not None:
            index = int(match.group(1))
            node = match.group(2)
            if index in port_nets:
                if node is None or not node.isdigit():
                    raise Unplaced(f"{part.path}: cannot place node *{index}{delimiter}{node} of a port net")
                return f"\x01{index}:{node}\x02"
            return f"*{OFFSET_MARK}{index:0{width}d}" + (f"{delimiter}{node}" if node is not None else "")
        word = match.group(3)
        if word in part.ports:
            if word not in port_net:
                raise Unplaced(f"{part.path}: port {word} is named as a node but has no net")
            return f"\x01{port_net[word]}:\x02"
        return word

    inner = [net for net in part.nets if net.index not in port_nets]
    body = "\n".join("\n".join(part.lines[net.first:net.last + 1]) + "\n" for net in inner)
    template = TEMPLATE_TOKEN.sub(template_token, body)

    # output
    out = []
    for line in top.header:
        key = line.split()[0]
        if key == "*PROGRAM":
            line = f'*PROGRAM "{program}"'
        elif key == "*VERSION":
            line = f'*VERSION "{pathlib.Path(top.path).name} with {len(copies)} copies of {pathlib.Path(part.path).name}"'
        out.append(line)
    out += ["", "*NAME_MAP"]
    out += [f"*{index} {name}" for index, name in top.names.items() if index not in copy_of]
    out += [f"*{virtual_index[name]} {name}" for name in sorted(virtual)]
    for copy, instance in enumerate(copies):
        prefix = copy_names[instance] + divider
        moved = {index for index in port_nets if placement[(copy, index)][0] != "alone"}
        out += [f"*{offsets[copy] + index} {prefix}{name}" for index, name in part.names.items() if index not in moved]
    out += ["", "*PORTS"] + top.port_lines + [""]
    written = 0
    for net in top.nets:
        if net.index in top_parts:
            continue
        text = "\n".join(top.lines[net.first:net.last + 1])
        if any(f"*{instance}{delimiter}" in text for instance in copy_of):
            text = re.sub(r"\*\d+" + re.escape(delimiter) + r"\S+", lambda match: resolve_top(match.group(0)), text)
        out.append(text + "\n")
        written += 1
    for name, top_net, pieces in joined:
        out.append(assemble(name, top_net, pieces))
        written += 1
    for copy in range(len(copies)):
        text = template.replace(OFFSET_MARK, str(copy + 1))
        text = PORT_NODE.sub(lambda match: part_node(copy, int(match.group(1)), match.group(2)), text)
        out.append(text)
        written += len(inner)
        for index in sorted(port_nets):
            if placement[(copy, index)][0] == "alone":
                out.append(assemble(f"*{offsets[copy] + index}", None, [(copy, index)]))
                written += 1
    return "\n".join(out), written, len(joined), copies


def main():
    parser = argparse.ArgumentParser(description="parasitics of the flat design from those of the top and its partition")
    parser.add_argument("top", help="the top's SPEF")
    parser.add_argument("part", help="the partition's SPEF at the same corner")
    parser.add_argument("--netlist", required=True, help="the top's netlist, which names the nets on the partition pins")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    start = time.monotonic()
    try:
        top = read_spef(args.top)
        part = read_spef(args.part)
        text, written, joined, copies = join(top, part, args.netlist, pathlib.Path(sys.argv[0]).name)
    except (Unplaced, OSError) as error:
        print(f"FAIL join spef: {error}")
        return 1
    out = pathlib.Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    temporary = out.with_name(out.name + ".part")
    temporary.write_text(text)
    temporary.replace(out)
    print(f"join spef {out.name}: {written} nets written, {joined} joined across the partition pins, "
          f"{len(copies)} copies ({', '.join(copies)}) in {time.monotonic() - start:.1f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
