#!/usr/bin/env python3
"""Flat timing table"""

import os
import sys

CROSSINGS = [
    ("top_to_slice", "top to slice"),
    ("slice_to_top", "slice to top"),
    ("input_to_slice", "input to slice"),
    ("slice_to_output", "slice to output"),
]


def read_session(folder):
    values = {"problem": []}
    with open(os.path.join(folder, "summary.tsv")) as summary:
        for number, line in enumerate(summary, 1):
            line = line.rstrip("\n")
            if not line:
                continue
            key, tab, value = line.partition("\t")
            if not tab or not key:
                raise ValueError(f"{folder}/summary.tsv line {number} unparsed: {line!r}")
            if key == "problem":
                values["problem"].append(value)
            else:
                values[key] = value
    return values


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: summarize.py OUT_DIR SESSION...")
    out_dir, sessions = sys.argv[1], sys.argv[2:]
    failed = []
    rows = []
    worst = []
    paths = []
    inputs = []
    budgets = []
    checksums = {}
    stages = set()

    for session in sessions:
        folder = os.path.join(out_dir, session)

        # Read the exit code and the summary, failing if either is missing
        try:
            with open(os.path.join(folder, "exit")) as exit_file:
                code = int(exit_file.read().strip())
            values = read_session(folder)
        except (OSError, ValueError) as error:
            failed.append(f"{session}: {error}")
            rows.append([session] + ["-"] * 8 + ["fail"])
            continue

        status = values.get("status", "missing")
        if code != 0 or status != "pass":
            reasons = values["problem"] or [f"exit {code}, status {status}"]
            failed.extend(f"{session}: {reason}" for reason in reasons)
            status = "fail"
        if "clocks" in values:
            stages.add((values.get("stage", "?"), values["clocks"]))

        # Note the files read and the reference of the port budgets
        for level in ("top", "slice"):
            path = values.get(f"{level}_parasitics", "-")
            checksum = values.get(f"{level}_parasitics_md5")
            inputs.append(f"{session} {level}: {path}" + (f" (md5 {checksum})" if checksum else ""))
            if checksum:
                checksums.setdefault(level, {}).setdefault(checksum, set()).add(values.get("corner", "?"))
        for key, value in values.items():
            if key.endswith("_reference"):
                clock = key[: -len("_reference")]
                budgets.append(
                    f"{session} {clock}: {value}, top mean {values.get(f'{clock}_mean_top_ps', '-')} ps, "
                    f"both levels {values.get(f'{clock}_mean_both_ps', '-')} ps")

        # Pick the slacks of the table, and the worst crossing paths
        row = [session]
        for key in ("setup_wns_ps", "setup_tns_ps", "hold_wns_ps", "hold_tns_ps"):
            row.append(values.get(key, "-"))
        for side in ("setup", "hold"):
            if f"{side}_from" in values:
                worst.append(
                    f"{session} {side} {values[f'{side}_wns_ps']} ps: "
                    f"{values[f'{side}_from']} -> {values[f'{side}_to']}")
        for key, label in CROSSINGS:
            setup = values.get(f"{key}_setup_ps", "-")
            hold = values.get(f"{key}_hold_ps", "-")
            row.append(f"{setup} / {hold}")
            for side in ("setup", "hold"):
                if f"{key}_{side}_from" in values:
                    paths.append(
                        f"{session} {label} {side} {values[f'{key}_{side}_ps']} ps: "
                        f"{values[f'{key}_{side}_from']} -> {values[f'{key}_{side}_to']}")
        row.append(status)
        rows.append(row)

    header = ["session", "setup WNS", "setup TNS", "hold WNS", "hold TNS"]
    header += [f"{label} (setup / hold)" for _, label in CROSSINGS]
    header.append("status")
    widths = [max(len(str(row[column])) for row in rows + [header]) for column in range(len(header))]

    lines = []
    for stage, clocks in sorted(stages):
        note = ", an estimate without parasitics" if stage == "placed" else ""
        lines.append(f"Netlists: {stage}, clocks {clocks}{note}. Slacks in ps.")
    lines.append("")
    for row in [header] + rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append("")
    lines.append("Worst paths:")
    lines.extend(f"  {path}" for path in worst)
    lines.append("")
    lines.append("Worst paths across the slice boundary:")
    lines.extend(f"  {path}" for path in paths)
    lines.append("")
    lines.append("Parasitics read:")
    lines.extend(f"  {line}" for line in inputs)
    for level, files in sorted(checksums.items()):
        for corners in files.values():
            if len(corners) > 1:
                lines.append(f"  The {level}'s files of the {' and '.join(sorted(corners))} corners are identical.")
    lines.append("")
    lines.append("Port budgets count from:")
    lines.extend(f"  {line}" for line in budgets)
    if failed:
        lines.append("")
        lines.append("Failures:")
        lines.extend(f"  {reason}" for reason in failed)
    lines.append("")
    lines.append(f"flat-timing: {'FAIL' if failed else 'PASS'}")

    text = "\n".join(lines) + "\n"
    with open(os.path.join(out_dir, "summary.txt"), "w") as summary:
        summary.write(text)
    sys.stdout.write(text)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
