#!/usr/bin/env python3
"""Abstract against the final layout"""

import argparse
import re
import sys

# DEF orientations as (x, y) -> (x', y') about the pin's placed point
ORIENT = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (-y, x),
    "W": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FE": lambda x, y: (y, x),
    "FW": lambda x, y: (-y, -x),
}


class CheckError(Exception):
    pass


def netlist_ports(path, module):
    """Port bits and directions of one module of a structural netlist"""
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
    match = re.search(r"\bmodule\s+" + re.escape(module) + r"\b(.*?)\bendmodule\b", text, re.S)
    if not match:
        raise CheckError(f"{path}: no module {module}")
    body = match.group(1)
    ports = {}
    for direction, msb, lsb, names in re.findall(
            r"\b(input|output|inout)\s+(?:wire\s+)?(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?([^;]+);", body):
        for name in names.split(","):
            name = name.strip()
            if not re.fullmatch(r"[A-Za-z_][\w$]*", name):
                raise CheckError(f"{path}: unparsed port declaration '{name}'")
            if msb == "":
                ports[name] = direction
            else:
                low, high = sorted((int(msb), int(lsb)))
                for bit in range(low, high + 1):
                    ports[f"{name}[{bit}]"] = direction
    if not ports:
        raise CheckError(f"{path}: module {module} declares no port")
    return ports


def lef_tokens(path):
    with open(path) as handle:
        for line in handle:
            line = line.split("#", 1)[0]
            yield from line.replace(";", " ; ").split()


def read_lef(path, macro):
    """Size and pins of one macro: {pin: {"direction", "use", "shapes": [(layer, box)]}}"""
    tokens = list(lef_tokens(path))
    try:
        start = tokens.index("MACRO")
        while tokens[start + 1] != macro:
            start = tokens.index("MACRO", start + 1)
    except (ValueError, IndexError):
        raise CheckError(f"{path}: no MACRO {macro}")
    size = None
    origin = (0.0, 0.0)
    pins = {}
    position = start + 2
    while position < len(tokens):
        token = tokens[position]
        if token == "END" and tokens[position + 1] == macro:
            break
        if token == "SIZE":
            size = (float(tokens[position + 1]), float(tokens[position + 3]))
            position += 4
        elif token == "ORIGIN":
            origin = (float(tokens[position + 1]), float(tokens[position + 2]))
            position += 3
        elif token == "PIN":
            name = tokens[position + 1]
            pin = {"direction": None, "use": "SIGNAL", "shapes": []}
            position += 2
            layer = None
            while not (tokens[position] == "END" and tokens[position + 1] == name):
                word = tokens[position]
                if word == "DIRECTION":
                    pin["direction"] = tokens[position + 1]
                elif word == "USE":
                    pin["use"] = tokens[position + 1]
                elif word == "LAYER":
                    layer = tokens[position + 1]
                elif word == "RECT":
                    values = tokens[position + 1:position + 5]
                    if "MASK" in values or layer is None:
                        raise CheckError(f"{path}: pin {name} has a RECT that this check cannot read")
                    box = tuple(float(value) for value in values)
                    pin["shapes"].append((layer, box))
                elif word == "POLYGON":
                    raise CheckError(f"{path}: pin {name} has a POLYGON, which this check cannot read")
                position += 1
            pins[name] = pin
            position += 2
        else:
            position += 1
    if size is None:
        raise CheckError(f"{path}: MACRO {macro} has no SIZE")
    if origin != (0.0, 0.0):
        raise CheckError(f"{path}: MACRO {macro} has ORIGIN {origin}, expected 0 0")
    return size, pins


def read_def(path):
    """Units, die box, pins {pin: {"direction", "use", "shapes": [(layer, box)]}} in um, and special nets"""
    units = None
    die = None
    pins = {}
    special_nets = set()
    in_pins = False
    pins_done = False
    in_special = False
    current = None
    pending = []

    def place(x, y, orient):
        transform = ORIENT.get(orient)
        if transform is None:
            raise CheckError(f"{path}: pin {current} has orientation {orient}")
        for layer, (x1, y1, x2, y2) in pending:
            ax, ay = transform(x1, y1)
            bx, by = transform(x2, y2)
            box = (min(ax, bx) + x, min(ay, by) + y, max(ax, bx) + x, max(ay, by) + y)
            pins[current]["shapes"].append((layer, tuple(value / units for value in box)))
        pending.clear()

    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if pins_done:
                if words[0] == "SPECIALNETS":
                    in_special = True
                elif in_special and words[0] == "END" and words[1:2] == ["SPECIALNETS"]:
                    break
                elif in_special and words[0] == "-" and len(words) > 1:
                    special_nets.add(words[1])
                continue
            if not in_pins:
                if words[0] == "UNITS":
                    units = float(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?", line)]
                    if len(numbers) != 4:
                        raise CheckError(f"{path}: DIEAREA is not a rectangle: {line.strip()}")
                    die = numbers
                elif words[0] == "PINS":
                    in_pins = True
                continue
            if words[0] == "END" and words[1:2] == ["PINS"]:
                pins_done = True
                continue
            if words[0] == "-":
                current = words[1]
                pins[current] = {"direction": None, "use": "SIGNAL", "shapes": []}
                pending.clear()
            for key, value in re.findall(r"\+\s*(DIRECTION|USE)\s+(\S+)", line):
                pins[current][key.lower()] = value
            for layer, *box in re.findall(
                    r"\+\s*LAYER\s+(\S+)\s+(?:MASK\s+\d+\s+)?(?:SPACING\s+\d+\s+)?"
                    r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", line):
                pending.append((layer, tuple(float(value) for value in box)))
            placed = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", line)
            if placed:
                place(float(placed.group(1)), float(placed.group(2)), placed.group(3))
            elif re.search(r"\+\s*(POLYGON|VIA)\b", line):
                raise CheckError(f"{path}: pin {current} has a shape this check cannot read: {line.strip()}")
    if units is None or die is None:
        raise CheckError(f"{path}: no UNITS or DIEAREA")
    if not in_pins:
        raise CheckError(f"{path}: no PINS section")
    die = [value / units for value in die]
    return units, die, pins, special_nets


def inside(inner, outer, tolerance):
    return (inner[0] >= outer[0] - tolerance and inner[1] >= outer[1] - tolerance
            and inner[2] <= outer[2] + tolerance and inner[3] <= outer[3] + tolerance)


def check_gds(path, top, die, tolerance, allow_empty):
    """Top cell name and extent of the merged layout, and its cells without a drawing"""
    import klayout.db as db
    layout = db.Layout()
    layout.read(path)
    tops = [cell.name for cell in layout.top_cells()]
    problems = []
    if tops != [top]:
        problems.append(f"GDS top cells {tops}, expected only {top}")
        return problems, None
    cell = layout.top_cell()
    box = cell.dbbox()
    extent = (box.left, box.bottom, box.right, box.top)
    if not inside(extent, (0.0, 0.0, die[2] - die[0], die[3] - die[1]), tolerance):
        problems.append(f"GDS extent {extent} leaves the die")
    empty = sorted(child.name for child in layout.each_cell()
                   if child.cell_index() != cell.cell_index() and child.is_empty() and child.child_cells() == 0)
    unexpected = [name for name in empty if not any(name.startswith(prefix) for prefix in allow_empty)]
    if unexpected:
        problems.append(f"GDS cells without layout: {' '.join(unexpected[:10])}")
    return problems, (extent, empty)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--gds")
    parser.add_argument("--allow-empty", default="fakeram")
    parser.add_argument("--tolerance", type=float, default=0.001, help="um")
    args = parser.parse_args()
    tolerance = args.tolerance
    problems = []

    try:
        ports = netlist_ports(args.netlist, args.top)
        size, lef_pins = read_lef(args.lef, args.top)
        units, die, def_pins, special_nets = read_def(args.def_path)
    except (OSError, CheckError, ValueError, IndexError) as error:
        print(f"check-abstract: FAIL, {error}")
        return 1
    print(f"check-abstract: {args.top}: {len(ports)} netlist ports, {len(def_pins)} DEF pins, "
          f"{len(lef_pins)} LEF pins")

    # Compare the outline
    die_size = (die[2] - die[0], die[3] - die[1])
    print(f"check-abstract: LEF size {size[0]:.3f} x {size[1]:.3f} um, DEF die {die_size[0]:.3f} x {die_size[1]:.3f} um")
    if abs(size[0] - die_size[0]) > tolerance or abs(size[1] - die_size[1]) > tolerance:
        problems.append(f"LEF size {size[0]} x {size[1]} differs from the DEF die {die_size[0]:.3f} x {die_size[1]:.3f}")
    outline = (0.0, 0.0, size[0], size[1])

    # Match every netlist port to a pin of the layout and of the abstract
    for name, direction in sorted(ports.items()):
        if name not in def_pins:
            problems.append(f"port {name} has no pin in the DEF")
        if name not in lef_pins:
            problems.append(f"port {name} has no pin in the LEF")
        elif (lef_pins[name]["direction"] or "").lower() != direction:
            problems.append(f"pin {name} is {lef_pins[name]['direction']} in the LEF, {direction} in the netlist")
    # A grid fed at bumps has its supply nets in the DEF but no supply pins
    grid_only = []
    for name, pin in sorted(lef_pins.items()):
        if name in def_pins or name in ports:
            continue
        if pin["use"] in ("POWER", "GROUND") and name in special_nets:
            grid_only.append(name)
            for layer, box in pin["shapes"]:
                if not inside(box, outline, tolerance):
                    problems.append(f"LEF supply pin {name} shape {box} on {layer} leaves the outline")
        else:
            problems.append(f"LEF pin {name} is neither a port nor a DEF pin")
    if grid_only:
        print(f"check-abstract: supply pins of the LEF that the DEF has as special nets without pins: {' '.join(grid_only)}")

    # Match layout pin shapes to the abstract
    compared = 0
    for name, pin in sorted(def_pins.items()):
        if name not in lef_pins:
            if name not in ports:
                problems.append(f"DEF pin {name} ({pin['use']}) has no pin in the LEF")
            continue
        lef_shapes = lef_pins[name]["shapes"]
        if not pin["shapes"]:
            problems.append(f"DEF pin {name} has no shape")
        if not lef_shapes:
            problems.append(f"LEF pin {name} has no shape")
        def_layers = {layer for layer, _ in pin["shapes"]}
        lef_layers = {layer for layer, _ in lef_shapes}
        if def_layers != lef_layers:
            problems.append(f"pin {name} is on {sorted(lef_layers)} in the LEF, {sorted(def_layers)} in the DEF")
        for layer, box in lef_shapes:
            if not inside(box, outline, tolerance):
                problems.append(f"LEF pin {name} shape {box} on {layer} leaves the outline")
        for layer, box in pin["shapes"]:
            relative = (box[0] - die[0], box[1] - die[1], box[2] - die[0], box[3] - die[1])
            if not any(shape_layer == layer and inside(relative, shape, tolerance)
                       for shape_layer, shape in lef_shapes):
                problems.append(f"pin {name} shape {tuple(round(value, 3) for value in relative)} on {layer} "
                                f"of the DEF is not covered by the LEF")
            compared += 1
    print(f"check-abstract: {compared} DEF pin shapes compared with the LEF")

    # Read the merged layout as the integrator streams it in
    if args.gds:
        gds_problems, found = check_gds(args.gds, args.top, die, tolerance, args.allow_empty.split())
        problems += gds_problems
        if found:
            extent, empty = found
            names = sorted({re.sub(r"_\d+$", "", name) for name in empty}) or ["none"]
            print(f"check-abstract: GDS top cell {args.top}, extent "
                  f"{extent[0]:.3f} {extent[1]:.3f} {extent[2]:.3f} {extent[3]:.3f} um, "
                  f"{len(empty)} cells without layout ({' '.join(names)})")

    for problem in problems[:50]:
        print(f"check-abstract: {problem}")
    if len(problems) > 50:
        print(f"check-abstract: {len(problems) - 50} more problems")
    if problems:
        print(f"check-abstract: {args.top} FAIL, {len(problems)} problems")
        return 1
    print(f"check-abstract: {args.top} pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
