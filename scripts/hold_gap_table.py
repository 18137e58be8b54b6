"""Hold slack of the flow's reading against sign-off's by endpoint class, from the hold-gap sessions."""

import argparse
import csv
import statistics
import sys
from pathlib import Path

CLASSES = ["memory_pins", "bank_pins", "output_ports", "scan_inputs", "input_ports", "engine_port_internal",
           "gated_free", "other_registers"]
COLUMNS = ["flow_slack_ps", "signoff_slack_ps", "drop_ps", "flow_capture_ps", "signoff_capture_ps",
           "flow_launch_ps", "signoff_launch_ps"]


def fail(message):
    print(f"hold-gap: FAIL {message}", file=sys.stderr)
    sys.exit(1)


def number(text):
    return None if text == "-" else float(text)


def read_session(folder):
    summary = folder / "summary.txt"
    endpoints = folder / "endpoints.tsv"
    for path in (summary, endpoints):
        if not path.is_file() or path.stat().st_size == 0:
            fail(f"missing or empty {path}")
    readings = [line.split(None, 1)[1] for line in summary.read_text().splitlines() if line.startswith("reading ")]
    if not readings:
        fail(f"{summary} has no reading line")
    rows = []
    with endpoints.open() as file:
        for row in csv.DictReader(file, delimiter="\t"):
            try:
                values = {name: number(row[name]) for name in COLUMNS}
            except (KeyError, ValueError) as error:
                fail(f"{endpoints} line {len(rows) + 2}: {error}")
            if row.get("class") not in CLASSES:
                fail(f"{endpoints} line {len(rows) + 2}: class '{row.get('class')}'")
            rows.append({"endpoint": row["endpoint"], "class": row["class"], **values})
    if not rows:
        fail(f"{endpoints} has no endpoint")
    return readings, rows


def shift(rows, side):
    values = [row[f"signoff_{side}_ps"] - row[f"flow_{side}_ps"] for row in rows
              if row[f"signoff_{side}_ps"] is not None and row[f"flow_{side}_ps"] is not None]
    return f"{statistics.median(values):+.1f}" if values else "-"


def table(rows, limit):
    header = ["class", "endpoints", "worst_flow", "worst_signoff", "largest_drop", "median_drop", "drop_over_5",
              "capture_shift", "launch_shift"]
    lines = [header]
    for name in CLASSES:
        members = [row for row in rows if row["class"] == name
                   and (limit is None or min(row["flow_slack_ps"], row["signoff_slack_ps"]) < limit)]
        if not members:
            lines.append([name, "0"] + ["-"] * (len(header) - 2))
            continue
        drops = [row["drop_ps"] for row in members]
        lines.append([name, str(len(members)), f"{min(row['flow_slack_ps'] for row in members):.1f}",
                      f"{min(row['signoff_slack_ps'] for row in members):.1f}", f"{max(drops):+.1f}",
                      f"{statistics.median(drops):+.1f}", str(sum(drop > 5 for drop in drops)),
                      shift(members, "capture"), shift(members, "launch")])
    widths = [max(len(line[column]) for line in lines) for column in range(len(header))]
    return ["  ".join(text.ljust(width) if column == 0 else text.rjust(width)
                      for column, (text, width) in enumerate(zip(line, widths))).rstrip() for line in lines]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", type=Path, required=True)
    parser.add_argument("--corners", required=True)
    parser.add_argument("--limit", type=float, default=40.0)
    options = parser.parse_args()

    print("Hold slack in ps; drop is the flow's slack less sign-off's, and the shifts are sign-off's")
    print("clock arrival less the flow's, as medians.")
    for corner in options.corners.split():
        readings, rows = read_session(options.build / corner)
        print()
        print(f"== {corner} corner")
        for line in readings:
            print(f"  {line}")
        print(f"  endpoints under {options.limit:g} ps in either reading")
        for line in table(rows, options.limit):
            print(f"  {line}")
        print(f"  all {len(rows)} endpoints")
        for line in table(rows, None):
            print(f"  {line}")


if __name__ == "__main__":
    main()
