#!/usr/bin/env python3
"""Static drop at the top's supply pins, all but the hardened blocks' lumped nodes, from a sign-off run's ir folder."""
import argparse
import hashlib
import json
import math
import os
import re
import sys
import tomllib

HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
CELL_SUFFIXES = ("_ASAP7_75t_L", "_ASAP7_75t_SL", "_ASAP7_75t_R")
SUPPLY_LINE = re.compile(r"^Supply voltage\s*:\s*(\S+)\s*V\s*$")
SHOWN_ERRORS = 5
KINDS = ("cell", "macro", "block")


class CheckError(Exception):
    pass


def plain(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_masters(path):
    masters = {}
    declared = None
    inside = False
    try:
        with open(path) as design:
            for line in design:
                words = line.split()
                if not words:
                    continue
                if not inside:
                    if words[0] == "COMPONENTS":
                        if len(words) < 2 or not words[1].isdigit():
                            raise CheckError(f"{path}: unparsed line: {line.strip()}")
                        declared = int(words[1])
                        inside = True
                    continue
                if words[:2] == ["END", "COMPONENTS"]:
                    break
                if words[0] == "-":
                    if len(words) < 3:
                        raise CheckError(f"{path}: unparsed component line: {line.strip()}")
                    masters[plain(words[1])] = words[2]
    except OSError as error:
        raise CheckError(f"{path}: {error.strerror}")
    if declared is None:
        raise CheckError(f"{path}: no COMPONENTS section")
    if len(masters) != declared:
        raise CheckError(f"{path}: {declared} components declared, {len(masters)} read")
    return masters


# The run's own record of its inputs tells whether the DEF is still the one it read.
def compare_with_run(run, def_path):
    record = os.path.join(run, "report.json")
    if not os.path.isfile(record):
        return f"note: {record} is absent, so the DEF was not compared with the run's input"
    try:
        with open(record) as source:
            inputs = json.load(source).get("inputs", {})
    except (OSError, ValueError, AttributeError) as error:
        raise CheckError(f"{record}: unreadable ({error})")
    key = os.path.normpath(os.path.relpath(def_path))
    if key not in inputs:
        return f"note: {record} does not list {key}, so the DEF was not compared with the run's input"
    digest = hashlib.sha256()
    with open(def_path, "rb") as design:
        for block in iter(lambda: design.read(1 << 20), b""):
            digest.update(block)
    if digest.hexdigest() != inputs[key]:
        raise CheckError(f"{def_path} differs from the DEF that the run read ({record})")
    return f"DEF {key} is the one that the run read"


def read_supply(path):
    try:
        with open(path) as log:
            for line in log:
                match = SUPPLY_LINE.match(line.strip())
                if match:
                    supply = float(match.group(1))
                    if not supply > 0:
                        raise CheckError(f"{path}: supply voltage {match.group(1)} V is not positive")
                    return supply
    except OSError as error:
        raise CheckError(f"{path}: {error.strerror}")
    except ValueError:
        raise CheckError(f"{path}: unparsed supply voltage line")
    raise CheckError(f"{path}: no supply voltage line")


def read_limit(path):
    try:
        with open(path, "rb") as source:
            limits = tomllib.load(source).get("limits", {})
    except OSError as error:
        raise CheckError(f"{path}: {error.strerror}")
    except tomllib.TOMLDecodeError as error:
        raise CheckError(f"{path}: {error}")
    limit = limits.get("ir_drop_pct")
    if not isinstance(limit, (int, float)) or isinstance(limit, bool):
        raise CheckError(f"{path}: no [limits] ir_drop_pct")
    return float(limit)


def scan_net(path, net, supply, limit_uv, masters, lumped):
    if not os.path.isfile(path):
        raise CheckError(f"{path}: missing")
    if os.path.getsize(path) == 0:
        raise CheckError(f"{path}: empty")

    rows = 0
    counts = {kind: 0 for kind in KINDS}
    over = {kind: 0 for kind in KINDS}
    worst = {kind: None for kind in KINDS}
    errors = []
    with open(path) as table:
        for number, line in enumerate(table, 1):
            fields = [field.strip() for field in line.rstrip("\r\n").split(",")]
            if number == 1:
                if fields != HEADER:
                    raise CheckError(f"{path}: line 1: unparsed header: {line.strip()}")
                continue
            try:
                if len(fields) != len(HEADER) or not fields[0]:
                    raise ValueError
                x, y, voltage = (float(value) for value in fields[3:6])
                if not all(math.isfinite(value) for value in (x, y, voltage)):
                    raise ValueError
            except ValueError:
                errors.append(f"{path}: line {number}: unparsed line: {line.strip()}")
                continue
            name = plain(fields[0])
            master = masters.get(name)
            if master is None:
                errors.append(f"{path}: line {number}: instance {name} is not in the DEF")
                continue

            rows += 1
            drop = supply - voltage if net == "VDD" else voltage
            if master in lumped:
                kind = "block"
            elif master.endswith(CELL_SUFFIXES):
                kind = "cell"
            else:
                kind = "macro"
            counts[kind] += 1
            over[kind] += round(1e6 * drop) > limit_uv
            if worst[kind] is None or drop > worst[kind][0]:
                worst[kind] = (drop, name, master, x, y)

    if errors:
        shown = errors[:SHOWN_ERRORS]
        if len(errors) > SHOWN_ERRORS:
            shown.append(f"{path}: {len(errors) - SHOWN_ERRORS} more lines not shown")
        raise CheckError("\n".join(shown))
    if rows == 0:
        raise CheckError(f"{path}: no rows after the header")
    if counts["cell"] == 0:
        raise CheckError(f"{path}: no standard-cell rows")
    return rows, counts, over, worst


def describe(point, supply):
    drop, name, master, x, y = point
    return f"{1000 * drop:.1f} mV ({100 * drop / supply:.2f}%) at {name} ({master}) ({x:.3f}, {y:.3f})"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True, help="sign-off run folder holding ir/")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--lumped", nargs="*", default=[], help="masters whose whole current the solver lumps at one node")
    args = parser.parse_args()

    lines = []

    def say(text):
        print(text)
        lines.append(text)

    if os.path.exists(args.report):
        os.remove(args.report)
    ir = os.path.join(args.run, "ir")
    say(f"ir-cells: run {args.run}, DEF {args.def_path}")

    passed = 0
    failed = 0
    try:
        supply = read_supply(os.path.join(ir, "VDD.log"))
        limit = read_limit(args.limits)
        masters = read_masters(args.def_path)
        lumped = set(args.lumped)
        absent = sorted(lumped - set(masters.values()))
        if absent:
            raise CheckError(f"{args.def_path}: no instance of {', '.join(absent)}, whose nodes were to be left unjudged")
        say(f"ir-cells: {compare_with_run(args.run, args.def_path)}")
    except CheckError as error:
        for text in str(error).splitlines():
            say(f"ir-cells: FAIL {text}")
        failed = len(args.nets)
        supply = None
    if supply is not None:
        # Drops are judged in whole microvolts, the tables' resolution, so that a pin exactly at
        # the limit passes whatever the rounding of the subtraction.
        limit_uv = round(1e4 * limit * supply, 3)
        say(f"ir-cells: supply {supply:g} V from {ir}/VDD.log, limit {limit:g}% ({10 * limit * supply:.2f} mV) "
            f"from {args.limits}, {len(masters)} instances in the DEF")
        if lumped:
            say(f"ir-cells: nodes of {', '.join(sorted(lumped))} are lumped and reported without a verdict")

        for net in args.nets:
            path = os.path.join(ir, f"{net}.voltage.csv")
            try:
                rows, counts, over, worst = scan_net(path, net, supply, limit_uv, masters, lumped)
            except CheckError as error:
                for text in str(error).splitlines():
                    say(f"ir-cells: FAIL {net}: {text}")
                failed += 1
                continue
            say(f"ir-cells: {net}: {rows} rows, {counts['cell']} standard-cell pins, {counts['macro']} macro terminals, "
                f"{counts['block']} block nodes")
            say(f"ir-cells: {net}: worst cell {describe(worst['cell'], supply)}")
            if worst["macro"] is None:
                say(f"ir-cells: {net}: no macro terminal")
            else:
                say(f"ir-cells: {net}: worst macro terminal {describe(worst['macro'], supply)}")
            if worst["block"] is None:
                say(f"ir-cells: {net}: no block node")
            else:
                say(f"ir-cells: {net}: worst block node {describe(worst['block'], supply)}, not judged")
            say(f"ir-cells: {net}: {over['cell']} standard-cell pins and {over['macro']} macro terminals over the limit")

            judged = max((worst[kind] for kind in ("cell", "macro") if worst[kind] is not None),
                         key=lambda point: point[0])
            verdict = "PASS" if round(1e6 * judged[0]) <= limit_uv else "FAIL"
            say(f"ir-cells: {verdict} {net}: worst judged pin {describe(judged, supply)}, at most {limit:g}%")
            if verdict == "PASS":
                passed += 1
            else:
                failed += 1

    say(f"ir-cells: {passed} passed, {failed} failed")
    os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
    with open(args.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
