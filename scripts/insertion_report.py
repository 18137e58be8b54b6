#!/usr/bin/env python3
"""Clock insertion at the engine ports' registers, from flat timing sessions of both levels."""

import argparse
import csv
import hashlib
import sys
from pathlib import Path
from statistics import mean

NORTH = range(0, 8)
SOUTH = range(8, 16)


class Fault(Exception):
    pass


def read_session(folder):
    folder = Path(folder)
    figures = {}
    path = folder / "figures.txt"
    if not path.is_file():
        raise Fault(f"no figures in {folder}; see {folder / 'session.log'}")
    for line in path.read_text().splitlines():
        words = line.split()
        if len(words) >= 2:
            figures[words[0]] = words[1:]
    if figures.get("complete") != ["1"]:
        raise Fault(f"{path} is from an incomplete session")
    if "engine_pin_registers" not in figures:
        raise Fault(f"{path} has no engine pin registers; the session was run without FLAT_ENGINES")

    registers = {}
    for number, line in enumerate((folder / "clock_pins.txt").read_text().splitlines(), 1):
        words = line.split()
        if len(words) != 5 or words[0] not in ("register", "memory"):
            raise Fault(f"{folder / 'clock_pins.txt'}:{number}: unparsed line")
        if words[0] == "register":
            registers[words[1]] = float(words[4])

    at_pins = {}
    for number, line in enumerate((folder / "engine_pins.txt").read_text().splitlines(), 1):
        words = line.split()
        if len(words) != 4 or words[1] not in ("input", "output"):
            raise Fault(f"{folder / 'engine_pins.txt'}:{number}: unparsed line")
        at_pins.setdefault(int(words[0]), set()).add(words[3])
    return figures["corner"][0], registers, at_pins


def summary(values):
    if not values:
        return None
    return min(values), max(values), mean(values)


def engine_rows(corner, registers, at_pins, unit_prefix):
    rows = []
    top_registers = [value for name, value in registers.items() if not name.startswith("u_bank_")]
    reference = mean(top_registers)
    for engine in list(NORTH) + list(SOUTH):
        prefix = unit_prefix.format(engine=engine)
        unit = [value for name, value in registers.items() if name.startswith(prefix)]
        pins = at_pins.get(engine, set())
        timed = [registers[name] for name in pins if name in registers]
        if not unit or not timed:
            raise Fault(f"{corner}: engine {engine} has {len(unit)} port registers and {len(timed)} at its pins")
        rows.append({"corner": corner, "engine": engine, "edge": "north" if engine in NORTH else "south",
                     "unit": summary(unit), "unit_count": len(unit), "pins": summary(timed),
                     "pin_count": len(timed), "gates": len(pins) - len(timed), "reference": reference,
                     "pin_values": timed})
    by_engine = {row["engine"]: row for row in rows}
    for row in rows:
        west = row["engine"] - 1
        if west in by_engine and by_engine[west]["edge"] == row["edge"]:
            neighbour = by_engine[west]
            row["west"] = west
            row["step"] = row["pins"][2] - neighbour["pins"][2]
            both = row["pin_values"] + neighbour["pin_values"]
            row["pair_spread"] = max(both) - min(both)
    return rows


def number(value):
    return f"{value:.1f}"


def write_csv(path, rows):
    with open(path, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["corner", "engine", "edge", "port_registers", "least_ps", "greatest_ps", "mean_ps",
                         "pin_registers", "pin_least_ps", "pin_greatest_ps", "pin_mean_ps", "clock_gates_left_out",
                         "top_register_mean_ps", "pin_mean_offset_ps", "west_neighbour", "pin_mean_step_ps", "pair_spread_ps"])
        for row in rows:
            writer.writerow([row["corner"], row["engine"], row["edge"], row["unit_count"],
                             *map(number, row["unit"]), row["pin_count"], *map(number, row["pins"]), row["gates"],
                             number(row["reference"]), number(row["pins"][2] - row["reference"]), row.get("west", ""),
                             number(row["step"]) if "step" in row else "",
                             number(row["pair_spread"]) if "pair_spread" in row else ""])


def rst_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return lines


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()[:12]


def write_rst(path, rows, inputs, title):
    lines = [
        title,
        "=" * len(title),
        "",
        ".. This file is generated by scripts/insertion_report.py (make insertion-report). Do not edit it by hand.",
        "",
        "The figures come from flat timing sessions of the functional mode over both levels, with every",
        "bank's own netlist and extracted parasitics, one corner a session. An arrival is the clock's",
        "rise at a register's clock pin, midway between its early and late arrival, counted from the",
        "clock's edge at the clk port. Port registers are all registers of an engine's port unit.",
        "Registers at the pins are those that an engine input reaches or that reach an engine output,",
        "clock gates left out. The offset is the mean at the pins less the mean over all of the top's",
        "own registers, from which the port budgets count. The step is the change of the mean at the",
        "pins from the west neighbour on the same edge, and the pair spread the greatest less the least",
        "arrival at the pins of both engines.",
        "",
        "Inputs (sha256):",
        "",
    ]
    lines += [f"* {name}, {digest(name)}" for name in inputs]
    lines.append("")
    for corner in dict.fromkeys(row["corner"] for row in rows):
        subset = [row for row in rows if row["corner"] == corner]
        title = f"{corner.capitalize()} corner, ps"
        lines += [title, "-" * len(title), ""]
        table = []
        for row in subset:
            table.append([row["engine"], row["edge"], row["unit_count"], *map(number, row["unit"]),
                          row["pin_count"], *map(number, row["pins"]), number(row["pins"][2] - row["reference"]),
                          number(row["step"]) if "step" in row else "",
                          number(row["pair_spread"]) if "pair_spread" in row else ""])
        lines += rst_table(["Engine", "Edge", "Port regs", "Least", "Greatest", "Mean", "At pins", "Least",
                            "Greatest", "Mean", "Offset", "Step", "Pair spread"], table)
        means = [row["pins"][2] for row in subset]
        steps = [abs(row["step"]) for row in subset if "step" in row]
        spreads = [row["pair_spread"] for row in subset if "pair_spread" in row]
        lines += [
            "",
            f"At the pins the engines' means lie between {number(min(means))} and {number(max(means))} ps, "
            f"against a mean of {number(subset[0]['reference'])} ps over all of the top's own registers, "
            f"from which the port budgets count. The largest step between neighbours is {number(max(steps))} ps "
            f"and the largest pair spread {number(max(spreads))} ps.",
            "",
        ]
    Path(path).write_text("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--session", action="append", required=True)
    parser.add_argument("--unit-prefix", required=True, help="register name prefix of engine {engine}'s port")
    parser.add_argument("--input", action="append", default=[], help="file named with its digest in the table")
    parser.add_argument("--csv", required=True)
    parser.add_argument("--rst")
    parser.add_argument("--title", default="Clock insertion at the engine ports", help="title of the generated table")
    args = parser.parse_args()

    rows = []
    try:
        for folder in args.session:
            rows += engine_rows(*read_session(folder), args.unit_prefix)
    except (OSError, ValueError, Fault) as fault:
        print(f"insertion: FAIL {fault}")
        return 1
    write_csv(args.csv, rows)
    if args.rst:
        write_rst(args.rst, rows, args.input, args.title)
    for row in rows:
        least, greatest, middle = row["pins"]
        print(f"insertion {row['corner']} engine {row['engine']}: {row['pin_count']} registers at the pins "
              f"{least:.1f} to {greatest:.1f} ps, mean {middle:.1f}"
              + (f", step {row['step']:+.1f} from engine {row['west']}" if "step" in row else ""))
    print(f"insertion: {len(rows)} rows in {args.csv}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
