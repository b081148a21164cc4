#!/usr/bin/env python3
"""Supply drop maps from a sign-off output"""

import argparse
import json
import math
import os
import sys
import tomllib

import numpy as np
from PIL import Image, ImageDraw, ImageFont

VOLTAGE_COLUMNS = {"x": "x location", "y": "y location", "voltage": "voltage"}
CURRENT_COLUMNS = {
    "x0": "node0 x location",
    "y0": "node0 y location",
    "x1": "node1 x location",
    "y1": "node1 y location",
    "current": "current",
}

# Viridis at five points up to the limit, orange to dark red above it
GRADIENT = np.array([[68, 1, 84], [59, 82, 139], [33, 145, 140], [94, 201, 98], [253, 231, 37]], float)
OVER_GRADIENT = np.array([[255, 160, 0], [230, 60, 20], [150, 0, 0]], float)
EMPTY = (225, 225, 225)

# Currents more than four decades under the largest share the lowest colour
CURRENT_DECADES = 4

MAP_SIZE = 760
MOST_BINS = 220
LEFT, TOP, RIGHT, BOTTOM = 60, 56, 190, 96


class InputError(Exception):
    pass


def read_table(path, wanted):
    """Read a CSV of the sign-off's ir folder, whose rows must be whole and numeric"""
    if not os.path.isfile(path):
        raise InputError(f"{path}: missing")
    with open(path) as table:
        lines = table.read().splitlines()
    if not lines:
        raise InputError(f"{path}: empty")

    # Find the columns by name
    header = [name.strip().lower() for name in lines[0].split(",")]
    absent = [name for name in wanted.values() if name not in header]
    if absent:
        raise InputError(f"{path}: header {lines[0]!r} has no column {', '.join(absent)}")
    indexes = [header.index(name) for name in wanted.values()]
    rows = lines[1:]
    if not rows:
        raise InputError(f"{path}: no rows under the header")

    # Check that every row has every field, then read the numbers
    for number, row in enumerate(rows, 2):
        if row.count(",") != len(header) - 1:
            raise InputError(f"{path} line {number}: {row.count(',') + 1} fields, not {len(header)}: {row!r}")
    try:
        data = np.loadtxt(rows, delimiter=",", usecols=indexes, ndmin=2, dtype=float)
    except ValueError:
        for number, row in enumerate(rows, 2):
            fields = row.split(",")
            for index in indexes:
                try:
                    float(fields[index])
                except ValueError:
                    raise InputError(f"{path} line {number}: {fields[index]!r} is not a number") from None
        raise
    finite = np.isfinite(data).all(axis=1)
    if not finite.all():
        number = int(np.argmin(finite)) + 2
        raise InputError(f"{path} line {number}: not a finite number: {rows[number - 2]!r}")

    columns = {key: data[:, position] for position, key in enumerate(wanted)}
    return header, rows, columns


def read_die(def_path):
    """Die corners in um from a DEF header, or None without the file"""
    if not os.path.isfile(def_path):
        return None
    units = None
    with open(def_path) as layout:
        for line in layout:
            words = line.replace("(", " ").replace(")", " ").split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif words[:1] == ["DIEAREA"]:
                if units is None or len(words) < 5:
                    raise InputError(f"{def_path}: DIEAREA before UNITS, or unparsed: {line.strip()!r}")
                x0, y0, x1, y1 = (float(word) / units for word in words[1:5])
                return min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)
            elif words[:1] == ["COMPONENTS"]:
                break
    raise InputError(f"{def_path}: no DIEAREA")


def read_limit(limits_path):
    with open(limits_path, "rb") as limits:
        data = tomllib.load(limits)
    return float(data.get("limits", {}).get("ir_drop_pct", 5.0))


def colours(fraction, gradient=GRADIENT):
    """Colours of a gradient for values from 0 to 1"""
    position = np.clip(fraction, 0, 1) * (len(gradient) - 1)
    low = np.minimum(position.astype(int), len(gradient) - 2)
    weight = (position - low)[..., None]
    return (gradient[low] * (1 - weight) + gradient[low + 1] * weight).astype(np.uint8)


def drop_colours(drop_mv, limit_mv, top_mv):
    """Viridis from 0 to the limit, the hot gradient from there to the top"""
    rgb = colours(drop_mv / limit_mv)
    over = drop_mv > limit_mv
    if top_mv > limit_mv:
        rgb[over] = colours((drop_mv[over] - limit_mv) / (top_mv - limit_mv), OVER_GRADIENT)
    return rgb


def bin_max(x, y, values, die, shape):
    """Largest value in each bin of the die, NaN where there is none"""
    x0, y0, x1, y1 = die
    rows, cols = shape
    col = np.clip(((x - x0) / (x1 - x0) * cols).astype(int), 0, cols - 1)
    row = np.clip(((y1 - y) / (y1 - y0) * rows).astype(int), 0, rows - 1)
    grid = np.full(rows * cols, -np.inf)
    np.maximum.at(grid, row * cols + col, values)
    grid[np.isneginf(grid)] = np.nan
    return grid.reshape(rows, cols)


class Picture:
    """A map of the die with a colour bar and notes"""

    def __init__(self, die, title):
        width, height = die[2] - die[0], die[3] - die[1]
        scale = MAP_SIZE / max(width, height)
        self.die = die
        self.map_size = (max(1, round(width * scale)), max(1, round(height * scale)))
        self.scale = scale
        size = (LEFT + self.map_size[0] + RIGHT, TOP + self.map_size[1] + BOTTOM)
        self.image = Image.new("RGB", size, "white")
        self.draw = ImageDraw.Draw(self.image)
        self.font = ImageFont.load_default(size=14)
        self.small = ImageFont.load_default(size=12)
        self.draw.text((LEFT, 12), title, fill="black", font=self.font)

    def shape(self, points):
        """Bins along the long side: fewer where there are few points, so that they show"""
        bins = min(MOST_BINS, max(8, round(1.5 * math.sqrt(points))))
        width, height = self.map_size
        if width >= height:
            return max(1, round(bins * height / width)), bins
        return bins, max(1, round(bins * width / height))

    def pixel(self, x, y):
        return (LEFT + (x - self.die[0]) * self.scale, TOP + (self.die[3] - y) * self.scale)

    def paste(self, rgb):
        tile = Image.fromarray(rgb, "RGB").resize(self.map_size, Image.NEAREST)
        self.image.paste(tile, (LEFT, TOP))
        right, bottom = LEFT + self.map_size[0], TOP + self.map_size[1]
        self.draw.rectangle([LEFT - 1, TOP - 1, right, bottom], outline="black")
        x0, y0, x1, y1 = self.die
        self.draw.text((LEFT, bottom + 4), f"({x0:.1f}, {y0:.1f}) um", fill="black", font=self.small)
        label = f"({x1:.1f}, {y1:.1f}) um"
        self.draw.text((right - self.draw.textlength(label, font=self.small), TOP - 16), label,
                       fill="black", font=self.small)

    def bar(self, paint, stops):
        """Colour bar beside the map, painted from fractions 0 (bottom) to 1 (top)"""
        height = self.map_size[1]
        left = LEFT + self.map_size[0] + 18
        fraction = np.linspace(1, 0, height)[:, None].repeat(16, axis=1)
        self.image.paste(Image.fromarray(paint(fraction), "RGB"), (left, TOP))
        self.draw.rectangle([left - 1, TOP - 1, left + 16, TOP + height], outline="black")
        for fraction, label in stops:
            y = TOP + (1 - fraction) * (height - 1)
            self.draw.line([left - 4, y, left + 20, y], fill="black")
            self.draw.text((left + 24, y - 7), label, fill="black", font=self.small)

    def mark(self, x, y, label):
        """Ring the point and write the label beside it, inside the picture"""
        px, py = self.pixel(x, y)
        for radius, colour, width in ((10, "white", 4), (10, "black", 2)):
            self.draw.ellipse([px - radius, py - radius, px + radius, py + radius], outline=colour, width=width)
        self.draw.line([px - 15, py, px + 15, py], fill="black")
        self.draw.line([px, py - 15, px, py + 15], fill="black")
        width = self.draw.textlength(label, font=self.small)
        tx = min(max(px + 14, LEFT), LEFT + self.map_size[0] - width)
        ty = py - 24 if py - 24 > TOP else py + 14
        self.draw.rectangle([tx - 2, ty - 1, tx + width + 2, ty + 15], fill="white", outline="black")
        self.draw.text((tx, ty), label, fill="black", font=self.small)

    def notes(self, lines):
        y = TOP + self.map_size[1] + 24
        for line in lines:
            self.draw.text((LEFT, y), line, fill="black", font=self.small)
            y += 16

    def save(self, path):
        self.image.save(path)


def drop_map(net, nodes, die, limit_mv, supply, source, out_path):
    """Draw the drop at each pin, with the worst pin and the limit"""
    header, rows, columns = nodes
    voltage = columns["voltage"]

    # Count the drop from the supply for a power net and from 0 for a ground net
    reference = supply if np.median(voltage) > supply / 2 else 0.0
    drop_mv = np.abs(reference - voltage) * 1000
    worst = int(np.argmax(drop_mv))
    worst_mv = float(drop_mv[worst])
    worst_x, worst_y = float(columns["x"][worst]), float(columns["y"][worst])
    fields = dict(zip(header, rows[worst].split(",")))
    where = "/".join(fields[key].strip() for key in ("instance", "terminal") if key in fields)
    layer = fields.get("layer", "").strip()

    picture = Picture(die, f"{net} static drop at each pin, from {source}")
    top_mv = max(limit_mv, worst_mv)
    grid = bin_max(columns["x"], columns["y"], drop_mv, die, picture.shape(len(drop_mv)))
    rgb = drop_colours(np.nan_to_num(grid), limit_mv, top_mv)
    rgb[np.isnan(grid)] = EMPTY
    picture.paste(rgb)

    stops = [(0.0, "0 mV"), (limit_mv / top_mv, f"limit {limit_mv:.2f} mV")]
    if worst_mv > limit_mv:
        stops.append((1.0, f"{worst_mv:.2f} mV"))
    picture.bar(lambda fraction: drop_colours(fraction * top_mv, limit_mv, top_mv), stops)
    percent = 100 * worst_mv / (1000 * supply)
    picture.mark(worst_x, worst_y, f"worst {worst_mv:.3f} mV ({percent:.3f}%)")
    picture.notes([
        f"Worst pin {where or '?'} {layer} at ({worst_x:.2f}, {worst_y:.2f}) um: "
        f"{worst_mv:.3f} mV, {percent:.3f}% of {supply:.2f} V.",
        f"Limit {limit_mv:.2f} mV, over it orange to red. Grey bins hold no pin.",
        f"{len(drop_mv):,} pins, reference {reference:.2f} V, largest drop in each bin.",
    ])
    picture.save(out_path)
    return {
        "pins": len(drop_mv),
        "reference_v": reference,
        "worst_mv": worst_mv,
        "worst_pct": percent,
        "worst_at": (worst_x, worst_y),
        "worst_pin": where,
        "worst_layer": layer,
    }


def current_map(net, segments, die, source, out_path):
    """Draw the largest segment current in each bin, on a log scale"""
    header, rows, columns = segments
    current = np.abs(columns["current"])
    x = (columns["x0"] + columns["x1"]) / 2
    y = (columns["y0"] + columns["y1"]) / 2
    largest = int(np.argmax(current))
    largest_a = float(current[largest])
    fields = dict(zip(header, rows[largest].split(",")))
    layers = "-".join(fields[key].strip() for key in ("node0 layer", "node1 layer") if key in fields)

    picture = Picture(die, f"{net} largest segment current, from {source}")
    high = math.log10(largest_a) if largest_a > 0 else 0.0
    low = high - CURRENT_DECADES
    grid = bin_max(x, y, current, die, picture.shape(len(current)))
    with np.errstate(divide="ignore", invalid="ignore"):
        fraction = (np.log10(grid) - low) / CURRENT_DECADES
    rgb = colours(np.nan_to_num(fraction, nan=0.0, neginf=0.0))
    rgb[np.isnan(grid)] = EMPTY
    picture.paste(rgb)
    stops = [(0.0, f"{10 ** low:.1e} A or less"), (1.0, f"{10 ** high:.1e} A")]
    picture.bar(colours, stops)
    picture.mark(float(x[largest]), float(y[largest]), f"largest {largest_a:.2e} A")
    picture.notes([
        f"Largest segment {layers or '?'} at ({float(x[largest]):.2f}, {float(y[largest]):.2f}) um: {largest_a:.3e} A.",
        f"{len(current):,} segments, placed at their middle. Grey bins hold none.",
    ])
    picture.save(out_path)
    return {"segments": len(current), "largest_a": largest_a, "largest_at": (float(x[largest]), float(y[largest])),
            "largest_layers": layers}


def signoff_figures(output):
    """The drop figures of the sign-off's report, where it has them"""
    path = os.path.join(output, "report.json")
    if not os.path.isfile(path):
        return None
    with open(path) as report:
        figures = json.load(report).get("figures", {})
    found = {key: value for key, value in figures.items() if key.startswith("ir_")}
    return found or None


def main():
    parser = argparse.ArgumentParser(description="Draw the sign-off's supply drop per net")
    parser.add_argument("output", help="sign-off output folder, holding ir/ and layout/")
    parser.add_argument("--limits", required=True, help="limits file with [limits] ir_drop_pct")
    parser.add_argument("--supply", type=float, required=True, help="supply of the power analysis, in V")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--out", required=True, help="folder for the pictures and summary")
    args = parser.parse_args()

    name = os.path.basename(os.path.normpath(args.output))
    print(f"ir-maps: {name} from {args.output}")
    try:
        limit_pct = read_limit(args.limits)
        limit_mv = limit_pct / 100 * args.supply * 1000
        figures = signoff_figures(args.output)

        # A supply that disagrees with the sign-off's own figures would scale every
        # map wrongly. Under 0.1% the rounding of the percentage hides the supply.
        if figures and {"ir_drop_pct", "ir_drop_mv"} <= figures.keys() and figures["ir_drop_pct"] >= 0.1:
            supply = figures["ir_drop_mv"] / figures["ir_drop_pct"] / 10
            if abs(supply - args.supply) > 0.05 * args.supply:
                raise InputError(f"report.json gives a supply of {supply:.3f} V, not {args.supply:.3f} V")

        tables = {}
        for net in args.nets:
            for kind, wanted in (("voltage", VOLTAGE_COLUMNS), ("current", CURRENT_COLUMNS)):
                path = os.path.join(args.output, "ir", f"{net}.{kind}.csv")
                print(f"ir-maps: reading {path}")
                tables[net, kind] = read_table(path, wanted)

        def_path = os.path.join(args.output, "layout", "final.def")
        die = read_die(def_path)
        die_note = f"die from {def_path}"
        if die is None:
            points = [tables[net, "voltage"][2] for net in args.nets]
            xs = np.concatenate([columns["x"] for columns in points])
            ys = np.concatenate([columns["y"] for columns in points])
            die = (float(xs.min()), float(ys.min()), float(xs.max()), float(ys.max()))
            die_note = f"no {def_path}, so the map spans the pins"
            if die[2] <= die[0] or die[3] <= die[1]:
                raise InputError("the pins span no area, and there is no DEF to give the die")
    except (InputError, OSError, tomllib.TOMLDecodeError, json.JSONDecodeError) as error:
        print(f"ir-maps: FAIL {error}")
        return 1

    os.makedirs(args.out, exist_ok=True)
    results = {}
    for net in args.nets:
        source = os.path.join(args.output, "ir", f"{net}.voltage.csv")
        results[net] = drop_map(net, tables[net, "voltage"], die, limit_mv, args.supply, source,
                                os.path.join(args.out, f"{net}.drop.png"))
        source = os.path.join(args.output, "ir", f"{net}.current.csv")
        results[net].update(current_map(net, tables[net, "current"], die, source,
                                        os.path.join(args.out, f"{net}.current.png")))
        print(f"ir-maps: wrote {args.out}/{net}.drop.png and {net}.current.png")

    # Summary
    lines = [
        f"{name}: static drop as the sign-off computed it in {args.output}/ir",
        f"Supply {args.supply:.3f} V, limit {limit_pct}% ({limit_mv:.2f} mV) from {args.limits}, {die_note}.",
        "",
    ]
    header = ["net", "pins", "worst drop", "of supply", "worst pin", "at (um)", "segments", "largest current"]
    table = [header]
    for net, result in results.items():
        table.append([
            net,
            f"{result['pins']:,}",
            f"{result['worst_mv']:.3f} mV",
            f"{result['worst_pct']:.3f}%",
            f"{result['worst_pin'] or '?'} {result['worst_layer']}".strip(),
            "({:.2f}, {:.2f})".format(*result["worst_at"]),
            f"{result['segments']:,}",
            "{:.3e} A at ({:.2f}, {:.2f})".format(result["largest_a"], *result["largest_at"]),
        ])
    widths = [max(len(row[column]) for row in table) for column in range(len(header))]
    lines.extend("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in table)
    lines.append("")
    if figures:
        lines.append("Sign-off figures in report.json: " + ", ".join(f"{key} {value}" for key, value in figures.items()))
    else:
        lines.append("No drop figures in report.json beside the CSV files.")
    text = "\n".join(lines) + "\n"
    with open(os.path.join(args.out, "summary.txt"), "w") as summary:
        summary.write(text)
    sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
