#!/usr/bin/env python3
"""Judge of the flat timing sessions: slack, clock insertion and skew of every mode and corner."""

import argparse
import sys
from pathlib import Path

NEEDED = ("setup_wns_ps", "setup_tns_ps", "hold_wns_ps", "hold_tns_ps", "insertion_min_ps",
          "insertion_max_ps", "skew_ps", "clock_pins", "unannotated_loaded_drivers", "complete")


def read_figures(path):
    figures = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if len(words) < 2:
            raise ValueError(f"{path}:{number}: no value for {words[0]}")
        figures[words[0]] = words[1:]
    return figures


def number(figures, key):
    return float(figures[key][0])


def judge_session(folder, limits, summary, checks):
    path = Path(folder) / "figures.txt"
    name = Path(folder).name
    if not path.is_file():
        checks.append((f"{name}_session", False, f"no figures in {path}; see {Path(folder) / 'session.log'}"))
        return
    try:
        figures = read_figures(path)
        mode, corner = figures["mode"][0], figures["corner"][0]
        missing = [key for key in NEEDED if key not in figures]
        if missing:
            raise KeyError(", ".join(missing))
        values = {key: number(figures, key) for key in NEEDED}
    except (ValueError, KeyError, IndexError) as fault:
        checks.append((f"{name}_session", False, f"unreadable figures in {path}: {fault}"))
        return

    prefix = f"{mode}_{corner}"
    for key, words in figures.items():
        if key not in ("mode", "corner", "complete"):
            summary.append(f"{prefix}_{key} {' '.join(words)}")

    complete = values["complete"] == 1 and values["clock_pins"] > 0 and values["unannotated_loaded_drivers"] == 0
    checks.append((f"{prefix}_session", complete, "complete" if complete else "incomplete session"))
    for key in ("setup_wns_ps", "hold_wns_ps"):
        checks.append((f"{prefix}_{key}", values[key] >= 0, f"{values[key]:.1f}, at least 0"))
    insertion = values["insertion_max_ps"]
    checks.append((f"{prefix}_insertion_max_ps", insertion <= limits.insertion_ps,
                   f"{insertion:.1f}, at most {limits.insertion_ps:g}"))
    skew = values["skew_ps"]
    checks.append((f"{prefix}_skew_ps", skew <= limits.skew_ps, f"{skew:.1f}, at most {limits.skew_ps:g}"))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--insertion-ps", type=float, required=True)
    parser.add_argument("--skew-ps", type=float, required=True)
    parser.add_argument("--header", action="append", default=[])
    parser.add_argument("--summary", required=True)
    parser.add_argument("sessions", nargs="+")
    limits = parser.parse_args()

    summary = [f"# {line}" for line in limits.header]
    summary += [f"limit_insertion_ps {limits.insertion_ps:g}", f"limit_skew_ps {limits.skew_ps:g}"]
    checks = []
    for folder in limits.sessions:
        judge_session(folder, limits, summary, checks)

    failed = sum(1 for _, ok, _ in checks if not ok)
    for key, ok, detail in checks:
        line = f"check_{key} {'PASS' if ok else 'FAIL'} {detail}"
        summary.append(line)
        print(line)
    verdict = f"flat_timing {'FAIL' if failed else 'PASS'} {len(checks) - failed} passed, {failed} failed"
    summary.append(verdict)
    print(verdict)
    Path(limits.summary).write_text("\n".join(summary) + "\n")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
