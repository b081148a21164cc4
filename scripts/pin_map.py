#!/usr/bin/env python3
"""Pin map tables from a DEF (pin_map.py LAYOUT.def)"""

import argparse
import re
import sys
from collections import defaultdict

LANE_PORTS = ("key_valid", "key_ready", "key_flow", "key_tag",
              "res_valid", "res_hit", "res_flow_id", "res_tag")
EDGES = ("south", "north", "west", "east")
TOKEN = re.compile(r"\(|\)|;|[^\s();]+")

# Pin shape offsets for each DEF orientation
ORIENT = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


class DefError(Exception):
    pass


def read_header_and_pins(path):
    units = None
    die = None
    pins_text = []
    in_pins = False
    with open(path, errors="replace") as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if in_pins:
                if words[:2] == ["END", "PINS"]:
                    return units, die, " ".join(pins_text)
                pins_text.append(line)
            elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(n) for n in re.findall(r"-?\d+", line)]
                if len(numbers) != 4:
                    raise DefError("DIEAREA is not a rectangle")
                die = numbers
            elif words[0] == "PINS":
                pins_text.append(line)
                in_pins = True
    raise DefError("no PINS section" if not in_pins else "PINS section has no END PINS")


def point(tokens, index):
    if tokens[index] != "(" or tokens[index + 3] != ")":
        raise DefError(f"expected a point at '{' '.join(tokens[index:index + 4])}'")
    return int(tokens[index + 1]), int(tokens[index + 2]), index + 4


def parse_pin(tokens):
    name = tokens[1]
    ports = [{"shapes": [], "place": None}]
    use = "SIGNAL"
    index = 2
    while index < len(tokens):
        if tokens[index] != "+":
            raise DefError(f"pin {name}: unexpected '{tokens[index]}'")
        keyword = tokens[index + 1]
        index += 2
        if keyword == "PORT":
            if ports[-1]["shapes"] or ports[-1]["place"]:
                ports.append({"shapes": [], "place": None})
        elif keyword == "USE":
            use = tokens[index]
            index += 1
        elif keyword == "LAYER":
            layer = tokens[index]
            index += 1
            while tokens[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                index += 2
            x0, y0, index = point(tokens, index)
            x1, y1, index = point(tokens, index)
            ports[-1]["shapes"].append((layer, x0, y0, x1, y1))
        elif keyword == "POLYGON":
            layer = tokens[index]
            index += 1
            while tokens[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                index += 2
            xs, ys = [], []
            while index < len(tokens) and tokens[index] == "(":
                x, y, index = point(tokens, index)
                xs.append(x)
                ys.append(y)
            ports[-1]["shapes"].append((layer, min(xs), min(ys), max(xs), max(ys)))
        elif keyword in ("PLACED", "FIXED", "COVER"):
            x, y, index = point(tokens, index)
            orient = tokens[index]
            if orient not in ORIENT:
                raise DefError(f"pin {name}: unknown orientation {orient}")
            ports[-1]["place"] = (x, y, orient)
            index += 1
        else:
            while index < len(tokens) and tokens[index] != "+":
                index += 1

    # Turn each port's shapes into die coordinates
    shapes = []
    for port in ports:
        if not port["shapes"]:
            continue
        if port["place"] is None:
            raise DefError(f"pin {name} is not placed")
        x, y, orient = port["place"]
        turn = ORIENT[orient]
        for layer, x0, y0, x1, y1 in port["shapes"]:
            ax, ay = turn(x0, y0)
            bx, by = turn(x1, y1)
            shapes.append((layer, x + min(ax, bx), y + min(ay, by), x + max(ax, bx), y + max(ay, by)))
    if not shapes:
        raise DefError(f"pin {name} has no shape")
    return name, use, shapes


def read_pins(path):
    units, die, text = read_header_and_pins(path)
    if units is None or die is None:
        raise DefError("no UNITS or DIEAREA before PINS")
    tokens = TOKEN.findall(text)
    if len(tokens) < 3 or tokens[0] != "PINS" or not tokens[1].isdigit() or tokens[2] != ";":
        raise DefError("PINS has no count")
    count = int(tokens[1])
    pins = []
    statement = []
    for token in tokens[3:]:
        if token == ";":
            if not statement or statement[0] != "-":
                raise DefError(f"pin statement does not start with '-': {' '.join(statement[:6])}")
            pins.append(parse_pin(statement))
            statement = []
        else:
            statement.append(token)
    if statement or len(pins) != count:
        raise DefError(f"PINS declares {count} pins, {len(pins)} read")
    return units, die, pins


def edge_of(shapes, die):
    x0 = min(s[1] for s in shapes)
    y0 = min(s[2] for s in shapes)
    x1 = max(s[3] for s in shapes)
    y1 = max(s[4] for s in shapes)
    if y0 <= die[1]:
        return "south"
    if y1 >= die[3]:
        return "north"
    if x0 <= die[0]:
        return "west"
    if x1 >= die[2]:
        return "east"
    return None


def um(value, units):
    return f"{value / units:.3f}"


def span(values, units):
    low, high = min(values), max(values)
    return um(low, units) if low == high else f"{um(low, units)} to {um(high, units)}"


def bus_name(base, bits):
    if bits == [None]:
        return base
    return f"{base}[{max(bits)}:{min(bits)}]" if len(bits) > 1 else f"{base}[{bits[0]}]"


def list_table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" if cell != "" else "     -" for cell in row[1:])
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout")
    args = parser.parse_args()

    # Read the pins
    try:
        units, die, pins = read_pins(args.layout)
    except (DefError, OSError, IndexError, ValueError) as error:
        print(f"pin_map: {args.layout}: {error}", file=sys.stderr)
        return 1
    print(f"pin_map: {len(pins)} pins on a die of {um(die[2] - die[0], units)} x {um(die[3] - die[1], units)} um",
          file=sys.stderr)

    # Sort signal pins into lane and other groups, power pins apart
    ports = {}
    power = []
    for name, use, shapes in pins:
        if use in ("POWER", "GROUND"):
            power.append((name, shapes))
            continue
        match = re.fullmatch(r"(\w+)(?:\[(\d+)\])?", name)
        if not match:
            print(f"pin_map: {args.layout}: cannot read pin name {name}", file=sys.stderr)
            return 1
        edge = edge_of(shapes, die)
        if edge is None:
            print(f"pin_map: {args.layout}: pin {name} is on no edge", file=sys.stderr)
            return 1
        bit = None if match.group(2) is None else int(match.group(2))
        layer = shapes[0][0]
        along = (shapes[0][1] + shapes[0][3]) // 2 if edge in ("south", "north") \
            else (shapes[0][2] + shapes[0][4]) // 2
        ports.setdefault(match.group(1), []).append((bit, edge, layer, along))

    # Count the lanes by the width of key_valid
    lanes = len(ports.get("key_valid", []))
    lane_cells = defaultdict(dict)
    lane_layers = defaultdict(set)
    other_rows = []
    for base, items in ports.items():
        if base in LANE_PORTS and lanes and len(items) % lanes == 0:
            width = len(items) // lanes
            for lane in range(lanes):
                group = [item for item in items if item[0] // width == lane]
                edges = {item[1] for item in group}
                if len(edges) != 1:
                    print(f"pin_map: {args.layout}: lane {lane} of {base} spans edges {sorted(edges)}",
                          file=sys.stderr)
                    return 1
                edge = edges.pop()
                lane_cells[edge].setdefault(lane, {})[base] = span([item[3] for item in group], units)
                lane_layers[edge].update(item[2] for item in group)
            continue
        groups = defaultdict(list)
        for item in items:
            groups[(item[1], item[2])].append(item)
        for (edge, layer), group in groups.items():
            alongs = [item[3] for item in group]
            other_rows.append((EDGES.index(edge), min(alongs), [
                edge, f"``{bus_name(base, sorted(item[0] for item in group) if group[0][0] is not None else [None])}``",
                layer, str(len(group)), um(min(alongs), units), um(max(alongs), units)]))

    # Print one table of lanes for each edge that has them
    for edge in EDGES:
        if edge not in lane_cells:
            continue
        names = [name for name in LANE_PORTS if any(name in cells for cells in lane_cells[edge].values())]
        axis = "x" if edge in ("south", "north") else "y"
        rows = [[str(lane)] + [lane_cells[edge][lane].get(name, "") for name in names]
                for lane in sorted(lane_cells[edge])]
        title = f"Lanes on the {edge} edge, {', '.join(sorted(lane_layers[edge]))}, {axis} in um"
        print(list_table(title, ["lane"] + [f"``{name}``" for name in names], rows))

    # Print the other signal pins by edge
    rows = [row for _, _, row in sorted(other_rows, key=lambda entry: (entry[0], entry[1]))]
    print(list_table("Other signal pins, x on the south and north edges and y on the west and east edges, in um",
                     ["edge", "port", "layer", "pins", "from", "to"], rows))

    # Print the supply pins, with their stripes
    if power:
        rows = []
        for name, shapes in sorted(power):
            layers = sorted({shape[0] for shape in shapes})
            horizontal = all(s[3] - s[1] >= s[4] - s[2] for s in shapes)
            widths = {(s[4] - s[2]) if horizontal else (s[3] - s[1]) for s in shapes}
            centres = sorted(((s[2] + s[4]) // 2) if horizontal else ((s[1] + s[3]) // 2) for s in shapes)
            steps = {b - a for a, b in zip(centres, centres[1:])}
            across, along = ("y", "x") if horizontal else ("x", "y")
            extent = [s[1] for s in shapes] + [s[3] for s in shapes] if horizontal \
                else [s[2] for s in shapes] + [s[4] for s in shapes]
            rows.append([f"``{name}``", ", ".join(layers),
                         f"{len(shapes)} {'horizontal' if horizontal else 'vertical'}",
                         "/".join(um(w, units) for w in sorted(widths)),
                         um(steps.pop(), units) if len(steps) == 1 else "varies",
                         f"{across} {span(centres, units)}", f"{along} {span(extent, units)}"])
        print(list_table("Supply pins, in um",
                         ["net", "layer", "stripes", "width", "pitch", "centres", "span"], rows))
    return 0


if __name__ == "__main__":
    sys.exit(main())
