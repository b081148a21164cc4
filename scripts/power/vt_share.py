#!/usr/bin/env python3
"""Threshold flavours of the cells"""

import argparse
import collections
import pathlib
import re
import sys

CELL = re.compile(r"^\s*([A-Za-z0-9_]+)_ASAP7_75t_(L|R|SL)\s", re.MULTILINE)
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLAVOURS = ("L", "R", "SL")


def count(path):
    netlist = pathlib.Path(path)
    if not netlist.is_file():
        sys.exit(f"vt share: FAIL, netlist {path} is missing")
    counts = collections.Counter()
    skipped = 0
    for base, flavour in CELL.findall(netlist.read_text()):
        if PHYSICAL_ONLY.match(base):
            skipped += 1
        else:
            counts[flavour] += 1
    if sum(counts.values()) == 0:
        sys.exit(f"vt share: FAIL, {path} holds no ASAP7 cell")
    return counts, skipped


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slice", required=True, help="slice netlist")
    parser.add_argument("--top", required=True, help="top netlist, without the slices' cells")
    parser.add_argument("--slices", type=int, default=4, help="instances of the slice")
    parser.add_argument("--limit", type=float, default=0.35)
    args = parser.parse_args()

    slice_counts, slice_skipped = count(args.slice)
    top_counts, top_skipped = count(args.top)
    design = collections.Counter()
    for flavour in FLAVOURS:
        design[flavour] = top_counts[flavour] + args.slices * slice_counts[flavour]

    # Print a row per netlist and one for the whole design
    rows = [("fle_slice", slice_counts, slice_skipped, args.slice),
            ("fle_top own cells", top_counts, top_skipped, args.top),
            (f"design (top + {args.slices} x slice)", design, top_skipped + args.slices * slice_skipped, "")]
    print(f"{'netlist':<28}{'LVT':>9}{'RVT':>9}{'SLVT':>9}{'cells':>9}{'SLVT %':>8}{'physical':>10}")
    failures = []
    for name, counts, skipped, path in rows:
        total = sum(counts[flavour] for flavour in FLAVOURS)
        share = counts["SL"] / total
        print(f"{name:<28}{counts['L']:>9}{counts['R']:>9}{counts['SL']:>9}{total:>9}{100 * share:>8.1f}{skipped:>10}")
        if share > args.limit:
            failures.append(f"{name} has {100 * share:.1f}% SLVT cells, above {100 * args.limit:.0f}%")
    print(f"vt share: netlists {args.slice} and {args.top}, physical-only cells left out")

    for failure in failures:
        print(f"vt share: FAIL, {failure}")
    if failures:
        sys.exit(1)
    print("vt share: PASS")


if __name__ == "__main__":
    main()
