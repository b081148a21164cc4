#!/usr/bin/env python3
"""Bad case for the keep-out check: one cell moved into a macro halo"""

import re
import sys

MACRO = re.compile(r"^(\s*- \S+ (fakeram\S*|fle_slice) .*\+ (?:FIXED|PLACED) \( )(-?\d+) (-?\d+)( \) \S+ ;.*)$")
CELL = re.compile(r"^(\s*- \S+ \S+_ASAP7_75t_\S+ .*\+ PLACED \( )(-?\d+) (-?\d+)( \) )(\S+)( ;.*)$")


def main():
    source, target = sys.argv[1:3]
    lines = open(source).read().split("\n")
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", "\n".join(lines[:100])).group(1))
    macro = next((MACRO.match(line) for line in lines if MACRO.match(line)), None)
    if macro is None:
        sys.exit(f"halo_intrusion: no placed macro in {source}")

    # Move the first standard cell 0.5 um west of the first macro, inside its halo
    x = int(macro.group(3)) - units // 2
    y = int(macro.group(4)) + units
    for index, line in enumerate(lines):
        cell = CELL.match(line)
        if cell and "TAPCELL" not in line:
            lines[index] = f"{cell.group(1)}{x} {y}{cell.group(4)}N{cell.group(6)}"
            moved = line.split()[1]
            break
    else:
        sys.exit(f"halo_intrusion: no placed standard cell in {source}")
    open(target, "w").write("\n".join(lines))
    print(f"halo_intrusion: moved {moved} next to the first macro, written to {target}")


if __name__ == "__main__":
    main()
