"""Worst slacks of every aim-gap session in one table, with sign-off's rows when given."""

import argparse
import json
import sys
from pathlib import Path

CLASSES = ["other_registers", "memory_pins", "scan_inputs", "input_ports", "output_ports"]
SIGNOFF_CORNERS = {"slow": "SS", "fast": "FF"}


def fail(message):
    print(f"aim gap: FAIL {message}", file=sys.stderr)
    sys.exit(1)


def read_summary(path):
    if not path.is_file():
        fail(f"no summary {path}")
    slacks = {}
    for line in path.read_text().splitlines():
        words = line.split()
        if len(words) == 2 and words[0] == "test_controls":
            slacks["test_controls"] = words[1]
        elif len(words) == 4 and words[0] in ["design"] + CLASSES:
            slacks[words[0]] = (words[2], words[3])
    missing = [name for name in ["test_controls", "design"] + CLASSES if name not in slacks]
    if missing:
        fail(f"{path} has no line for {', '.join(missing)}")
    return slacks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", type=Path, required=True)
    parser.add_argument("--readings", required=True)
    parser.add_argument("--corners", required=True)
    parser.add_argument("--signoff", type=Path)
    options = parser.parse_args()

    # Sign-off's functional mode, from its report, in ps
    signoff = {}
    if options.signoff:
        try:
            figures = json.loads(options.signoff.read_text())["figures"]
            for corner, name in SIGNOFF_CORNERS.items():
                signoff[corner] = tuple(1000 * figures[f"{side}_slack_func_{name}_ns"] for side in ("setup", "hold"))
        except (OSError, ValueError, KeyError) as error:
            fail(f"cannot read sign-off's slacks from {options.signoff}: {error}")

    # Each class as its worst hold and setup slack, "hold/setup"
    header = ["reading", "corner", "setup", "hold", *CLASSES]
    if signoff:
        header += ["setup_gap", "hold_gap"]
    rows = [header]
    controls = set()

    for corner in options.corners.split():
        for reading in options.readings.split():
            slacks = read_summary(options.build / f"{reading}_{corner}" / "summary.txt")
            controls.add(slacks["test_controls"])
            row = [reading, corner, *slacks["design"]]
            row += [f"{slacks[name][1]}/{slacks[name][0]}" for name in CLASSES]
            if signoff:
                setup, hold = (float(text) for text in slacks["design"])
                row += [f"{setup - signoff[corner][0]:+.1f}", f"{hold - signoff[corner][1]:+.1f}"]
            rows.append(row)
        if corner in signoff:
            setup, hold = signoff[corner]
            rows.append(["signoff", corner, f"{setup:.1f}", f"{hold:.1f}"] + ["-"] * (len(header) - 4))

    if len(controls) != 1:
        fail(f"sessions differ in their test controls: {' '.join(sorted(controls))}")
    print(f"Worst slack in ps, test controls {controls.pop()}, classes as hold/setup")
    widths = [max(len(row[column]) for row in rows) for column in range(len(header))]
    for row in rows:
        print("  ".join(text.rjust(width) if column > 1 else text.ljust(width)
                        for column, (text, width) in enumerate(zip(row, widths))).rstrip())


if __name__ == "__main__":
    main()
