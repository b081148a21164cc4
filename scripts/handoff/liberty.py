"""Liberty reader"""

import gzip
import re

TOKEN = re.compile(r'\s+|/\*.*?\*/|//[^\n]*|\\\n|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)


class LibertyError(Exception):
    pass


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def name(self):
        return self.args[0] if self.args else ""

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def tokens(text):
    for match in TOKEN.finditer(text):
        token = match.group(0)
        if token[0].isspace() or token.startswith("/*") or token.startswith("//") or token == "\\\n":
            continue
        yield token


def unquote(token):
    return token[1:-1] if token.startswith('"') else token


def parse(text, path="liberty"):
    stream = list(tokens(text))
    position = 0
    if len(stream) < 2:
        raise LibertyError(f"{path}: empty")

    def group(kind):
        nonlocal position
        args = []
        position += 1
        while stream[position] != ")":
            if stream[position] != ",":
                args.append(unquote(stream[position]))
            position += 1
        position += 1
        if stream[position] != "{":
            raise LibertyError(f"{path}: group {kind} has no body")
        position += 1
        node = Group(kind, args)
        while stream[position] != "}":
            name = stream[position]
            following = stream[position + 1]
            if following == ":":
                # A simple attribute holds one word, and some libraries leave out its semicolon
                node.attributes[name] = unquote(stream[position + 2])
                position += 3
                if stream[position] == ";":
                    position += 1
            elif following == "(":
                start = position + 1
                depth = 0
                end = start
                while True:
                    if stream[end] == "(":
                        depth += 1
                    elif stream[end] == ")":
                        depth -= 1
                        if depth == 0:
                            break
                    end += 1
                if stream[end + 1] == "{":
                    position = start
                    node.groups.append(group(name))
                else:
                    args = [unquote(token) for token in stream[start + 1:end] if token != ","]
                    node.complex.setdefault(name, []).append(args)
                    position = end + 1
                    if stream[position] == ";":
                        position += 1
            else:
                raise LibertyError(f"{path}: unparsed statement at '{name} {following}'")
        position += 1
        return node

    try:
        if stream[1] != "(":
            raise LibertyError(f"{path}: no library group")
        position = 1
        return group(stream[0])
    except IndexError:
        raise LibertyError(f"{path}: ends inside a group")


def read(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return parse(handle.read(), path)


def numbers(text):
    return [float(value) for value in text.replace("\\", " ").replace(",", " ").split()]


class Table:
    """An NLDM table with its axes, read from a group and its template"""

    def __init__(self, group, templates):
        template = templates.get(group.name())
        if group.name() != "scalar" and template is None:
            raise LibertyError(f"table template {group.name()} is not defined")
        self.variables = []
        self.axes = []
        for axis in (1, 2, 3):
            variable = template.attributes.get(f"variable_{axis}") if template else None
            if variable is None:
                break
            index = group.complex.get(f"index_{axis}") or template.complex.get(f"index_{axis}")
            if not index:
                raise LibertyError(f"table {group.kind} has no index_{axis}")
            self.variables.append(variable)
            self.axes.append(numbers(" ".join(index[0])))
        rows = group.complex.get("values")
        if not rows:
            raise LibertyError(f"table {group.kind} has no values")
        self.values = [numbers(row) for row in rows[0]]
        if len(self.axes) == 1 and len(self.values) == 1:
            self.values = self.values[0]
        elif len(self.axes) == 0:
            self.values = self.values[0][0]

    def at(self, **point):
        """Linear inter- and extrapolation at the named variables"""
        for variable in self.variables:
            if variable not in point:
                raise LibertyError(f"no value given for table variable {variable}")
        if not self.axes:
            return self.values

        def interpolate(axis, value):
            if len(axis) == 1:
                return 0, 0, 0.0
            upper = 1
            while upper < len(axis) - 1 and axis[upper] < value:
                upper += 1
            lower = upper - 1
            return lower, upper, (value - axis[lower]) / (axis[upper] - axis[lower])

        if len(self.axes) == 1:
            lower, upper, share = interpolate(self.axes[0], point[self.variables[0]])
            return self.values[lower] + share * (self.values[upper] - self.values[lower])
        if len(self.axes) == 2:
            row_low, row_high, row_share = interpolate(self.axes[0], point[self.variables[0]])
            column_low, column_high, column_share = interpolate(self.axes[1], point[self.variables[1]])

            def along(row):
                values = self.values[row]
                return values[column_low] + column_share * (values[column_high] - values[column_low])

            low, high = along(row_low), along(row_high)
            return low + row_share * (high - low)
        raise LibertyError("tables of three axes are not read")


def templates(library):
    return {template.name(): template for template in library.find("lu_table_template")}


def cell_pins(cell):
    """Pins of a cell, the bits of its buses included"""
    pins = {}
    for pin in cell.find("pin"):
        pins[pin.name()] = pin
    for bus in cell.find("bus"):
        for pin in bus.find("pin"):
            if "direction" not in pin.attributes and "direction" in bus.attributes:
                pin.attributes["direction"] = bus.attributes["direction"]
            pins[pin.name()] = pin
    return pins


def time_scale(library):
    """Picoseconds per time unit of the library"""
    unit = library.attributes.get("time_unit", "1ns")
    match = re.fullmatch(r"(\d+)(ps|ns)", unit.replace('"', ""))
    if not match:
        raise LibertyError(f"time unit {unit} is not read")
    return float(match.group(1)) * (1000.0 if match.group(2) == "ns" else 1.0)


def capacitance_scale(library):
    """Femtofarads per capacitance unit of the library"""
    unit = library.complex.get("capacitive_load_unit")
    if not unit:
        raise LibertyError("no capacitive_load_unit")
    value, name = unit[0]
    factor = {"ff": 1.0, "pf": 1000.0}.get(name.lower())
    if factor is None:
        raise LibertyError(f"capacitance unit {name} is not read")
    return float(value) * factor
