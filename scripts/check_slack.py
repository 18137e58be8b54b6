#!/usr/bin/env python3
"""Slack of a flow stage against zero, unless signoff/pending lists the miss."""

import sys
from pathlib import Path

FIGURES = ("slow_wns_ps", "slow_hold_wns_ps", "fast_wns_ps", "fast_hold_wns_ps")


def pending_keys(path):
    keys = set()
    for line in Path(path).read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            keys.add(line.split()[0])
    return keys


def main(level, summary, pending):
    values = {}
    for line in Path(summary).read_text().splitlines():
        words = line.split()
        if len(words) >= 2:
            values[words[0]] = words[1:]
    listed = pending_keys(pending)
    failed = 0
    for figure in FIGURES:
        if figure not in values:
            print(f"FAIL  {level} {figure}: missing from {summary}")
            failed += 1
            continue
        value = float(values[figure][0])
        key = f"flow_{level}_{figure}"
        if value >= 0:
            print(f"pass  {level} {figure} {value:.1f} ps")
        elif key in listed:
            print(f"open  {level} {figure} {value:.1f} ps (listed as {key})")
        else:
            print(f"FAIL  {level} {figure} {value:.1f} ps")
            failed += 1
    print(f"slack {level}: {len(FIGURES) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    if len(sys.argv) != 4:
        sys.exit("usage: check_slack.py LEVEL SUMMARY PENDING")
    sys.exit(main(*sys.argv[1:]))
