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
    paths = []
    stages = set()

    for session in sessions:
        folder = os.path.join(out_dir, session)

        # Read the exit code and the summary, either missing is a failure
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
        stages.add((values.get("stage", "?"), values.get("clocks", "?")))

        # Pick the slacks of the table, and the worst crossing paths
        row = [session]
        for key in ("setup_wns_ps", "setup_tns_ps", "hold_wns_ps"):
            row.append(values.get(key, "-"))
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

    header = ["session", "setup WNS", "setup TNS", "hold WNS"]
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
    lines.append("Worst paths across the slice boundary:")
    lines.extend(f"  {path}" for path in paths)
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
