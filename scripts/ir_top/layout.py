"""Kit, LEF and DEF readers for the top's drop check"""

import os
import re

import numpy as np


class InputError(Exception):
    pass


def open_text(path, what):
    if not path or not os.path.isfile(path):
        raise InputError(f"{what} {path or '(none given)'}: missing")
    if os.path.getsize(path) == 0:
        raise InputError(f"{what} {path}: empty")
    return open(path)


# Kit

def read_tech(path):
    """Layers in order (routing and cut) with their direction, and the tech LEF's fixed vias"""
    layers = []
    vias = {}
    with open_text(path, "technology LEF") as lef:
        lines = [line.split("#")[0] for line in lef.read().splitlines()]
    index = 0
    while index < len(lines):
        words = lines[index].split()
        if len(words) == 2 and words[0] == "LAYER":
            name, kind, direction, width = words[1], None, None, None
            index += 1
            while index < len(lines) and lines[index].split()[:2] != ["END", name]:
                inner = lines[index].replace(";", " ").split()
                if inner[:1] == ["TYPE"]:
                    kind = inner[1]
                elif inner[:1] == ["DIRECTION"]:
                    direction = inner[1]
                elif inner[:1] == ["WIDTH"] and len(inner) == 2 and width is None:
                    width = float(inner[1])
                index += 1
            if kind in ("ROUTING", "CUT"):
                layers.append({"name": name, "type": kind, "direction": direction, "width": width})
        elif words[:1] == ["VIA"] and len(words) >= 2:
            name = words[1]
            cuts = {}
            layer = None
            index += 1
            while index < len(lines) and lines[index].split()[:2] != ["END", name]:
                inner = lines[index].replace(";", " ").split()
                if inner[:1] == ["LAYER"]:
                    layer = inner[1]
                    cuts.setdefault(layer, 0)
                elif inner[:1] == ["RECT"] and layer is not None:
                    cuts[layer] += 1
                index += 1
            vias[name] = cuts
        index += 1
    if not any(layer["type"] == "ROUTING" for layer in layers):
        raise InputError(f"technology LEF {path}: no routing layer")
    return layers, vias


def read_wire_rules(path, routing):
    """Sheet resistance in ohm a square of each metal, from the extraction rules' RESOVER tables"""
    with open_text(path, "extraction rules") as rules:
        text = rules.read()
    sheets = {}
    pattern = re.compile(r"^Metal (\d+) RESOVER 0\s*\nDIST count \d+ width (\S+)\s*\n(\S+) (\S+) (\S+) (\S+)\s*$", re.M)
    for match in pattern.finditer(text):
        number = int(match.group(1))
        width = float(match.group(2))
        per_um = float(match.group(6))
        if number > len(routing) or per_um <= 0 or width <= 0:
            continue

        # The rules are in kilo-ohms a micron, like the kit's Liberty files
        sheets[routing[number - 1]] = per_um * 1000 * width
    if not sheets:
        raise InputError(f"extraction rules {path}: no RESOVER table")
    return sheets


def read_layer_rules(path, tech_layers):
    """Sheet resistance in ohm a square of each metal, and of one cut of each cut layer, from set_layer_rc lines"""
    with open_text(path, "parasitics script") as script:
        text = script.read()
    widths = {layer["name"]: layer["width"] for layer in tech_layers}
    sheets = {}
    cuts = {}

    # The script gives kilo-ohms a micron of a wire of the layer's least width
    for match in re.finditer(r"^\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)", text, re.M):
        if widths.get(match.group(1)):
            sheets[match.group(1)] = float(match.group(2)) * 1000 * widths[match.group(1)]
    for match in re.finditer(r"^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)", text, re.M):
        cuts[match.group(1)] = float(match.group(2)) * 1000
    if not sheets or not cuts:
        raise InputError(f"parasitics script {path}: no set_layer_rc -layer or -via line")
    return sheets, cuts


def read_macros(paths, pin_names):
    """Size of each macro in um, and the shapes of the named pins"""
    macros = {}
    for path in paths:
        with open_text(path, "LEF") as lef:
            lines = lef.read().splitlines()
        macro = None
        pin = None
        layer = None
        definitions = False
        for number, line in enumerate(lines, 1):
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "PROPERTYDEFINITIONS":
                definitions = True
            elif definitions:
                definitions = words[:2] != ["END", "PROPERTYDEFINITIONS"]
            elif words[0] == "MACRO" and len(words) >= 2:
                macro = {"size": None, "pins": {}}
                macros[words[1]] = macro
                name = words[1]
            elif macro is None:
                continue
            elif words[0] == "SIZE":
                try:
                    macro["size"] = (float(words[1]), float(words[3]))
                except (IndexError, ValueError):
                    raise InputError(f"{path} line {number}: unparsed SIZE: {line.strip()!r}") from None
            elif words[0] == "PIN" and len(words) >= 2:
                pin = words[1] if words[1] in pin_names else None
                layer = None
            elif words[0] == "LAYER" and pin is not None:
                layer = words[1]
            elif words[0] == "RECT" and pin is not None and layer is not None:
                try:
                    values = [float(word) for word in words[1:] if word != "MASK"][-4:]
                    x0, y0, x1, y1 = values
                except ValueError:
                    raise InputError(f"{path} line {number}: unparsed RECT: {line.strip()!r}") from None
                macro["pins"].setdefault(pin, []).append((layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
            elif words[0] == "END" and len(words) >= 2:
                if pin is not None and words[1] == pin:
                    pin = None
                elif words[1] == name:
                    macro = None
        for name, macro in macros.items():
            if macro["size"] is None:
                raise InputError(f"{path}: macro {name} has no SIZE")
    return macros


# Placement transforms

def orient_matrix(orient):
    """Matrix of a DEF orientation, applied to a point of the master"""
    matrices = {
        "N": ((1, 0), (0, 1)),
        "S": ((-1, 0), (0, -1)),
        "W": ((0, -1), (1, 0)),
        "E": ((0, 1), (-1, 0)),
        "FN": ((-1, 0), (0, 1)),
        "FS": ((1, 0), (0, -1)),
        "FW": ((0, 1), (1, 0)),
        "FE": ((0, -1), (-1, 0)),
    }
    if orient not in matrices:
        raise InputError(f"unknown orientation {orient!r}")
    return np.array(matrices[orient], float)


def place_points(points, size, location, orient):
    """Points of a master in um, placed as DEF places it: the turned outline's lower left at location"""
    matrix = orient_matrix(orient)
    width, height = size
    corners = np.array([[0, 0], [width, 0], [0, height], [width, height]], float) @ matrix.T
    offset = np.asarray(location, float) - corners.min(axis=0)
    return np.asarray(points, float) @ matrix.T + offset


def place_rect(rect, size, location, orient):
    x0, y0, x1, y1 = rect
    corners = place_points([[x0, y0], [x1, y1]], size, location, orient)
    return (float(corners[:, 0].min()), float(corners[:, 1].min()), float(corners[:, 0].max()), float(corners[:, 1].max()))


# DEF

POINT = r"\( (?:-?\d+|\*) (?:-?\d+|\*)(?: -?\d+)? \)"
ELEMENT = re.compile(
    r"(?:\+ (?:ROUTED|FIXED|COVER)|NEW) (\S+) (\d+)((?: \+ (?:SHAPE \S+|MASK \d+))*) "
    rf"((?:{POINT} ?)+)(\S+)?$")
POINTS = re.compile(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)")
COMPONENT = re.compile(r"^- (\S+) (\S+)(.*)$", re.S)
PLACEMENT = re.compile(r"\+ (PLACED|FIXED|COVER|UNPLACED)(?: \( (-?\d+) (-?\d+) \) (\S+))?")


def parse_def_via(text, tech_vias, layer_index, path):
    """Layers and cut count of one via of the DEF's VIAS section"""
    name = text.split()[1]
    if "+ PATTERN" in text:
        raise InputError(f"{path}: via {name} has a cut pattern, which is not read")
    if "+ VIARULE" in text:
        layers = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", text)
        rowcol = re.search(r"\+ ROWCOL (\d+) (\d+)", text)
        if not layers:
            raise InputError(f"{path}: via {name} has a VIARULE and no LAYERS")
        count = int(rowcol.group(1)) * int(rowcol.group(2)) if rowcol else 1
        cuts = {layers.group(1): 0, layers.group(2): count, layers.group(3): 0}
    else:
        cuts = {}
        for match in re.finditer(r"\+ RECT (\S+)", text):
            cuts[match.group(1)] = cuts.get(match.group(1), 0) + 1
        for match in re.finditer(r"\+ POLYGON (\S+)", text):
            cuts[match.group(1)] = cuts.get(match.group(1), 0) + 1
    return via_layers(name, cuts, layer_index, path)


def via_layers(name, cuts, layer_index, path):
    """Bottom and top routing layer, cut layer and cut count of a via"""
    known = [layer for layer in cuts if layer in layer_index]
    routing = sorted((layer_index[layer] for layer in known if layer_index[layer][1] == "ROUTING"))
    cut = [layer for layer in known if layer_index[layer][1] == "CUT"]
    if len(routing) != 2 or len(cut) != 1 or cuts[cut[0]] < 1:
        raise InputError(f"{path}: via {name} has layers {sorted(cuts)}, not two metals and one cut layer")
    return {"bottom": routing[0][2], "top": routing[1][2], "cut": cut[0], "cuts": cuts[cut[0]]}


def read_def(path, nets, tech_layers, tech_vias):
    """Die, components and the supply wires and vias of a DEF, in um"""
    layer_index = {}
    order = 0
    for layer in tech_layers:
        layer_index[layer["name"]] = (order, layer["type"], layer["name"])
        order += 1
    result = {"units": None, "die": None, "components": [], "vias": {}, "wires": {}, "via_uses": {}}
    for net in nets:
        result["wires"][net] = []
        result["via_uses"][net] = []
    section = None
    statement = []
    statement_line = 0
    current_net = None
    seen_nets = set()

    with open_text(path, "DEF") as layout:
        for number, line in enumerate(layout, 1):
            stripped = line.strip()
            if section is None:
                words = stripped.split()
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    result["units"] = float(words[3])
                elif words[:1] == ["DIEAREA"]:
                    values = [float(word) for word in stripped.replace("(", " ").replace(")", " ").replace(";", " ").split()[1:]]
                    xs, ys = values[0::2], values[1::2]
                    result["die"] = (min(xs), min(ys), max(xs), max(ys))
                elif words[:1] in (["VIAS"], ["COMPONENTS"], ["SPECIALNETS"]):
                    section = words[0]
                elif words[:1] == ["NETS"]:
                    section = "NETS"
                continue
            if stripped.startswith("END ") and stripped.split()[1] == section:
                section = None
                continue
            if section == "NETS":
                continue
            if section in ("VIAS", "COMPONENTS"):
                if stripped.startswith("-"):
                    statement = [stripped]
                    statement_line = number
                elif statement:
                    statement.append(stripped)
                if statement and stripped.endswith(";"):
                    text = " ".join(statement)[:-1].strip()
                    statement = []
                    if section == "VIAS":
                        name = text.split()[1]
                        result["vias"][name] = parse_def_via(text, tech_vias, layer_index, f"{path} line {statement_line}")
                    else:
                        read_component(text, result["components"], f"{path} line {statement_line}")
                continue

            # Supply nets, one element a line as the database writes them
            if stripped.startswith("- "):
                name = stripped.split()[1]
                current_net = name if name in nets else None
                if current_net:
                    seen_nets.add(name)
                if current_net and "+ ROUTED" in stripped:
                    read_element(stripped[stripped.index("+ ROUTED"):].rstrip(";").strip(), current_net, result, number, path)
                if stripped.endswith(";"):
                    current_net = None
                continue
            if current_net is None or not stripped:
                continue
            if stripped == ";":
                current_net = None
                continue
            text = stripped[:-1].strip() if stripped.endswith(";") else stripped
            if text.startswith(("+ USE", "+ SOURCE", "+ WEIGHT", "(")):
                pass
            elif text:
                read_element(text, current_net, result, number, path)
            if stripped.endswith(";"):
                current_net = None

    if result["units"] is None or result["die"] is None:
        raise InputError(f"DEF {path}: no UNITS or DIEAREA")
    missing = [net for net in nets if net not in seen_nets]
    if missing:
        raise InputError(f"DEF {path}: no special net {', '.join(missing)}")

    # Convert to um and name each via's layers
    units = result["units"]
    result["die"] = tuple(value / units for value in result["die"])
    for component in result["components"]:
        if component["location"] is not None:
            component["location"] = (component["location"][0] / units, component["location"][1] / units)
    for net in nets:
        wires = result["wires"][net]
        if not wires:
            raise InputError(f"DEF {path}: special net {net} has no wires")
        result["wires"][net] = {
            "layer": np.array([wire[0] for wire in wires]),
            "width": np.array([wire[1] for wire in wires], float) / units,
            "x0": np.array([wire[2] for wire in wires], float) / units,
            "y0": np.array([wire[3] for wire in wires], float) / units,
            "x1": np.array([wire[4] for wire in wires], float) / units,
            "y1": np.array([wire[5] for wire in wires], float) / units,
        }
        uses = result["via_uses"][net]
        for name in {use[0] for use in uses}:
            if name not in result["vias"]:
                if name not in tech_vias:
                    raise InputError(f"DEF {path}: via {name} is defined neither in the DEF nor in the technology LEF")
                result["vias"][name] = via_layers(name, tech_vias[name], layer_index, f"technology LEF via {name}")
        result["via_uses"][net] = {
            "name": np.array([use[0] for use in uses]) if uses else np.array([], str),
            "x": np.array([use[1] for use in uses], float) / units,
            "y": np.array([use[2] for use in uses], float) / units,
        }
    return result


def read_element(text, net, result, number, path):
    """One wire path or via of a supply net"""
    match = ELEMENT.match(text)
    if not match:
        raise InputError(f"DEF {path} line {number}: unparsed element of {net}: {text!r}")
    layer, width, options, points, via = match.groups()
    width = int(width)
    if "SHAPE DRCFILL" in options:
        result["fill"] = result.get("fill", 0) + 1
        return
    coordinates = []
    for x, y in POINTS.findall(points):
        previous = coordinates[-1] if coordinates else None
        if previous is None and "*" in (x, y):
            raise InputError(f"DEF {path} line {number}: a first point with '*': {text!r}")
        coordinates.append((int(previous[0] if x == "*" else x), int(previous[1] if y == "*" else y)))
    if width > 0:
        for (x0, y0), (x1, y1) in zip(coordinates, coordinates[1:]):
            if x0 != x1 and y0 != y1:
                raise InputError(f"DEF {path} line {number}: a diagonal wire: {text!r}")
            result["wires"][net].append((layer, width, x0, y0, x1, y1))
        if len(coordinates) == 1 and via is None:
            raise InputError(f"DEF {path} line {number}: a wire of one point: {text!r}")
    if via is not None:
        x, y = coordinates[-1]
        result["via_uses"][net].append((via, x, y))
    elif width == 0:
        raise InputError(f"DEF {path} line {number}: an element with no width and no via: {text!r}")


def read_component(text, components, where):
    match = COMPONENT.match(text)
    if not match:
        raise InputError(f"{where}: unparsed component: {text!r}")
    name, master, rest = match.groups()

    # Drop the DEF's escapes, as the power table names instances without them
    name = name.replace("\\", "")
    placement = PLACEMENT.search(rest)
    location = None
    orient = None
    if placement and placement.group(1) != "UNPLACED":
        location = (int(placement.group(2)), int(placement.group(3)))
        orient = placement.group(4)
    components.append({"name": name, "master": master, "location": location, "orient": orient})
