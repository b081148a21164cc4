#!/usr/bin/env python3
"""Static drop of the top's supply grid"""

import argparse
import json
import math
import os
import resource
import sys
import time
import tomllib

# Pin the solver's threads before numpy loads its libraries
for variable in ("OPENBLAS_NUM_THREADS", "OMP_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(variable, "4")

import numpy as np

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "ir_map"))

import layout
from layout import InputError
from network import Network, make_wires, merge_parallel

# Slice loads are gathered along each pin at this pitch (um)
PIN_LOAD_PITCH = 0.54

# Larger cells are spread over points this far apart at most (um)
SPREAD_STEP = 5.4

# A cell's rail lies within this of its centre (um)
RAIL_REACH = 0.30

# Source current and load current must agree to this share
BALANCE = 1e-6


def log(message):
    print(f"ir-top: {message}", flush=True)


def read_power(path, what):
    """Power in W of each instance, from the sign-off's power/instances.tsv"""
    with layout.open_text(path, what) as table:
        lines = table.read().splitlines()
    header = [name.strip().lower() for name in lines[0].split("\t")]
    names = [index for index, name in enumerate(header) if name in ("instance", "name", "inst")]
    masters = [index for index, name in enumerate(header) if name in ("cell", "master")]
    scale = None
    for index, name in enumerate(header):
        for label, factor in (("total_w", 1.0), ("power_w", 1.0), ("total", 1.0), ("power", 1.0),
                              ("total_mw", 1e-3), ("power_mw", 1e-3)):
            if name == label and scale is None:
                column, scale = index, factor
    if not names or not masters or scale is None:
        raise InputError(f"{what} {path}: header {lines[0]!r} has no instance, cell and total power columns")
    column_name = names[0]
    power = {}
    cells = {}
    for number, line in enumerate(lines[1:], 2):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != len(header):
            raise InputError(f"{what} {path} line {number}: {len(fields)} fields, not {len(header)}: {line!r}")
        try:
            value = float(fields[column]) * scale
        except ValueError:
            raise InputError(f"{what} {path} line {number}: {fields[column]!r} is not a number") from None
        if not math.isfinite(value) or value < 0:
            raise InputError(f"{what} {path} line {number}: power {fields[column]!r} is not a finite, positive number")
        name = fields[column_name].strip()
        power[name] = power.get(name, 0.0) + value
        cells[name] = fields[masters[0]].strip()
    if not power:
        raise InputError(f"{what} {path}: no instance rows")
    return power, cells


def add_macro_power(power, cells, config_path, what):
    """Add each macro's peak figure of the sign-off configuration's [power] macro_mw, as the sign-off does"""
    with layout.open_text(config_path, f"{what} configuration"):
        pass
    with open(config_path, "rb") as config:
        adders = tomllib.load(config).get("power", {}).get("macro_mw", {})
    added = {}
    for name, cell in cells.items():
        if cell in adders:
            power[name] += float(adders[cell]) / 1000
            added[cell] = added.get(cell, 0) + 1
    for cell, count in added.items():
        log(f"{what}: {count} x {cell} at {adders[cell]} mW more, from {config_path}")
    return added


def read_bumps(path, nets):
    with layout.open_text(path, "bump file"):
        pass
    with open(path, "rb") as bumps:
        data = tomllib.load(bumps)
    sources = data.get("power", {}).get("sources", {})
    result = {}
    for net in nets:
        points = sources.get(net)
        if not points:
            raise InputError(f"bump file {path}: no power.sources.{net}")
        for point in points:
            if len(point) != 3 or not isinstance(point[0], str):
                raise InputError(f"bump file {path}: source {point!r} of {net} is not [layer, x, y]")
        result[net] = points
    return result


def read_limit(path):
    with layout.open_text(path, "limits file"):
        pass
    with open(path, "rb") as limits:
        data = tomllib.load(limits)
    value = data.get("limits", {}).get("ir_drop_pct")
    if value is None:
        raise InputError(f"limits file {path}: no [limits] ir_drop_pct")
    return float(value)


def read_report_power(path):
    """The slice's sign-off power in W, from its report.json"""
    with layout.open_text(path, "slice report"):
        pass
    with open(path) as report:
        figures = json.load(report).get("figures", {})
    if "power_mw" not in figures:
        raise InputError(f"slice report {path}: no power_mw figure")
    return float(figures["power_mw"]) / 1000


def spread_points(size, location, orient, step=SPREAD_STEP):
    """Points over a placed outline, one for a small cell, a grid for a large one"""
    width, height = size
    columns = max(1, math.ceil(width / step))
    rows = max(1, math.ceil(height / step))
    xs = (np.arange(columns) + 0.5) * width / columns
    ys = (np.arange(rows) + 0.5) * height / rows
    grid = np.array([(x, y) for y in ys for x in xs])
    return layout.place_points(grid, size, location, orient)


def instance_points(components, masters, power, supply, skip_masters, where):
    """Place and current of every loaded instance, larger ones spread over their outline"""
    small_x, small_y, small_current, small_owner = [], [], [], []
    xs, ys, currents, owners = [], [], [], []
    found = set()
    unplaced = []
    for index, component in enumerate(components):
        watts = power.get(component["name"])
        if watts is None:
            continue
        found.add(component["name"])
        if component["master"] in skip_masters or watts == 0:
            continue
        if component["location"] is None:
            unplaced.append(component["name"])
            continue
        master = masters.get(component["master"])
        if master is None:
            raise InputError(f"{where}: no LEF gives the size of {component['master']} ({component['name']})")
        width, height = master["size"]
        if width <= SPREAD_STEP and height <= SPREAD_STEP:
            if component["orient"] in ("E", "W", "FE", "FW"):
                width, height = height, width
            small_x.append(component["location"][0] + width / 2)
            small_y.append(component["location"][1] + height / 2)
            small_current.append(watts / supply)
            small_owner.append(index)
            continue
        points = spread_points(master["size"], component["location"], component["orient"])
        xs.append(points[:, 0])
        ys.append(points[:, 1])
        currents.append(np.full(len(points), watts / supply / len(points)))
        owners.append(np.full(len(points), index))
    missing = [name for name, watts in power.items() if name not in found and watts > 0]
    if missing:
        raise InputError(f"{where}: {len(missing)} instances of the power table are not in the DEF, "
                         f"{sum(power[name] for name in missing) * 1000:.3f} mW (first {missing[0]})")
    if unplaced:
        raise InputError(f"{where}: {len(unplaced)} loaded instances are not placed (first {unplaced[0]})")
    large = np.zeros(len(small_x) + sum(len(x) for x in xs), bool)
    large[len(small_x):] = True
    return (np.concatenate([np.array(small_x, float)] + xs), np.concatenate([np.array(small_y, float)] + ys),
            np.concatenate([np.array(small_current, float)] + currents),
            np.concatenate([np.array(small_owner, np.int64)] + owners), large)


def nearest_rects(x, y, rects):
    """Index of the nearest rectangle to each point, and the point's distance to it"""
    rects = np.asarray(rects, float)
    dx = np.maximum(np.maximum(rects[None, :, 0] - x[:, None], x[:, None] - rects[None, :, 2]), 0)
    dy = np.maximum(np.maximum(rects[None, :, 1] - y[:, None], y[:, None] - rects[None, :, 3]), 0)
    distance = np.hypot(dx, dy)
    index = np.argmin(distance, axis=1)
    return index, distance[np.arange(len(x)), index]


def slice_shares(slice_lef, slice_def, masters, slice_power, nets, pin_layer, supply):
    """Share of the slice's current at each place along each supply pin, in slice coordinates"""
    pins = {}
    for net in nets:
        shapes = [shape for shape in slice_lef["pins"].get(net, []) if shape[0] == pin_layer]
        if not shapes:
            raise InputError(f"slice LEF: no {pin_layer} shape of pin {net}")
        pins[net] = np.array([shape[1:] for shape in shapes])
    origin = slice_def["die"][:2]
    x, y, current, _, _ = instance_points(slice_def["components"], masters, slice_power, supply, set(), "slice DEF")
    x = x - origin[0]
    y = y - origin[1]
    total = current.sum()
    if total <= 0:
        raise InputError("slice power table: no current")
    shares = {}
    for net in nets:
        rects = pins[net]
        pin, distance = nearest_rects(x, y, rects)
        horizontal = (rects[:, 2] - rects[:, 0]) >= (rects[:, 3] - rects[:, 1])
        along = np.where(horizontal[pin], x, y)
        low = np.where(horizontal[pin], rects[pin, 0], rects[pin, 1])
        high = np.where(horizontal[pin], rects[pin, 2], rects[pin, 3])
        place = np.clip(low + (np.floor((np.clip(along, low, high) - low) / PIN_LOAD_PITCH) + 0.5) * PIN_LOAD_PITCH,
                        low, high)
        key = pin.astype(np.int64) * 10_000_000 + np.rint(place * 1000).astype(np.int64)
        unique, inverse = np.unique(key, return_inverse=True)
        share = np.bincount(inverse, weights=current) / total
        shares[net] = {
            "rects": rects,
            "pin": (unique // 10_000_000).astype(np.int64),
            "place": (unique % 10_000_000) / 1000,
            "share": share,
            "farthest": float(distance.max()),
        }
    return shares, total * supply


def pin_wires(shares, slices, slice_size, layer_code):
    """Wires of the slices' supply pins as placed in the top, and where each share lands on them"""
    wires = [[], [], [], [], [], [], []]
    landings = []
    group = 1
    for instance in slices:
        for index, rect in enumerate(shares["rects"]):
            x0, y0, x1, y1 = layout.place_rect(rect, slice_size, instance["location"], instance["orient"])
            horizontal = (x1 - x0) >= (y1 - y0)
            width = (y1 - y0) if horizontal else (x1 - x0)
            axis = (y0 + y1) / 2 if horizontal else (x0 + x1) / 2
            low = (x0 if horizontal else y0) + width / 2
            high = (x1 if horizontal else y1) - width / 2
            for column, value in zip(wires, (layer_code, horizontal, axis, low, high, width, group)):
                column.append(value)
            group += 1

        # Places along each pin, turned as the slice is
        rects = shares["rects"][shares["pin"]]
        horizontal = (rects[:, 2] - rects[:, 0]) >= (rects[:, 3] - rects[:, 1])
        x = np.where(horizontal, shares["place"], (rects[:, 0] + rects[:, 2]) / 2)
        y = np.where(horizontal, (rects[:, 1] + rects[:, 3]) / 2, shares["place"])
        placed = layout.place_points(np.stack([x, y], axis=1), slice_size, instance["location"], instance["orient"])
        landings.append((instance, placed, shares["pin"]))
    return wires, landings


def main():
    parser = argparse.ArgumentParser(description="Solve the static drop of the top's supply grid")
    parser.add_argument("--def", dest="def_path", required=True, help="the top's final DEF")
    parser.add_argument("--power", help="the top's sign-off power/instances.tsv")
    parser.add_argument("--without-top-cells", action="store_true",
                        help="draw only the slices' current, for a run before the top's power exists (never a pass)")
    parser.add_argument("--bumps", required=True, help="bump file with power.sources")
    parser.add_argument("--limits", required=True, help="the top's limits file, [limits] ir_drop_pct")
    parser.add_argument("--supply", type=float, required=True, help="supply of the power analysis in V")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--cell-lefs", nargs="+", required=True, help="LEFs giving the size of every cell and macro")
    parser.add_argument("--extraction-rules", required=True, help="the platform's extraction rules, for metals the script leaves out")
    parser.add_argument("--rc-script", required=True, help="the platform's set_layer_rc script, for metals and cuts")
    parser.add_argument("--slice-cell", default="fle_slice")
    parser.add_argument("--slice-lef", required=True)
    parser.add_argument("--slice-def", required=True)
    parser.add_argument("--slice-power", required=True, help="the slice's sign-off power/instances.tsv")
    parser.add_argument("--slice-report", required=True, help="the slice's sign-off report.json")
    parser.add_argument("--slice-config", required=True, help="the slice's sign-off configuration, for [power] macro_mw")
    parser.add_argument("--top-config", required=True, help="the top's sign-off configuration, for [power] macro_mw")
    parser.add_argument("--slice-pin-layer", default="M6")
    parser.add_argument("--nets", nargs=2, default=["VDD", "VSS"], metavar=("POWER", "GROUND"))
    parser.add_argument("--rail-layers", nargs="+", default=["M1", "M2"], help="layers of the cells' rails")
    parser.add_argument("--parallel", nargs=2, default=["M1", "M2"], metavar=("LOWER", "UPPER"),
                        help="fold rails of LOWER into the rails of UPPER above them")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    started = time.perf_counter()
    status = 0
    try:
        results = run(args)
    except InputError as error:
        log(f"FAIL {error}")
        return 1
    for problem in results["problems"]:
        log(f"FAIL {problem}")
        status = 1
    if args.without_top_cells:
        log("INCOMPLETE: the top's own cells and locators drew no current in this run")
        status = 1
    seconds = time.perf_counter() - started
    peak = resource.getrusage(resource.RUSAGE_SELF).ru_maxrss / 1024 ** 2
    with open(os.path.join(args.out, "summary.txt"), "a") as summary:
        summary.write(f"\nRun time {seconds:.1f} s, peak memory {peak:.2f} GB.\n")
    log(f"run time {seconds:.1f} s, peak memory {peak:.2f} GB")
    log("PASS" if status == 0 else "FAIL")
    return status


def run(args):
    nets = args.nets
    supply = args.supply
    limit_pct = read_limit(args.limits)
    limit_v = limit_pct / 100 * supply
    problems = []

    # Kit
    tech_layers, tech_vias = layout.read_tech(args.tech_lef)
    routing = [layer["name"] for layer in tech_layers if layer["type"] == "ROUTING"]
    layer_codes = {name: index for index, name in enumerate(routing)}
    extracted = layout.read_wire_rules(args.extraction_rules, routing)
    sheets, cut_ohms = layout.read_layer_rules(args.rc_script, tech_layers)
    for name in routing:
        if name not in sheets and name in extracted:
            sheets[name] = extracted[name]
            log(f"{name}: no set_layer_rc in {args.rc_script}, sheet from {args.extraction_rules}")
    log("sheet resistance (ohm/sq): " + ", ".join(f"{name} {sheets[name]:.4f}" for name in routing if name in sheets))
    log("via resistance (ohm/cut): " + ", ".join(f"{name} {value:.2f}" for name, value in cut_ohms.items()))
    masters = layout.read_macros(args.cell_lefs + [args.slice_lef], set(nets))
    if args.slice_cell not in masters:
        raise InputError(f"slice LEF {args.slice_lef}: no macro {args.slice_cell}")

    # Inputs of the two levels
    bumps = read_bumps(args.bumps, nets)
    log(f"reading {args.def_path}")
    top = layout.read_def(args.def_path, nets, tech_layers, tech_vias)
    log(f"{len(top['components']):,} components, die {top['die'][2]:.3f} x {top['die'][3]:.3f} um")
    if args.without_top_cells:
        top_power = {}
        log("no top power table: the top's own cells and locators draw no current")
    else:
        top_power, top_cells = read_power(args.power, "top power table")
        add_macro_power(top_power, top_cells, args.top_config, "top")
        log(f"{len(top_power):,} instances in {args.power}, {sum(top_power.values()) * 1000:.3f} mW")
    log(f"reading {args.slice_def}")
    slice_def = layout.read_def(args.slice_def, nets, tech_layers, tech_vias)
    slice_power, slice_cells = read_power(args.slice_power, "slice power table")
    add_macro_power(slice_power, slice_cells, args.slice_config, "slice")
    slice_report_w = read_report_power(args.slice_report)
    slice_table_w = sum(slice_power.values())
    log(f"slice power: {slice_table_w * 1000:.3f} mW in its table, {slice_report_w * 1000:.3f} mW in its report")
    if abs(slice_table_w - slice_report_w) > 0.005 * slice_report_w:
        problems.append(f"the slice's power table sums to {slice_table_w * 1000:.3f} mW, "
                        f"its report gives {slice_report_w * 1000:.3f} mW")
    shares, slice_total_w = slice_shares(masters[args.slice_cell], slice_def, masters, slice_power, nets,
                                         args.slice_pin_layer, supply)
    slices = [component for component in top["components"] if component["master"] == args.slice_cell]
    if not slices:
        raise InputError(f"DEF {args.def_path}: no instance of {args.slice_cell}")
    for instance in slices:
        if instance["location"] is None:
            raise InputError(f"DEF {args.def_path}: {instance['name']} is not placed")
        if instance["name"] in top_power:
            log(f"{instance['name']}: {top_power[instance['name']] * 1000:.3f} mW in the top's table, "
                f"drawn as the slice's own {slice_total_w * 1000:.3f} mW")

    # Loads of the top's own instances
    top_x, top_y, top_current, top_owner, macro_point = instance_points(
        top["components"], masters, top_power, supply, {args.slice_cell}, "top DEF")

    os.makedirs(args.out, exist_ok=True)
    results = {}
    for polarity, net in enumerate(nets):
        log(f"{net}: building the network")
        raw = top["wires"][net]
        slice_wires, landings = pin_wires(shares[net], slices, masters[args.slice_cell]["size"],
                                          layer_codes[args.slice_pin_layer])
        wires, skipped = make_wires(raw, layer_codes, sheets, slice_wires)
        wires, folded = merge_parallel(wires, layer_codes[args.parallel[0]], layer_codes[args.parallel[1]])
        network = Network(wires, routing)
        network.add_wire_ends()

        # Vias with their cut count
        uses = top["via_uses"][net]
        names = uses["name"]
        kinds = {name: top["vias"][name] for name in set(names.tolist())}
        bottom = np.array([layer_codes[kinds[name]["bottom"]] for name in names], np.int64)
        upper = np.array([layer_codes[kinds[name]["top"]] for name in names], np.int64)
        missing = sorted({kinds[name]["cut"] for name in kinds} - set(cut_ohms))
        if missing:
            raise InputError(f"no resistance for the cut layers {', '.join(missing)} in {args.rc_script}")
        conductance = np.array([kinds[name]["cuts"] / cut_ohms[kinds[name]["cut"]] for name in names])
        via_bottom, bottom_on, via_top, top_on = network.add_vias(bottom, upper, uses["x"], uses["y"], conductance)

        # Bumps
        layer = np.array([layer_codes.get(point[0], -1) for point in bumps[net]], np.int64)
        if (layer < 0).any():
            raise InputError(f"bump file: an unknown layer among the sources of {net}")
        source_x = np.array([point[1] for point in bumps[net]], float)
        source_y = np.array([point[2] for point in bumps[net]], float)
        on_wire = network.add_sources(layer, source_x, source_y)
        if not on_wire.all():
            where = np.flatnonzero(~on_wire)[0]
            problems.append(f"{net}: {int((~on_wire).sum())} of {len(on_wire)} bump sources lie on no wire of the net, "
                            f"first {bumps[net][where]}")

        # Slices at their pins
        slice_current = slice_total_w / supply
        for instance, placed, pin in landings:
            group_base = 1 + slices.index(instance) * len(shares[net]["rects"])
            wire = wire_index(wires, group_base + pin)
            horizontal = wires.horizontal[wire]
            place = np.clip(np.where(horizontal, placed[:, 0], placed[:, 1]), wires.low[wire], wires.high[wire])
            network.add_load_on_wire(wire, place, shares[net]["share"] * slice_current, ("slice", instance["name"]))

        # Top cells on their rails, macros at the vias that land on their pins
        if len(top_x):
            cell = ~macro_point
            rails = np.isin(wires.layer, [layer_codes[name] for name in args.rail_layers]) & wires.horizontal
            wire, found = nearest_rail(wires, rails, top_x[cell], top_y[cell])
            if not found.all():
                first = top["components"][top_owner[cell][~found][0]]["name"]
                raise InputError(f"{net}: {int((~found).sum())} cells have no rail of the net within "
                                 f"{RAIL_REACH} um (first {first})")
            network.add_load_on_wire(wire, top_x[cell], top_current[cell], ("cell", top_owner[cell]))
            add_macro_loads(network, top, masters, top_owner[macro_point], top_current[macro_point],
                            bottom, uses["x"], uses["y"], via_bottom, bottom_on, via_top, top_on, problems, net)

        network.build()
        log(f"{net}: {len(wires):,} wires ({folded:,} {args.parallel[0]} rails folded into {args.parallel[1]}, "
            f"{skipped} points without length left out), {network.node_count:,} nodes, "
            f"{len(network.edges[0]):,} conductances")
        solve_started = time.perf_counter()
        network.solve()
        log(f"{net}: solved {network.unknowns:,} unknowns in {time.perf_counter() - solve_started:.1f} s")

        if network.stranded_current > 0:
            node = network.stranded_loads[0]
            problems.append(f"{net}: {len(network.stranded_loads):,} loaded nodes, {network.stranded_current * 1000:.3f} mA, "
                            f"reach no source, first at ({network.x[node]:.3f}, {network.y[node]:.3f}) "
                            f"on {routing[network.layer[node]]}")
        total = sum(float(current.sum()) for _, current, _ in network.load_nodes)
        if abs(network.current.sum() - total) > BALANCE * total + 1e-12:
            problems.append(f"{net}: the nodes carry {network.current.sum() * 1000:.6f} mA of the loads' "
                            f"{total * 1000:.6f} mA")

        # Loads that reach no source are reported above, so the balance holds for the rest
        if abs(network.source_current - network.load_current) > BALANCE * network.load_current + 1e-12:
            problems.append(f"{net}: the sources give {network.source_current * 1000:.6f} mA, the loads they "
                            f"feed draw {network.load_current * 1000:.6f} mA")
        results[net] = summarize(network, top, slices, routing, total, len(shares[net]["rects"]))

    write_results(results, args, limit_pct, limit_v, supply, problems, top, slices, slice_total_w,
                  slice_report_w, slice_table_w, shares, masters)
    for net, result in results.items():
        if result["worst"]["drop"] > limit_v:
            problems.append(f"{net}: worst drop {result['worst']['drop'] * 1000:.3f} mV "
                            f"({result['worst']['drop'] / supply * 100:.3f}%) at {result['worst']['where']}, "
                            f"over the top's share of {limit_pct}% ({limit_v * 1000:.2f} mV)")
    results["problems"] = problems
    return results


def wire_index(wires, groups):
    """Wire of each slice pin group"""
    order = np.argsort(wires.group)
    found = order[np.searchsorted(wires.group[order], groups)]
    if not (wires.group[found] == groups).all():
        raise InputError("a slice pin was merged into another wire")
    return found


def nearest_rail(wires, rails, x, y):
    """Rail of each cell: the nearest rail wire that spans the cell's centre"""
    index = np.flatnonzero(rails)
    order = index[np.argsort(wires.axis[index])]
    axes = wires.axis[order]
    first = np.searchsorted(axes, y - RAIL_REACH, "left")
    last = np.searchsorted(axes, y + RAIL_REACH, "right")
    counts = last - first
    point = np.repeat(np.arange(len(x)), counts)
    candidate = order[np.repeat(first - np.cumsum(counts) + counts, counts) + np.arange(int(counts.sum()))]
    inside = (x[point] >= wires.low[candidate] - 1e-3) & (x[point] <= wires.high[candidate] + 1e-3)
    point, candidate = point[inside], candidate[inside]
    distance = np.abs(wires.axis[candidate] - y[point])
    best = np.lexsort((distance, point))
    point, candidate = point[best], candidate[best]
    first_of = np.ones(len(point), bool)
    first_of[1:] = point[1:] != point[:-1]
    wire = np.zeros(len(x), np.int64)
    found = np.zeros(len(x), bool)
    wire[point[first_of]] = candidate[first_of]
    found[point[first_of]] = True
    return wire, found


def add_macro_loads(network, top, masters, owners, currents, bottom, via_x, via_y, via_bottom, bottom_on,
                    via_top, top_on, problems, net):
    """Share each macro's current evenly among the vias that land on its pins"""
    if len(owners) == 0:
        return
    landed = set(via_top[~top_on].tolist())
    contact = ~bottom_on & np.array([key not in landed for key in via_bottom.tolist()], bool)
    for owner in np.unique(owners):
        component = top["components"][owner]
        size = masters[component["master"]]["size"]
        x0, y0, x1, y1 = layout.place_rect((0, 0, size[0], size[1]), size, component["location"], component["orient"])
        inside = contact & (via_x >= x0) & (via_x <= x1) & (via_y >= y0) & (via_y <= y1)
        current = currents[owners == owner].sum()
        if not inside.any():
            problems.append(f"{net}: no via lands on a pin of {component['name']} ({current * 1000:.3f} mA)")
            continue
        keys = np.unique(via_bottom[inside])
        network.add_load_at_keys(keys, np.full(len(keys), current / len(keys)), ("macro", owner))


def summarize(network, top, slices, routing, total, pin_count):
    """Worst drops over the slices' pins, the top's cells, the macros and every node"""
    drop = network.drop
    solved = np.isfinite(drop)
    worst_node = int(np.nanargmax(np.where(solved, drop, -np.inf)))
    result = {
        "nodes": network.node_count,
        "unknowns": network.unknowns,
        "conductances": len(network.edges[0]),
        "stranded": network.stranded_nodes,
        "load_a": total,
        "source_a": network.source_current,
        "residual_a": network.residual,
        "worst": {"drop": float(drop[worst_node]), "x": network.x[worst_node], "y": network.y[worst_node],
                  "where": f"({network.x[worst_node]:.3f}, {network.y[worst_node]:.3f}) on {routing[network.layer[worst_node]]}"},
        "network": network,
        "slices": {},
    }

    # Slice pins, each slice and all together
    pin_nodes = np.flatnonzero((network.group > 0) & solved)
    for instance_index, instance in enumerate(slices):
        mine = pin_nodes[(network.group[pin_nodes] - 1) // pin_count == instance_index]
        if len(mine) == 0:
            continue
        node = mine[np.argmax(drop[mine])]
        current = sum(float(c.sum()) for nodes, c, tag in network.load_nodes if tag == ("slice", instance["name"]))
        result["slices"][instance["name"]] = {"drop": float(drop[node]), "x": network.x[node], "y": network.y[node],
                                              "current": current}
    if len(pin_nodes):
        node = pin_nodes[np.argmax(drop[pin_nodes])]
        name = max(result["slices"], key=lambda key: result["slices"][key]["drop"])
        result["pins"] = {"drop": float(drop[node]), "x": network.x[node], "y": network.y[node], "slice": name}

    # Top cells and macros
    for kind in ("cell", "macro"):
        best = None
        current = 0.0
        for nodes, load, tag in network.load_nodes:
            if tag[0] != kind:
                continue
            current += float(load.sum())
            owners = np.broadcast_to(tag[1], nodes.shape)
            values = drop[nodes]
            if len(values) and np.isfinite(values).any():
                index = int(np.nanargmax(values))
                if best is None or values[index] > best["drop"]:
                    component = top["components"][int(owners[index])]
                    best = {"drop": float(values[index]), "x": network.x[nodes[index]], "y": network.y[nodes[index]],
                            "name": component["name"], "master": component["master"]}
        if best is not None:
            best["current"] = current
            result[kind] = best
    return result


def write_results(results, args, limit_pct, limit_v, supply, problems, top, slices, slice_total_w,
                  slice_report_w, slice_table_w, shares, masters):
    import maps

    lines = [
        f"Static drop of the top's grid from {args.def_path}",
        f"Supply {supply:.3f} V, the top's share {limit_pct}% ({limit_v * 1000:.2f} mV) from {args.limits}.",
        f"Fed at {args.bumps}. Slices drawn as their own run: {slice_total_w * 1000:.3f} mW each "
        f"({slice_table_w * 1000:.3f} mW in {args.slice_power}, {slice_report_w * 1000:.3f} mW in {args.slice_report}).",
        "Top cells and macros: " + ("none drawn, no power table" if args.without_top_cells else f"from {args.power}") + ".",
        "",
    ]
    header = ["net", "place", "worst drop", "of supply", "at (um)", "where"]
    table = [header]

    def row(net, place, item, where):
        table.append([net, place, f"{item['drop'] * 1000:.3f} mV", f"{item['drop'] / supply * 100:.3f}%",
                      f"({item['x']:.2f}, {item['y']:.2f})", where])

    for net, result in results.items():
        if "pins" in result:
            row(net, "slice pins", result["pins"], result["pins"]["slice"])
        for name, item in result["slices"].items():
            row(net, f"  {name}", item, f"{item['current'] * 1000:.3f} mA drawn")
        if "cell" in result:
            row(net, "top cells", result["cell"], f"{result['cell']['name']} ({result['cell']['master']})")
        if "macro" in result:
            row(net, "macros", result["macro"], f"{result['macro']['name']}")
        row(net, "any node", result["worst"], result["worst"]["where"])
    widths = [max(len(line[column]) for line in table) for column in range(len(header))]
    lines.extend("  ".join(cell.ljust(width) for cell, width in zip(line, widths)).rstrip() for line in table)
    lines.append("")
    for net, result in results.items():
        cells = result.get("cell", {}).get("current", 0.0)
        macros = result.get("macro", {}).get("current", 0.0)
        slice_current = sum(item["current"] for item in result["slices"].values())
        lines.append(f"{net}: loads {result['load_a'] * 1000:.3f} mA (slices {slice_current * 1000:.3f}, "
                     f"top cells {cells * 1000:.3f}, macros {macros * 1000:.3f}), sources give "
                     f"{result['source_a'] * 1000:.3f} mA; {result['nodes']:,} nodes, {result['conductances']:,} "
                     f"conductances, {result['stranded']:,} nodes reach no source, residual {result['residual_a']:.2e} A")
    for net in results:
        lines.append(f"{net}: slice cells lie at most {shares[net]['farthest']:.2f} um from their nearest pin")
    text = "\n".join(lines) + "\n"
    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "summary.txt"), "w") as summary:
        summary.write(text)
    sys.stdout.write(text)

    for polarity, (net, result) in enumerate(results.items()):
        path = os.path.join(args.out, f"{net}.drop.png")
        maps.drop_map(net, result, top, slices, masters, args.slice_cell, limit_v, supply, path)
        log(f"wrote {path}")


if __name__ == "__main__":
    sys.exit(main())
