#!/usr/bin/env python3
"""Table of the layout figures"""

import argparse
import pathlib
import sys

KEYS = ("level", "layout", "macros", "cells", "cell_area_um2", "core_area_um2", "blocked_area_um2",
        "utilization", "halo_um", "halo_intruders", "parasitics")


def read(path):
    figures = {"clock": []}
    for line in pathlib.Path(path).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "clock":
            figures["clock"].append(words[1:])
        else:
            figures[words[0]] = words[1:]
    missing = [key for key in KEYS if key not in figures]
    if missing:
        raise ValueError(f"no {', '.join(missing)}")
    if not figures["clock"]:
        raise ValueError("no clock")
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("figures", nargs="+", help="figures files of the levels")
    args = parser.parse_args()

    failures = []
    levels = []
    for path in args.figures:
        if not pathlib.Path(path).is_file():
            failures.append(f"{path} is missing")
            continue
        try:
            levels.append(read(path))
        except (ValueError, IndexError) as error:
            failures.append(f"cannot read {path}: {error}")

    # Print area, keep-outs and clocks of each level
    if levels:
        print(f"{'level':<11}{'layout':<34}{'cell um2':>10}{'free um2':>10}{'util %':>8}{'halo um':>9}{'in halo':>9}")
        for figures in levels:
            free = float(figures["core_area_um2"][0]) - float(figures["blocked_area_um2"][0])
            print(f"{figures['level'][0]:<11}{figures['layout'][0]:<34}{float(figures['cell_area_um2'][0]):>10.1f}"
                  f"{free:>10.1f}{100 * float(figures['utilization'][0]):>8.1f}{float(figures['halo_um'][0]):>9.2f}"
                  f"{int(figures['halo_intruders'][0]):>9}")
        print(f"{'level':<11}{'clock':<9}{'parasitics':<12}{'pins':>7}{'skew ps':>9}{'path ps':>9}"
              f"{'min ps':>10}{'mean ps':>10}{'max ps':>10}")
        for figures in levels:
            for clock in figures["clock"]:
                if clock[1] == "none":
                    failures.append(f"{figures['level'][0]}: clock {clock[0]} reaches no register")
                    continue
                name, pins, skew, path_skew, low, mean, high = clock
                print(f"{figures['level'][0]:<11}{name:<9}{figures['parasitics'][0]:<12}{pins:>7}{float(skew):>9.1f}"
                      f"{float(path_skew):>9.1f}{float(low):>10.1f}{float(mean):>10.1f}{float(high):>10.1f}")
        for figures in levels:
            if int(figures["halo_intruders"][0]) > 0:
                failures.append(f"{figures['level'][0]}: {figures['halo_intruders'][0]} standard cells inside a "
                                f"macro halo, first {figures['halo_intruders'][1]}")

    for failure in failures:
        print(f"figures: FAIL, {failure}")
    if failures:
        sys.exit(1)
    print("figures: PASS")


if __name__ == "__main__":
    main()
