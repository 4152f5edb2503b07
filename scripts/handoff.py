#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import re
import subprocess
import sys
from pathlib import Path

from lefdef import Unreadable, tokens

SLACK_TOLERANCE_NS = 0.0005
CORNER_ORDER = ("slow", "typical", "fast")


class Failed(Exception):
    pass


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def existing(path):
    if not Path(path).is_file():
        raise Failed(f"{path} is missing")
    return path


# gds

def own_shapes(layout, cell):
    counts = {}
    for index in layout.layer_indexes():
        count = cell.shapes(index).size()
        if count:
            info = layout.get_info(index)
            counts[(info.layer, info.datatype)] = count
    return counts


def children(layout, cell):
    # a cell whose name the level's own layout already held comes in renamed, NAME$1
    return {re.sub(r"\$\d+$", "", layout.cell(child).name): own_shapes(layout, layout.cell(child))
            for child in cell.each_child_cell()}


def read_gds(path):
    import klayout.db as db

    layout = db.Layout()
    layout.read(existing(path))
    return layout


def check_gds(args):
    layout = read_gds(args.gds)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.top]:
        raise Failed(f"{args.gds}: top cells {tops}, expected {args.top}")
    top = layout.cell(args.top)
    if top.bbox().empty():
        raise Failed(f"{args.gds}: {args.top} is empty")
    print(f"{args.top}: {top.bbox().width() * layout.dbu:.2f} x {top.bbox().height() * layout.dbu:.2f} um, "
          f"{top.child_instances()} placements, {sum(own_shapes(layout, top).values())} shapes of its own")
    if not args.block:
        return

    block = layout.cell(args.block)
    if block is None:
        raise Failed(f"{args.gds}: no cell {args.block}")
    placements = 0
    for instance in top.each_inst():
        if instance.cell_index == block.cell_index():
            placements += instance.na * instance.nb if instance.is_regular_array() else 1
    if placements != args.count:
        raise Failed(f"{args.gds}: {args.block} is placed {placements} times, expected {args.count}")
    merged_shapes = own_shapes(layout, block)
    merged_children = children(layout, block)
    if block.bbox().empty() or not merged_shapes or not merged_children:
        raise Failed(f"{args.gds}: {args.block} is an empty reference ({len(merged_shapes)} layers, "
                     f"{len(merged_children)} child cells)")

    # the merged partition must be the partition's own layout, shape for shape on each layer
    alone = read_gds(args.block_gds)
    own = alone.cell(args.block)
    if own is None:
        raise Failed(f"{args.block_gds}: no cell {args.block}")
    if own_shapes(alone, own) != merged_shapes:
        raise Failed(f"{args.gds}: the shapes of {args.block} differ from those of {args.block_gds}")
    if children(alone, own) != merged_children:
        raise Failed(f"{args.gds}: the cells under {args.block} differ from those of {args.block_gds}")
    if own.child_instances() != block.child_instances() or own.bbox() != block.bbox():
        raise Failed(f"{args.gds}: the placements or outline of {args.block} differ from {args.block_gds}")
    print(f"{args.block}: placed {placements} times, {sum(merged_shapes.values())} shapes on {len(merged_shapes)} "
          f"layers and {block.child_instances()} placements of {len(merged_children)} cells, as in {args.block_gds}")


# lef

def read_lef(path):
    words = tokens(existing(path))
    macro = None
    pins = {}
    obstructions = []
    index = 0
    while index < len(words):
        word = words[index]
        if word == "MACRO":
            if macro is not None:
                raise Failed(f"{path}: more than one macro")
            macro = words[index + 1]
            index += 2
        elif word == "PIN" and macro is not None:
            name = words[index + 1]
            pin = {"direction": None, "use": "SIGNAL", "layers": {}}
            index += 2
            layer = None
            while not (words[index] == "END" and words[index + 1] == name):
                if words[index] == "DIRECTION":
                    pin["direction"] = words[index + 1]
                elif words[index] == "USE":
                    pin["use"] = words[index + 1]
                elif words[index] == "LAYER":
                    layer = words[index + 1]
                elif words[index] in ("RECT", "POLYGON") and layer is not None:
                    pin["layers"][layer] = pin["layers"].get(layer, 0) + 1
                index += 1
            pins[name] = pin
            index += 2
        elif word == "OBS":
            index += 1
            while words[index] != "END":
                if words[index] == "LAYER":
                    obstructions.append(words[index + 1])
                index += 1
            index += 1
        else:
            index += 1
    if macro is None:
        raise Failed(f"{path}: no macro")
    return macro, pins, obstructions


def netlist_ports(path, module):
    text = Path(existing(path)).read_text()
    found = re.search(rf"^module\s+{re.escape(module)}\b(.*?)^endmodule", text, re.S | re.M)
    if not found:
        raise Failed(f"{path}: no module {module}")
    ports = {}
    for direction, high, low, name in re.findall(
            r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", found.group(1), re.M):
        if high:
            for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                ports[f"{name}[{bit}]"] = direction
        else:
            ports[name] = direction
    if not ports:
        raise Failed(f"{path}: module {module} declares no ports")
    return ports


def check_lef(args):
    macro, pins, obstructions = read_lef(args.lef)
    if macro != args.macro:
        raise Failed(f"{args.lef}: macro {macro}, expected {args.macro}")
    bare = sorted(name for name, pin in pins.items() if not pin["layers"])
    if bare:
        raise Failed(f"{args.lef}: pins without shapes: {' '.join(bare[:10])}")

    signals = {name: pin for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    ports = netlist_ports(args.netlist, args.macro)
    missing = sorted(set(ports) - set(signals))
    extra = sorted(set(signals) - set(ports))
    if missing or extra:
        raise Failed(f"{args.lef}: pins differ from the ports of {args.netlist} "
                     f"(missing {' '.join(missing[:5]) or 'none'}, extra {' '.join(extra[:5]) or 'none'})")
    wrong = sorted(name for name, pin in signals.items() if (pin["direction"] or "").lower() != ports[name])
    if wrong:
        raise Failed(f"{args.lef}: pin directions differ from the netlist: {' '.join(wrong[:10])}")

    supplies = {name: pin for name, pin in pins.items() if pin["use"] in ("POWER", "GROUND")}
    for use in ("POWER", "GROUND"):
        if not any(pin["use"] == use for pin in supplies.values()):
            raise Failed(f"{args.lef}: no {use.lower()} pin")
    if args.supply_layer:
        off = sorted(name for name, pin in supplies.items() if args.supply_layer not in pin["layers"])
        if off:
            raise Failed(f"{args.lef}: supply pins {' '.join(off)} have no shape on {args.supply_layer}")
    if not obstructions:
        raise Failed(f"{args.lef}: no obstructions")

    by_layer = {}
    for pin in signals.values():
        for layer in pin["layers"]:
            by_layer[layer] = by_layer.get(layer, 0) + 1
    print(f"{macro}: {len(signals)} signal pins, as the netlist's ports, on "
          + ", ".join(f"{layer} ({count})" for layer, count in sorted(by_layer.items())))
    for name, pin in sorted(supplies.items()):
        shapes = ", ".join(f"{layer} ({count} shapes)" for layer, count in sorted(pin["layers"].items()))
        print(f"{macro}: {pin['use'].lower()} pin {name} on {shapes}")
    print(f"{macro}: obstructions on {', '.join(obstructions)}")

    if args.same_as and Path(existing(args.same_as)).read_bytes() != Path(args.lef).read_bytes():
        raise Failed(f"{args.lef} differs from {args.same_as}, written from the same database")


# liberty

def liberty_groups(path):
    text = Path(existing(path)).read_text()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S).replace("\\\n", " ")
    root = {"kind": "", "name": "", "attributes": {}, "groups": []}
    stack = [root]
    pattern = re.compile(r'\s*(?:(\})|([\w.]+)\s*\(([^)]*)\)\s*(\{|;)|([\w.]+)\s*:\s*("[^"]*"|[^;]*?)\s*;)')
    position = 0
    while position < len(text):
        if not text[position:].strip():
            break
        found = pattern.match(text, position)
        if not found:
            raise Failed(f"{path}: cannot read at '{text[position:position + 40].strip()}'")
        position = found.end()
        close, kind, name, opener, attribute, value = found.groups()
        if close:
            stack.pop()
            if not stack:
                raise Failed(f"{path}: unbalanced braces")
        elif opener == "{":
            group = {"kind": kind, "name": name.strip().strip('"'), "attributes": {}, "groups": []}
            stack[-1]["groups"].append(group)
            stack.append(group)
        elif kind:
            stack[-1]["attributes"][kind] = name
        else:
            stack[-1]["attributes"][attribute] = value.strip('"')
    if len(stack) != 1 or len(root["groups"]) != 1:
        raise Failed(f"{path}: not one library")
    return root["groups"][0]


def cell_pins(cell):
    for group in cell["groups"]:
        if group["kind"] == "pin":
            yield group
        elif group["kind"] == "bus":
            yield from (pin for pin in group["groups"] if pin["kind"] == "pin")


def clock_to_output(cell):
    delays = {}
    for pin in cell_pins(cell):
        if pin["attributes"].get("direction") != "output":
            continue
        for timing in pin["groups"]:
            if timing["kind"] != "timing" or timing["attributes"].get("timing_type") not in ("rising_edge", "falling_edge"):
                continue
            for table in timing["groups"]:
                if table["kind"] in ("cell_rise", "cell_fall") and "values" in table["attributes"]:
                    values = [float(value) for value in re.findall(r"-?[\d.]+(?:e-?\d+)?", table["attributes"]["values"])]
                    delays[pin["name"]] = max([delays.get(pin["name"], float("-inf"))] + values)
    return delays


def check_liberty(args):
    views = {}
    for corner, path in zip(CORNER_ORDER, args.libs):
        library = liberty_groups(path)
        if library["name"] != f"{args.cell}_{corner}":
            raise Failed(f"{path}: library {library['name']}, expected {args.cell}_{corner}")
        cells = [group for group in library["groups"] if group["kind"] == "cell"]
        if [cell["name"] for cell in cells] != [args.cell]:
            raise Failed(f"{path}: cells {[cell['name'] for cell in cells]}, expected {args.cell}")
        pins = sorted(pin["name"] for pin in cell_pins(cells[0]))
        delays = clock_to_output(cells[0])
        if not delays:
            raise Failed(f"{path}: no clock-to-output arc")
        voltage = float(library["attributes"].get("nom_voltage", "nan"))
        temperature = float(library["attributes"].get("nom_temperature", "nan"))
        views[corner] = {"path": path, "pins": pins, "delays": delays, "voltage": voltage, "temperature": temperature}
        worst = max(delays, key=delays.get)
        print(f"{args.cell} {corner}: {voltage:g} V, {temperature:g} C, {len(pins)} pins, "
              f"clock to output on {len(delays)} outputs, longest {delays[worst]:.3f} ns ({worst})")

    slow, typical, fast = (views[corner] for corner in CORNER_ORDER)
    if not slow["voltage"] < typical["voltage"] < fast["voltage"]:
        raise Failed(f"{args.cell}: supply voltages {slow['voltage']}, {typical['voltage']}, {fast['voltage']} "
                     "do not rise from slow to fast")
    for view in (typical, fast):
        if view["pins"] != slow["pins"]:
            raise Failed(f"{view['path']}: pins differ from {slow['path']}")
        if set(view["delays"]) != set(slow["delays"]):
            raise Failed(f"{view['path']}: outputs with clock-to-output arcs differ from {slow['path']}")
    unordered = sorted(name for name in slow["delays"]
                       if not fast["delays"][name] < typical["delays"][name] < slow["delays"][name])
    if unordered:
        raise Failed(f"{args.cell}: clock to output not shorter at fast than at typical and slow on "
                     f"{' '.join(unordered[:10])}")
    print(f"{args.cell}: clock to output shorter at fast than at typical, and at typical than at slow, "
          f"on all {len(slow['delays'])} outputs")


# spef

def check_spef(args):
    header = {}
    with open(existing(args.spef)) as stream:
        for line in stream:
            if line.startswith("*NAME_MAP") or line.startswith("*D_NET"):
                break
            parts = line.split(None, 1)
            if len(parts) == 2 and parts[0].startswith("*"):
                header[parts[0]] = parts[1].strip()
    if header.get("*DESIGN", "").strip('"') != args.design:
        raise Failed(f"{args.spef}: design {header.get('*DESIGN')}, expected {args.design}")
    for key in ("*T_UNIT", "*C_UNIT", "*R_UNIT"):
        if key not in header:
            raise Failed(f"{args.spef}: no {key}")
    print(f"{args.spef}: {args.design}, {header['*C_UNIT']}, {header['*R_UNIT']}")


# sdc

def check_sdc(args):
    text = Path(existing(args.sdc)).read_text()
    lines = [line for line in text.replace("\\\n", " ").splitlines() if line.strip() and not line.startswith("#")]
    for line in lines:
        command = line.split()[0]
        # names in braces may hold a '$', which Tcl leaves alone there
        bare = re.sub(r"\{[^{}]*\}", "", line)
        if command in ("source", "read_sdc", "include", "set", "proc", "if", "foreach", "exec") or "$" in bare:
            raise Failed(f"{args.sdc}: not a plain constraint: {line[:100]}")
    commands = {}
    for line in lines:
        commands[line.split()[0]] = commands.get(line.split()[0], 0) + 1
    for needed in ("create_clock", "set_input_delay", "set_output_delay", "set_case_analysis"):
        if not commands.get(needed):
            raise Failed(f"{args.sdc}: no {needed}")
    for case in args.case:
        port, value = case.split("=")
        if f"set_case_analysis {value} [get_ports {{{port}}}]" not in lines:
            raise Failed(f"{args.sdc}: mode {args.mode} needs {port} held at {value}")

    slacks = {}
    for line in Path(existing(args.log)).read_text().splitlines():
        if re.match(r"(Warning|Error|\[WARNING|\[ERROR)", line):
            raise Failed(f"{args.log}: {line}")
        found = re.match(r"slack (setup|hold) (-?[\d.]+)$", line)
        if found:
            slacks[found.group(1)] = float(found.group(2))
    if set(slacks) != {"setup", "hold"}:
        raise Failed(f"{args.log}: no setup and hold slack")
    figures = json.loads(Path(existing(args.report)).read_text()).get("figures", {})
    for side in ("setup", "hold"):
        key = f"{side}_slack_{args.mode}_{args.corner}_ns"
        if key not in figures:
            raise Failed(f"{args.report}: no figure {key}")
        if abs(slacks[side] - figures[key]) > SLACK_TOLERANCE_NS:
            raise Failed(f"{args.sdc}: {side} slack {slacks[side]:.6f} ns read alone, sign-off's {figures[key]:.6f} ns")
    print(f"{args.sdc}: {len(lines)} constraints, read alone: setup {slacks['setup']:+.6f} ns, "
          f"hold {slacks['hold']:+.6f} ns, as sign-off's {args.mode} mode at {args.corner}")


# manifest

def pairs(values, what):
    found = {}
    for value in values:
        if "=" not in value:
            raise Failed(f"{what} {value} is not LEVEL=PATH")
        level, path = value.split("=", 1)
        found.setdefault(level, []).append(path)
    return found


def signed_entry(inputs, path):
    # an ECO's run also names its start database, so a path that the run names as given wins
    exact = [key for key in inputs if os.path.normpath(key) == os.path.normpath(path)]
    if exact:
        return exact
    tail = "/".join(Path(path).parts[-2:])
    return [key for key in inputs if key.endswith("/" + tail) or key == tail]


def read_run(level, run, signed):
    report_path = existing(os.path.join(run, "report.json"))
    report = json.loads(Path(report_path).read_text())
    if report.get("top") != level:
        raise Failed(f"{report_path}: a run of {report.get('top')}, not {level}")
    # an open run hands off too, with what stays open in the manifest, as the pending list allows
    if report.get("verdict") not in ("PASS", "OPEN"):
        raise Failed(f"{report_path}: verdict {report.get('verdict')}, not PASS or OPEN")
    inputs = report.get("inputs", {})
    matched = {}
    for path in signed:
        keys = signed_entry(inputs, path)
        if not keys:
            raise Failed(f"{report_path}: names no checksum of {path}")
        digest = sha256(existing(path))
        for key in keys:
            if inputs[key] != digest:
                raise Failed(f"{report_path}: {key} was signed off as {inputs[key][:12]}, {path} is {digest[:12]}")
        matched[path] = digest
    statuses = {}
    for check in report.get("checks", {}).values():
        statuses[check.get("status")] = statuses.get(check.get("status"), 0) + 1
    open_checks = sorted(name for name, check in report.get("checks", {}).items()
                         if str(check.get("status", "")).lower() not in ("pass", "n/a"))
    if report["verdict"] == "OPEN" and not open_checks:
        raise Failed(f"{report_path}: verdict OPEN with no check open")
    return {"level": level, "run": run, "verdict": report["verdict"], "signoff_version": report.get("version"),
            "checks": statuses, "open": open_checks, "not_run": report.get("not_run", []), "signed": matched}


def describe(name, levels):
    kinds = {".gds": "layout", ".lef": "abstract", ".lib": "timing model", ".v": "netlist",
             ".spef": "parasitics", ".sdc": "constraints"}
    stem, suffix = os.path.splitext(name)
    entry = {"kind": kinds.get(suffix, "other")}
    level = max((level for level in levels if stem == level or stem.startswith(level + "_")), key=len, default=None)
    if level is None:
        raise Failed(f"{name} belongs to none of the levels {' '.join(levels)}")
    entry["level"] = level
    rest = stem[len(level) + 1:].split("_") if stem != level else []
    if suffix == ".sdc" and len(rest) == 2:
        entry["mode"], entry["corner"] = rest
    elif suffix in (".lib", ".spef") and len(rest) == 1:
        entry["corner"] = rest[0]
    if suffix == ".lib":
        entry["mode"] = "func"
    return entry


def git(root, *words):
    return subprocess.run(["git", "-C", root, *words], check=True, capture_output=True, text=True).stdout


def write_manifest(args):
    out = Path(args.out)
    expected = sorted(Path(path).name for path in args.files)
    for name in expected:
        existing(out / name)
    present = sorted(path.name for path in out.iterdir() if path.is_file() and path.name != args.name)
    unexpected = sorted(set(present) - set(expected))
    if unexpected:
        raise Failed(f"{out}: files outside the hand-off: {' '.join(unexpected)}")

    runs = pairs(args.run, "--run")
    signed = pairs(args.signed, "--signed")
    databases = pairs(args.database, "--database")
    signoff = []
    for level, (run,) in runs.items():
        entry = read_run(level, run, signed.get(level, []))
        signoff.append(entry)
        held = f", open: {', '.join(entry['open'])}" if entry["open"] else ""
        print(f"{level}: {run} gives {entry['verdict']} on {len(entry['signed'])} signed inputs of the hand-off{held}")

    status = git(args.root, "status", "--porcelain")
    manifest = {
        "release": args.release,
        "commit": git(args.root, "rev-parse", "HEAD").strip(),
        "dirty": bool(status.strip()),
        "changed": [line[3:] for line in status.splitlines()],
        "databases": {level: paths[0] for level, paths in databases.items()},
        "signoff": signoff,
        "parasitics": args.parasitics,
        "units": {"time": "ns", "capacitance": "pF", "resistance": "kohm"},
        "files": [dict(name=name, sha256=sha256(out / name), bytes=(out / name).stat().st_size, **describe(name, list(runs)))
                  for name in expected],
    }
    target = out / args.name
    target.write_text(json.dumps(manifest, indent=1) + "\n")
    print(f"{target}: release {manifest['release']}, {len(expected)} files, commit {manifest['commit'][:12]}"
          + (" with local changes" if manifest["dirty"] else ""))


def main():
    parser = argparse.ArgumentParser(description="views for chip integration, checked as they are gathered")
    commands = parser.add_subparsers(dest="command", required=True)

    gds = commands.add_parser("gds", help="a level's GDS, with its partitions merged")
    gds.add_argument("gds")
    gds.add_argument("--top", required=True)
    gds.add_argument("--block", help="a hardened partition that the layout must hold drawn")
    gds.add_argument("--count", type=int, default=1, help="placements of the partition")
    gds.add_argument("--block-gds", help="the partition's own GDS")
    gds.set_defaults(check=check_gds)

    lef = commands.add_parser("lef", help="a level's abstract against its netlist")
    lef.add_argument("lef")
    lef.add_argument("--macro", required=True)
    lef.add_argument("--netlist", required=True)
    lef.add_argument("--supply-layer", help="layer that every supply pin must reach")
    lef.add_argument("--same-as", help="a LEF that must be equal, byte for byte")
    lef.set_defaults(check=check_lef)

    liberty = commands.add_parser("liberty", help="a level's timing models at the slow, typical and fast corners")
    liberty.add_argument("libs", nargs=3, metavar="LIB", help="slow, typical and fast, in this order")
    liberty.add_argument("--cell", required=True)
    liberty.set_defaults(check=check_liberty)

    spef = commands.add_parser("spef", help="a level's parasitics")
    spef.add_argument("spef")
    spef.add_argument("--design", required=True)
    spef.set_defaults(check=check_spef)

    sdc = commands.add_parser("sdc", help="written constraints, read alone, against sign-off's slack")
    sdc.add_argument("sdc")
    sdc.add_argument("--mode", required=True)
    sdc.add_argument("--case", action="append", default=[], help="PORT=VALUE that the mode holds")
    sdc.add_argument("--log", required=True, help="log of the timer that read the constraints alone")
    sdc.add_argument("--report", required=True, help="sign-off's report.json")
    sdc.add_argument("--corner", required=True, help="sign-off's name of the corner")
    sdc.set_defaults(check=check_sdc)

    manifest = commands.add_parser("manifest", help="checksums, commit and the sign-off runs of the hand-off")
    manifest.add_argument("out")
    manifest.add_argument("files", nargs="+")
    manifest.add_argument("--name", default="MANIFEST.json")
    manifest.add_argument("--root", default=".")
    manifest.add_argument("--run", action="append", default=[], help="LEVEL=FOLDER of a sign-off run")
    manifest.add_argument("--signed", action="append", default=[], help="LEVEL=FILE that the run must name")
    manifest.add_argument("--database", action="append", default=[], help="LEVEL=FOLDER of its layout")
    manifest.add_argument("--release", required=True, help="the release that the hand-off delivers")
    manifest.add_argument("--parasitics", required=True, help="where the SPEF comes from")
    manifest.set_defaults(check=write_manifest)

    args = parser.parse_args()
    try:
        args.check(args)
    except (Failed, Unreadable) as error:
        print(f"FAIL handoff {args.command}: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
