#!/usr/bin/env python3
"""Activity windows of the workload run"""

import argparse
import pathlib
import re
import sys

NAMES = ("busy_start_ns", "busy_end_ns", "idle_start_ns", "idle_end_ns")


def read_figures(path):
    log = pathlib.Path(path)
    if not log.is_file():
        sys.exit(f"windows: {path} is missing")
    figures = {}
    for line in log.read_text().splitlines():
        match = re.match(r"^FIGURE (\w+) (-?\d+)$", line)
        if match and match.group(1) in NAMES:
            figures[match.group(1)] = int(match.group(2))
    missing = [name for name in NAMES if name not in figures]
    if missing:
        sys.exit(f"windows: {path} gives no {', '.join(missing)}")
    if not figures["busy_start_ns"] < figures["busy_end_ns"] <= figures["idle_start_ns"] < figures["idle_end_ns"]:
        sys.exit(f"windows: the windows of {path} are out of order: {figures}")
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", required=True, help="log of a workload run")
    parser.add_argument("--output", help="write the windows in ps to this file")
    parser.add_argument("--check", help="windows file that the log must agree with")
    args = parser.parse_args()

    figures = read_figures(args.log)

    # Write the windows for the netlist runs
    if args.output:
        lines = [f"{name.replace('_ns', '_ps')} {value * 1000}" for name, value in figures.items()]
        pathlib.Path(args.output).write_text("\n".join(lines) + "\n")
        print("windows: busy {busy_start_ns} to {busy_end_ns} ns, idle {idle_start_ns} to {idle_end_ns} ns".format(**figures))

    # Compare a netlist run with the windows it was given
    if args.check:
        expected = {}
        for line in pathlib.Path(args.check).read_text().splitlines():
            name, value = line.split()
            expected[name.replace("_ps", "_ns")] = int(value) // 1000
        differing = [f"{name} {figures[name]} against {expected.get(name)}" for name in NAMES
                     if figures[name] != expected.get(name)]
        if differing:
            sys.exit(f"windows: {args.log} differs from {args.check}: {'; '.join(differing)}")
        print(f"windows: {args.log} has the same windows")


if __name__ == "__main__":
    main()
