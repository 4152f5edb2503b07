#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

EDGES = ["north", "south", "west", "east", "inside"]
DIRECTIONS = {"INPUT": "in", "OUTPUT": "out", "INOUT": "inout", "FEEDTHRU": "feedthrough"}


class Unreadable(Exception):
    pass


def um(value):
    text = f"{value:.3f}"
    return text[:-1] if text.endswith("0") else text


def section(text, name, path):
    start = re.search(rf"^{name} \d+ ;", text, re.M)
    end = text.find(f"\nEND {name}")
    if not start or end < 0:
        raise Unreadable(f"{path}: no {name} section")
    return text[start.end():end]


def transform(box, origin, orientation):
    x0, y0, x1, y1 = box
    corners = [(x0, y0), (x1, y1)]
    turns = {
        "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "E": lambda x, y: (y, -x), "W": lambda x, y: (-y, x),
        "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FE": lambda x, y: (y, x), "FW": lambda x, y: (-y, -x),
    }
    if orientation not in turns:
        raise Unreadable(f"orientation {orientation} is not a DEF orientation")
    points = [turns[orientation](x, y) for x, y in corners]
    xs = [x + origin[0] for x, _ in points]
    ys = [y + origin[1] for _, y in points]
    return (min(xs), min(ys), max(xs), max(ys))


def read_pins(text, path):
    pins = []
    for block in re.split(r"\n\s*-\s+", section(text, "PINS", path))[1:]:
        name = block.split()[0]
        direction = re.search(r"\+ DIRECTION (\S+)", block)
        use = re.search(r"\+ USE (\S+)", block)
        place = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", block)
        shapes = re.findall(r"\+ LAYER (\S+)(?: \+ \S+ \d+)? \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", block)
        if not place or not shapes:
            raise Unreadable(f"{path}: pin {name} has no placed shape")
        origin = (int(place.group(1)), int(place.group(2)))
        boxes = [(layer, transform(tuple(int(value) for value in box), origin, place.group(3)))
                 for layer, *box in shapes]
        pins.append({"name": name, "direction": direction.group(1) if direction else "INPUT",
                     "use": use.group(1) if use else "SIGNAL", "shapes": boxes})
    return pins


def read_stripes(text, path, layer):
    stripes = []
    for block in re.split(r"\n\s*-\s+", section(text, "SPECIALNETS", path))[1:]:
        net = block.split()[0]
        pattern = rf"(?:ROUTED|NEW) {layer} (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)"
        for width, x0, y0, x1, y1 in re.findall(pattern, block):
            x1 = x0 if x1 == "*" else x1
            y1 = y0 if y1 == "*" else y1
            stripes.append((net, int(width), int(x0), int(y0), int(x1), int(y1)))
    return stripes


def layers_used(text, path, name):
    return set(re.findall(r"(?:ROUTED|NEW) (\w+)", section(text, name, path)))


def edge_of(box, die):
    x0, y0, x1, y1 = box
    if y1 == die[3]:
        return "north"
    if y0 == die[1]:
        return "south"
    if x0 == die[0]:
        return "west"
    if x1 == die[2]:
        return "east"
    return "inside"


def describe(pin, die):
    layer, box = pin["shapes"][0]
    edge = edge_of(box, die)
    along = edge in ("north", "south", "inside")
    match = re.fullmatch(r"(.+)\[(\d+)\]", pin["name"])
    return {
        "base": match.group(1) if match else pin["name"],
        "bit": int(match.group(2)) if match else None,
        "direction": DIRECTIONS.get(pin["direction"], pin["direction"].lower()),
        "layer": layer,
        "edge": edge,
        "x": (box[0] + box[2]) / 2,
        "y": (box[1] + box[3]) / 2,
        "position": (box[0] + box[2]) / 2 if along else (box[1] + box[3]) / 2,
        "width": box[2] - box[0] if along else box[3] - box[1],
        "depth": box[3] - box[1] if along else box[2] - box[0],
    }


def runs(bits):
    # consecutive bits on one layer at one width and one pitch; a run of fewer than three is listed bit by bit
    found = []
    for bit in sorted(bits, key=lambda entry: entry["bit"]):
        run = found[-1] if found else None
        if run and bit["bit"] == run[-1]["bit"] + 1 and all(bit[key] == run[-1][key] for key in ("layer", "width", "direction")):
            step = bit["position"] - run[-1]["position"]
            if step != 0 and (len(run) == 1 or step == run[1]["position"] - run[0]["position"]):
                run.append(bit)
                continue
        found.append([bit])
    rows = []
    for run in found:
        if len(run) >= 3:
            rows.append(run)
        else:
            rows.extend([bit] for bit in run)
    return rows


def row(run, units):
    first, last = run[0], run[-1]
    if first["bit"] is None:
        name = first["base"]
    elif len(run) == 1:
        name = f"{first['base']}[{first['bit']}]"
    else:
        name = f"{first['base']}[{last['bit']}:{first['bit']}]"
    place = {}
    for axis in ("x", "y"):
        if first[axis] == last[axis]:
            place[axis] = um(first[axis] / units)
        else:
            place[axis] = f"{um(first[axis] / units)} to {um(last[axis] / units)}"
    pitch = um((run[1]["position"] - run[0]["position"]) / units) if len(run) > 1 else ""
    return [f"``{name}``", first["direction"], first["layer"], place["x"], place["y"], pitch, um(first["width"] / units)]


def table(title, header, rows):
    widths = [max(len(cells[column]) for cells in [header] + rows) for column in range(len(header))]
    rule = "   " + " ".join("=" * width for width in widths)
    lines = [f".. table:: {title}", "", rule, "   " + " ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for cells in rows:
        lines.append("   " + " ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip())
    return lines + [rule, ""]


def stripe_rows(stripes, units):
    groups = {}
    for net, width, x0, y0, x1, y1 in stripes:
        vertical = x0 == x1
        centre = x0 if vertical else y0
        extent = (min(y0, y1), max(y0, y1)) if vertical else (min(x0, x1), max(x0, x1))
        groups.setdefault((net, vertical, width, extent), []).append(centre)
    rows = []
    for (net, vertical, width, extent), centres in sorted(groups.items(), key=lambda item: (item[0][0], min(item[1]))):
        centres = sorted(centres)
        steps = {b - a for a, b in zip(centres, centres[1:])}
        if len(centres) == 1:
            placed, pitch = um(centres[0] / units), ""
        elif len(steps) == 1:
            placed, pitch = f"{um(centres[0] / units)} to {um(centres[-1] / units)}", um(steps.pop() / units)
        else:
            placed, pitch = ", ".join(um(centre / units) for centre in centres), "uneven"
        axis = "x" if vertical else "y"
        span = f"{'y' if vertical else 'x'} {um(extent[0] / units)} to {um(extent[1] / units)}"
        rows.append([net, "vertical" if vertical else "horizontal", um(width / units), str(len(centres)),
                     f"{axis} {placed}", pitch, span])
    return rows


def main():
    parser = argparse.ArgumentParser(description="reStructuredText pin table of a level, from its final DEF")
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--out", required=True, help="reStructuredText file to write")
    parser.add_argument("--block", action="append", default=[], help="master whose placed instances are listed")
    args = parser.parse_args()

    path = args.def_file
    try:
        text = pathlib.Path(path).read_text()
        design = re.search(r"^DESIGN (\S+) ;", text, re.M)
        units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
        die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
        if not design or not units or not die:
            raise Unreadable(f"{path}: no DESIGN, UNITS or rectangular DIEAREA")
        design, units = design.group(1), int(units.group(1))
        die = tuple(int(value) for value in die.groups())
        pins = read_pins(text, path)
        supply_pins = [pin for pin in pins if pin["use"] in ("POWER", "GROUND")]
        signal_pins = [describe(pin, die) for pin in pins if pin not in supply_pins]
        supply_layers = sorted({layer for pin in supply_pins for layer, _ in pin["shapes"]})
        if len(supply_layers) != 1:
            raise Unreadable(f"{path}: supply pins on {len(supply_layers)} layers, where one is expected")
        stripes = read_stripes(text, path, supply_layers[0])
        if not stripes:
            raise Unreadable(f"{path}: no {supply_layers[0]} stripes in SPECIALNETS")
        signal_layers = layers_used(text, path, "NETS")
        power_layers = layers_used(text, path, "SPECIALNETS")
    except (OSError, Unreadable) as error:
        print(f"pin_table: {error}", file=sys.stderr)
        return 1

    lines = [f".. Generated by scripts/pin_table.py from {path}. Run the script again rather than editing this file.", ""]

    # outline
    width, height = (die[2] - die[0]) / units, (die[3] - die[1]) / units
    outline = [["die", f"({um(die[0] / units)}, {um(die[1] / units)}) to ({um(die[2] / units)}, {um(die[3] / units)})"],
               ["size", f"{um(width)} by {um(height)} um"],
               ["signal pins", str(len(signal_pins))]]
    for master in args.block:
        found = re.findall(rf"^\s*-\s+(\S+)\s+{re.escape(master)}\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                           text, re.M)
        if not found:
            print(f"pin_table: {path}: no placed instance of {master}", file=sys.stderr)
            return 1
        for name, x, y, orientation in sorted(found):
            outline.append([f"``{name}`` (``{master}``)", f"origin ({um(int(x) / units)}, {um(int(y) / units)}), {orientation}"])
    lines += table(f"``{design}`` outline, in um from the die's lower-left corner", ["item", "value"], outline)

    # layers
    layer_rows = [["signal wiring", ", ".join(sorted(signal_layers))],
                  ["supply wiring", ", ".join(sorted(power_layers))],
                  ["signal pins", ", ".join(sorted({pin["layer"] for pin in signal_pins}))],
                  ["supply pins", supply_layers[0]]]
    lines += table(f"``{design}`` layers", ["use", "layers"], layer_rows)

    # signal pins by edge
    depths = {round(pin["depth"]) for pin in signal_pins}
    if len(depths) == 1:
        lines += [f"Locations are the centres of the pin shapes. Every signal pin is {um(depths.pop() / units)} um deep "
                  "from its edge, width is measured along the edge, and a row of several bits runs from its lowest bit "
                  "to its highest.", ""]
    else:
        lines += ["Locations are the centres of the pin shapes, width is measured along the edge, and a row of several "
                  "bits runs from its lowest bit to its highest.", ""]
    header = ["port", "dir", "layer", "x (um)", "y (um)", "pitch (um)", "width (um)"]
    for edge in EDGES:
        on_edge = [pin for pin in signal_pins if pin["edge"] == edge]
        if not on_edge:
            continue
        groups = {}
        for pin in on_edge:
            groups.setdefault(pin["base"], []).append(pin)
        rows = []
        for base in sorted(groups):
            scalars = [pin for pin in groups[base] if pin["bit"] is None]
            bits = [pin for pin in groups[base] if pin["bit"] is not None]
            rows += [row([pin], units) for pin in scalars]
            rows += [row(run, units) for run in runs(bits)]
        title = f"``{design}`` {edge} edge, {len(on_edge)} pins" if edge != "inside" else f"``{design}`` pins off the edges"
        lines += table(title, header, rows)

    # supply
    lines += table(f"``{design}`` supply straps on {supply_layers[0]}, the supply pins",
                   ["net", "direction", "width (um)", "straps", "centres (um)", "pitch (um)", "extent (um)"], stripe_rows(stripes, units))

    pathlib.Path(args.out).write_text("\n".join(lines).rstrip() + "\n")
    print(f"pin_table: {len(signal_pins)} signal pins and {len(stripes)} straps of {design} written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
