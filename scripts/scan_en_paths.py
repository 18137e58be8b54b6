#!/usr/bin/env python3
"""Paths from scan_en in a sign-off run's shift mode, from its timing facts at the slow and fast corners."""

import argparse
import sys
from pathlib import Path

CORNERS = ("SS", "FF")


def read_corner(path):
    """Setup and hold slack (ns) of every endpoint whose worst path starts at scan_en."""
    setup = {}
    hold = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[0] != "slack":
            continue
        if len(fields) != 7:
            raise ValueError(f"{path}:{number}: a slack line with {len(fields)} fields")
        _, side, check, _, slack, endpoint, start = fields
        if start != "scan_en":
            continue
        if (side, check) == ("max", "setup"):
            setup[endpoint] = float(slack)
        elif (side, check) == ("min", "hold"):
            hold[endpoint] = float(slack)
    return setup, hold


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", required=True, help="the sign-off run's folder")
    parser.add_argument("--name", required=True, help="name printed in the report")
    parser.add_argument("--mode", default="shift")
    args = parser.parse_args()

    failed = False
    for corner in CORNERS:
        path = Path(args.run) / "timing" / args.mode / corner / "sta.tsv"
        if not path.is_file():
            print(f"scan_en paths: {args.name} {args.mode} {corner}: {path} is missing")
            failed = True
            continue
        try:
            setup, hold = read_corner(path)
        except ValueError as error:
            print(f"scan_en paths: {error}")
            failed = True
            continue
        if not setup or not hold:
            print(f"scan_en paths: {args.name} {args.mode} {corner}: no setup or no hold check starts at scan_en")
            failed = True
            continue
        worst_setup = min(setup, key=setup.get)
        worst_hold = min(hold, key=hold.get)
        pins = {endpoint.rsplit("/", 1)[-1] for endpoint in hold}
        print(f"scan_en paths: {args.name} {args.mode} {corner}: {len(hold)} endpoints ({', '.join(sorted(pins))}), "
              f"setup {setup[worst_setup] * 1000:+.1f} ps at {worst_setup}, "
              f"hold {hold[worst_hold] * 1000:+.1f} ps at {worst_hold}")
        if setup[worst_setup] < 0 or hold[worst_hold] < 0:
            failed = True
    print(f"scan_en paths: {args.name} {'FAIL' if failed else 'pass'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
