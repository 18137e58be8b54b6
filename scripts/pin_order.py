#!/usr/bin/env python3
"""Pin order of the top's north and south edges, checked against the floorplan's rule."""

import argparse
import csv
import hashlib
import re
import sys
from collections import defaultdict
from pathlib import Path

ENGINES = 16
MIDDLE_NORTH = "clock, reset and test"
MIDDLE_SOUTH = "traffic manager and dispatcher"

# Engines 0 to 7 west to east along the north edge with the clock, reset and test pins in the
# middle, 8 to 15 along the south edge with the traffic manager and the dispatcher in the middle
EDGE_ORDER = {
    "north": [f"engine {engine}" for engine in range(0, 4)] + [MIDDLE_NORTH]
    + [f"engine {engine}" for engine in range(4, 8)],
    "south": [f"engine {engine}" for engine in range(8, 12)] + [MIDDLE_SOUTH]
    + [f"engine {engine}" for engine in range(12, 16)],
}

PIN_START = re.compile(r"^\s*-\s+(\S+)\s+\+\s+NET\s+(\S+)")
LAYER_RECT = re.compile(r"\+\s*LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
PLACED = re.compile(r"\+\s*(?:FIXED|PLACED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
BUS_BIT = re.compile(r"^(eng_[a-z_]+)\[(\d+)\]$")


class Fault(Exception):
    pass


def read_def_pins(path):
    """Units, die box and the signal pins of a DEF, read up to the end of its PINS section."""
    units = die = None
    pins = []
    digest = hashlib.sha256()
    record = None
    in_pins = False
    with open(path, "rb") as handle:
        for raw in handle:
            digest.update(raw)
            if in_pins is None:
                continue
            line = raw.decode("ascii", "replace")
            if not in_pins:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = int(line.split()[3])
                elif line.startswith("DIEAREA"):
                    numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                    if len(numbers) != 4:
                        raise Fault(f"DIEAREA is not a rectangle: {line.strip()}")
                    die = numbers
                elif line.startswith("PINS "):
                    in_pins = True
                continue
            if line.startswith("END PINS"):
                in_pins = None
                continue
            record = line if PIN_START.match(line) else (record or "") + line
            if record.rstrip().endswith(";"):
                pins.append(record)
                record = None
    if units is None or die is None:
        raise Fault(f"{path} has no UNITS or DIEAREA line")
    if in_pins is not None:
        raise Fault(f"{path} has no complete PINS section")
    return units, die, pins, digest.hexdigest()


def parse_pin(text, units):
    start = PIN_START.match(text)
    if not start:
        raise Fault(f"unparsed pin record: {text.strip()[:80]}")
    name = start.group(1)
    use = re.search(r"\+\s*USE\s+(\S+)", text)
    use = use.group(1) if use else "SIGNAL"
    if use in ("POWER", "GROUND"):
        return None
    rects = LAYER_RECT.findall(text)
    placed = PLACED.search(text)
    if len(rects) != 1 or not placed:
        raise Fault(f"pin {name} has {len(rects)} shapes and {'a' if placed else 'no'} placement, one of each wanted")
    layer, x1, y1, x2, y2 = rects[0]
    x, y, orient = placed.groups()
    if orient != "N":
        raise Fault(f"pin {name} is placed {orient}, only N is read")
    x, y = int(x), int(y)
    box = (x + int(x1), y + int(y1), x + int(x2), y + int(y2))
    return {"pin": name, "layer": layer, "box": box, "x": (box[0] + box[2]) / 2 / units,
            "y": (box[1] + box[3]) / 2 / units}


def edge_of(box, die):
    sides = []
    if box[3] == die[3]:
        sides.append("north")
    if box[1] == die[1]:
        sides.append("south")
    if box[0] == die[0]:
        sides.append("west")
    if box[2] == die[2]:
        sides.append("east")
    return sides[0] if len(sides) == 1 else "inside" if not sides else "corner"


def assign_groups(pins):
    """The owner of each pin: an engine by its bit and the bus width, or an interface by prefix."""
    widths = defaultdict(int)
    for pin in pins:
        match = BUS_BIT.match(pin["pin"])
        if match:
            widths[match.group(1)] = max(widths[match.group(1)], int(match.group(2)) + 1)
    faults = []
    for bus, width in sorted(widths.items()):
        if width % ENGINES:
            faults.append(f"{bus} has {width} bits, not a multiple of {ENGINES}")
    for pin in pins:
        name = pin["pin"]
        match = BUS_BIT.match(name)
        if match:
            pin["group"] = f"engine {int(match.group(2)) // (widths[match.group(1)] // ENGINES)}"
        elif name.startswith("eng_"):
            faults.append(f"engine pin {name} has no bit index")
            pin["group"] = "unassigned"
        elif name.startswith(("tm_", "dsp_")):
            pin["group"] = MIDDLE_SOUTH
        else:
            pin["group"] = MIDDLE_NORTH
    return faults


def check(pins, layers):
    """Checks of the rule as (key, passed, detail)."""
    results = []
    by_group = defaultdict(list)
    for pin in pins:
        by_group[pin["group"]].append(pin)

    counts = {group: len(by_group.get(group, [])) for group in (f"engine {e}" for e in range(ENGINES))}
    present = sorted(set(counts.values()))
    results.append(("count", len(present) == 1 and present[0] > 0,
                    f"pins per engine {', '.join(str(count) for count in present)}"))

    for edge, order in EDGE_ORDER.items():
        for group in order:
            members = by_group.get(group, [])
            away = [pin["pin"] for pin in members if pin["edge"] != edge]
            results.append(("edge", bool(members) and not away,
                            f"{group}: {len(members)} pins, {len(away)} off the {edge} edge"
                            + (f" ({', '.join(away[:3])})" if away else "")))

    # Groups follow each other west to east without interleaving.
    for edge, order in EDGE_ORDER.items():
        row = sorted((pin for pin in pins if pin["edge"] == edge), key=lambda pin: pin["x"])
        sequence = []
        for pin in row:
            if not sequence or sequence[-1] != pin["group"]:
                sequence.append(pin["group"])
        expected = [group for group in order if by_group.get(group)]
        results.append(("order", sequence == expected,
                         f"{edge} edge west to east: {'; '.join(sequence)}" if sequence != expected
                         else f"{edge} edge west to east: {order[0]} to {order[-1]}, {len(sequence)} groups"))

    stray = [pin["pin"] for pin in pins if pin["edge"] not in EDGE_ORDER]
    results.append(("sides", not stray, f"{len(stray)} signal pins off the north and south edges"
                    + (f" ({', '.join(stray[:3])})" if stray else "")))

    wrong = [f"{pin['pin']} on {pin['layer']}" for pin in pins if pin["layer"] not in layers]
    results.append(("layer", not wrong, f"{len(wrong)} pins off {' and '.join(layers)}"
                    + (f" ({', '.join(wrong[:3])})" if wrong else "")))

    overlaps = []
    for edge in EDGE_ORDER:
        for layer in layers:
            row = sorted((pin for pin in pins if pin["edge"] == edge and pin["layer"] == layer),
                         key=lambda pin: pin["box"][0])
            for west, east in zip(row, row[1:]):
                if east["box"][0] <= west["box"][2]:
                    overlaps.append(f"{west['pin']} and {east['pin']}")
    results.append(("overlap", not overlaps, f"{len(overlaps)} pairs of pins touch on one layer"
                    + (f" ({', '.join(overlaps[:3])})" if overlaps else "")))
    return results


def write_csv(path, pins):
    with open(path, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["edge", "position", "pin", "group", "layer", "x_um", "y_um"])
        for edge in ("north", "south"):
            row = sorted((pin for pin in pins if pin["edge"] == edge), key=lambda pin: pin["x"])
            for position, pin in enumerate(row, 1):
                writer.writerow([edge, position, pin["pin"], pin["group"], pin["layer"],
                                 f"{pin['x']:.3f}", f"{pin['y']:.3f}"])


def rst_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return lines


def write_rst(path, pins, results, layers, source, digest, title):
    passed = sum(1 for _, ok, _ in results if ok)
    lines = [
        title,
        "=" * len(title),
        "",
        ".. This file is generated by scripts/pin_order.py (make pin-order). Do not edit it by hand.",
        "",
        f"The table is generated from the routed top ({source}, sha256 {digest[:12]}) and lists",
        "the signal pins of the north and south edges by group, from west to east. Coordinates are",
        "pin centres in um. The full list, one pin a line, is build/views/tsu_top/pin_order.csv.",
        "",
    ]
    for edge in ("north", "south"):
        rows = []
        for group in EDGE_ORDER[edge]:
            members = sorted((pin for pin in pins if pin["group"] == group and pin["edge"] == edge),
                             key=lambda pin: pin["x"])
            if not members:
                rows.append([group, 0, "", "", ""])
                continue
            on = ", ".join(f"{sum(1 for pin in members if pin['layer'] == layer)} {layer}" for layer in layers)
            rows.append([group, len(members), on, f"{members[0]['x']:.3f}", f"{members[-1]['x']:.3f}"])
        title = f"{edge.capitalize()} edge, west to east"
        lines += [title, "-" * len(title), ""]
        lines += rst_table(["Group", "Pins", "Layers", "West pin x", "East pin x"], rows)
        lines.append("")
    lines += ["Check", "-----", "", f"{passed} of {len(results)} checks passed.", ""]
    lines += rst_table(["Check", "Result", "Detail"],
                       [[key, "pass" if ok else "FAIL", detail] for key, ok, detail in results])
    lines.append("")
    Path(path).write_text("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--layers", nargs="+", required=True)
    parser.add_argument("--csv")
    parser.add_argument("--rst")
    parser.add_argument("--title", default="Pin order of the engine edges", help="title of the generated table")
    parser.add_argument("--source", help="name of the DEF in the generated table")
    args = parser.parse_args()

    try:
        units, die, records, digest = read_def_pins(args.def_path)
        pins = [pin for pin in (parse_pin(record, units) for record in records) if pin]
        if not pins:
            raise Fault(f"no signal pins in {args.def_path}")
        for pin in pins:
            pin["edge"] = edge_of(pin["box"], die)
        faults = assign_groups(pins)
        if faults:
            raise Fault("; ".join(faults))
    except (OSError, Fault) as fault:
        print(f"pin_order: FAIL {fault}")
        return 1

    results = check(pins, args.layers)
    if args.csv:
        write_csv(args.csv, pins)
    if args.rst:
        write_rst(args.rst, pins, results, args.layers, args.source or args.def_path, digest, args.title)
    failed = 0
    for key, ok, detail in results:
        print(f"{'PASS' if ok else 'FAIL'} {key} {detail}")
        failed += not ok
    print(f"pin_order: {len(pins)} signal pins, {len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
