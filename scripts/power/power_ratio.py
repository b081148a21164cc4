#!/usr/bin/env python3
"""Idle to full-load ratio of standard-cell power"""

import argparse
import json
import pathlib
import re
import sys

SLICES = ("u_slice0", "u_slice1", "u_slice2", "u_slice3")
GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total")


def read_window(reports, name):
    """Power groups and figures of one window, or the reasons they cannot be had"""
    problems = []
    json_path = reports / f"{name}.json"
    figures_path = reports / f"{name}.figures"
    power = {}
    figures = {}
    if not json_path.is_file() or not figures_path.is_file():
        return None, None, [f"{name}: the power report is missing from {reports}"]
    try:
        report = json.loads(json_path.read_text())
        for group in GROUPS:
            power[group] = float(report[group]["total"])
    except (ValueError, KeyError, TypeError) as error:
        return None, None, [f"{name}: cannot read {json_path} ({error})"]
    for line in figures_path.read_text().splitlines():
        words = line.split()
        if len(words) >= 2:
            figures[words[0]] = words[1:]
    for key in ["cell_pins", "cell_pins_annotated", "parasitics"] + [f"gated_clock_{s}" for s in SLICES]:
        if key not in figures:
            problems.append(f"{name}: {figures_path} gives no {key}")
    return power, figures, problems


def saif_duration_ns(path):
    with open(path) as stream:
        head = stream.read(4000)
    duration = re.search(r"\(DURATION\s+(\d+)\)", head)
    scale = re.search(r"\(TIMESCALE\s+(\d+)\s*(fs|ps|ns|us)\)", head)
    if not duration or not scale:
        return None
    unit = {"fs": 1e-6, "ps": 1e-3, "ns": 1.0, "us": 1e3}[scale.group(2)]
    return int(duration.group(1)) * int(scale.group(1)) * unit


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reports", required=True, help="folder of busy and idle power reports")
    parser.add_argument("--activity", required=True, help="folder of busy_pins.saif and idle_pins.saif")
    parser.add_argument("--windows", required=True, help="windows of the workload run in ps")
    parser.add_argument("--limit", type=float, default=0.15)
    parser.add_argument("--min-annotated", type=float, default=0.98)
    args = parser.parse_args()

    reports = pathlib.Path(args.reports)
    failures = []
    windows = {}
    for line in pathlib.Path(args.windows).read_text().splitlines():
        name, value = line.split()
        windows[name] = int(value) / 1000.0

    results = {}
    for name in ("busy", "idle"):
        power, figures, problems = read_window(reports, name)
        failures += problems
        if power is None:
            continue
        results[name] = (power, figures)

        # Check the activity's length against the window
        saif = pathlib.Path(args.activity) / f"{name}_pins.saif"
        length = windows[f"{name}_end_ps"] - windows[f"{name}_start_ps"]
        duration = saif_duration_ns(saif) if saif.is_file() else None
        if duration is None:
            failures.append(f"{name}: no duration in {saif}")
        elif abs(duration - length) > 1.0:
            failures.append(f"{name}: the activity covers {duration:.2f} ns, the window {length:.0f} ns")

        # Check that the activity reaches the standard cells
        if "cell_pins" in figures and "cell_pins_annotated" in figures:
            total = int(figures["cell_pins"][0])
            annotated = int(figures["cell_pins_annotated"][0])
            share = annotated / total if total else 0.0
            print(f"power: {name}: activity on {annotated} of {total} standard-cell pins ({100 * share:.2f}%)")
            if share < args.min_annotated:
                failures.append(f"{name}: activity on {100 * share:.2f}% of the standard-cell pins, "
                                f"less than {100 * args.min_annotated:.0f}%")

        # Check that the slices' gated clocks run under load and stop when idle
        for slice_name in SLICES:
            key = f"gated_clock_{slice_name}"
            if key not in figures:
                continue
            per_cycle = float(figures[key][0])
            if name == "busy" and per_cycle < 1.0:
                failures.append(f"busy: the gated clock of {slice_name} toggles {per_cycle:.3f} times a cycle")
            if name == "idle" and per_cycle != 0.0:
                failures.append(f"idle: the gated clock of {slice_name} toggles {per_cycle:.3f} times a cycle")

    # Print both windows and the ratio
    if len(results) == 2:
        print(f"{'power (mW)':<22}{'busy':>10}{'idle':>10}")
        for group in GROUPS:
            busy = results["busy"][0][group] * 1e3
            idle = results["idle"][0][group] * 1e3
            print(f"{group.lower():<22}{busy:>10.3f}{idle:>10.3f}")
        cells = {name: results[name][0]["Total"] - results[name][0]["Macro"] for name in results}
        print(f"{'standard cells':<22}{cells['busy'] * 1e3:>10.3f}{cells['idle'] * 1e3:>10.3f}")
        for name in results:
            gated = " ".join(results[name][1].get(f"gated_clock_{s}", ["?"])[0] for s in SLICES)
            print(f"power: {name}: gated clocks of the slices, transitions a cycle: {gated}")
        print(f"power: parasitics of top and slice: {results['busy'][1].get('parasitics', ['?'])[0]}")
        if cells["busy"] <= 0:
            failures.append("busy: standard-cell power is not positive")
        else:
            ratio = cells["idle"] / cells["busy"]
            print(f"power: idle standard-cell power is {100 * ratio:.2f}% of full load, "
                  f"limit {100 * args.limit:.0f}%")
            if ratio > args.limit:
                failures.append(f"the idle share {100 * ratio:.2f}% is above {100 * args.limit:.0f}%")

    for failure in failures:
        print(f"power: FAIL, {failure}")
    if failures:
        sys.exit(1)
    print("power: PASS")


if __name__ == "__main__":
    main()
