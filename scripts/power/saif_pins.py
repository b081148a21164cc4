#!/usr/bin/env python3
"""Net activity to cell pin activity"""

import argparse
import pathlib
import re
import sys

CELL_TYPE = re.compile(r"_ASAP7_75t_(L|R|SL)$")
STATEMENT = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*)\)\s*$", re.DOTALL)
CONNECTION = re.compile(r"\.([A-Za-z_][A-Za-z0-9_]*)\s*\(\s*([^(){}]*?)\s*\)")
SAIF_TOKEN = re.compile(r"\(|\)|[^\s()]+")


def net_key(expression):
    """Name of a netlist net as the simulator spells it, without escapes"""
    expression = expression.strip()
    if expression.startswith("\\"):
        return expression[1:].strip()
    return expression.replace(" ", "")


def saif_name(name):
    """Escape what the timer's SAIF reader does not take in a name"""
    return re.sub(r"([^A-Za-z0-9_$\[\].])", r"\\\1", name)


def read_netlist(paths):
    """Standard cells of every module, as (instance, [(pin, net)])"""
    modules = {}
    for path in paths:
        text = pathlib.Path(path).read_text()
        for match in re.finditer(r"^module\s+(\S+)\s*\(.*?\);(.*?)^endmodule", text, re.DOTALL | re.MULTILINE):
            name, body = match.groups()
            cells = []
            children = {}
            for statement in body.split(";"):
                if "(" not in statement or statement.lstrip().startswith(("input", "output", "inout", "wire")):
                    continue
                parsed = STATEMENT.match(statement)
                if not parsed:
                    sys.exit(f"saif pins: cannot read this statement of {name}: {statement.strip()[:80]}")
                cell_type, instance, connections = parsed.groups()
                instance = net_key(instance)
                if CELL_TYPE.search(cell_type):
                    pins = [(pin, net_key(net)) for pin, net in CONNECTION.findall(connections) if net.strip()]
                    cells.append((instance, pins))
                else:
                    children[instance] = cell_type
            modules[name] = (cells, children)
    return modules


def read_saif(path):
    """Header lines, duration and the net entries of every instance path"""
    tokens = SAIF_TOKEN.findall(pathlib.Path(path).read_text())
    header = []
    duration = None
    nets = {}
    path_stack = []
    groups = []
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == ")":
            if not groups:
                sys.exit(f"saif pins: unbalanced parentheses in {path}")
            if groups.pop() == "INSTANCE":
                path_stack.pop()
            index += 1
            continue
        if token != "(":
            sys.exit(f"saif pins: unexpected {token} in {path}")
        keyword = tokens[index + 1]
        if keyword == "INSTANCE":
            path_stack.append(unescape(tokens[index + 2]))
            nets.setdefault(tuple(path_stack), {})
            groups.append(keyword)
            index += 3
        elif keyword in ("SAIFILE", "NET", "PORT"):
            groups.append(keyword)
            index += 2
        elif not path_stack:
            end = tokens.index(")", index)
            header.append("(" + " ".join(tokens[index + 1:end]) + ")")
            if keyword == "DURATION":
                duration = int(tokens[index + 2])
            index = end + 1
        elif groups and groups[-1] in ("NET", "PORT"):
            # Net entry with its name and (STATE value) groups
            end = index + 2
            states = []
            while tokens[end] == "(":
                if tokens[end + 3] != ")":
                    sys.exit(f"saif pins: cannot read the entry of {keyword} in {path}")
                states.append(f"({tokens[end + 1]} {tokens[end + 2]})")
                end += 4
            if tokens[end] != ")":
                sys.exit(f"saif pins: cannot read the entry of {keyword} in {path}")
            nets[tuple(path_stack)][unescape(keyword)] = " ".join(states)
            index = end + 1
        else:
            sys.exit(f"saif pins: unexpected {keyword} in {path}")
    if groups:
        sys.exit(f"saif pins: {path} ends inside a group")
    return header, duration, nets


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--saif", required=True, help="activity of the simulator, one entry per net")
    parser.add_argument("--scope", required=True, help="instance path of the design in the SAIF, such as fle_tb/dut")
    parser.add_argument("--top", required=True, help="module of the design")
    parser.add_argument("--output", required=True)
    parser.add_argument("netlists", nargs="+")
    args = parser.parse_args()

    for path in [args.saif] + args.netlists:
        if not pathlib.Path(path).is_file():
            sys.exit(f"saif pins: {path} is missing")

    modules = read_netlist(args.netlists)
    if args.top not in modules:
        sys.exit(f"saif pins: no module {args.top} in the netlists")
    header, duration, nets = read_saif(args.saif)
    if not duration:
        sys.exit(f"saif pins: {args.saif} gives no DURATION")

    scope = tuple(args.scope.split("/"))
    totals = {"pins": 0, "annotated": 0}
    lines = ["(SAIFILE"] + [h for h in header if not h.startswith("(PROGRAM_NAME")]
    lines.append("(PROGRAM_NAME \"scripts/power/saif_pins.py\")")

    # Write one instance level and its cells, then its child modules. Each net's
    # entry is copied to every cell pin on it, because the timer takes activity
    # for pins alone and the simulator writes it for nets.
    def write_instance(path, module, indent):
        entries = nets.get(path)
        if entries is None:
            sys.exit(f"saif pins: the SAIF has no instance {'/'.join(path)}")
        cells, children = modules[module]
        lines.append(f"{indent}(NET")
        for name, states in entries.items():
            lines.append(f"{indent} ({saif_name(name)} {states})")
        lines.append(f"{indent})")
        for instance, pins in cells:
            known = [(pin, entries[net]) for pin, net in pins if net in entries]
            totals["pins"] += len(pins)
            totals["annotated"] += len(known)
            if known:
                lines.append(f"{indent}(INSTANCE {saif_name(instance)}")
                lines.append(f"{indent} (NET")
                for pin, states in known:
                    lines.append(f"{indent}  ({pin} {states})")
                lines.append(f"{indent} )")
                lines.append(f"{indent})")
        for instance, child in children.items():
            if child in modules:
                lines.append(f"{indent}(INSTANCE {saif_name(instance)}")
                write_instance(path + (instance,), child, indent + " ")
                lines.append(f"{indent})")

    for depth, name in enumerate(scope):
        lines.append(" " * depth + f"(INSTANCE {saif_name(name)}")
    write_instance(scope, args.top, " " * len(scope))
    for depth in reversed(range(len(scope))):
        lines.append(" " * depth + ")")
    lines.append(")")

    output = pathlib.Path(args.output)
    output.parent.mkdir(parents=True, exist_ok=True)
    output.write_text("\n".join(lines) + "\n")
    share = totals["annotated"] / totals["pins"] if totals["pins"] else 0.0
    print(f"saif pins: {totals['annotated']} of {totals['pins']} cell pins found in the SAIF ({100 * share:.1f}%), "
          f"{duration} time units, written to {output}")


if __name__ == "__main__":
    main()
