#!/usr/bin/env python3
"""Copy of the top DEF's pins with engines 3 and 4 crossed at the north edge and tm_valid moved north."""

import re
import sys

source, target = sys.argv[1:3]

header, pins = [], []
with open(source) as handle:
    for line in handle:
        if pins:
            pins.append(line)
            if line.startswith("END PINS"):
                break
        elif line.startswith("PINS "):
            pins.append(line)
        elif line.startswith(("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA")):
            header.append(line)
if not pins or not pins[-1].startswith("END PINS"):
    sys.exit(f"make_bad: no PINS section in {source}")
die_top = int(re.findall(r"-?\d+", next(line for line in header if line.startswith("DIEAREA")))[3])

# Pin records, one string each
records, current = [], []
for line in pins[1:-1]:
    if re.match(r"^\s*- ", line) and current:
        records.append("".join(current))
        current = []
    current.append(line)
records.append("".join(current))

placed = re.compile(r"\+ (FIXED|PLACED) \( (-?\d+) (-?\d+) \) N ;")


def find(name):
    for index, record in enumerate(records):
        if record.lstrip().startswith(f"- {name} "):
            return index
    sys.exit(f"make_bad: no pin {name}")


# The east end of engine 3 and the west end of engine 4 trade places.
west, east = find("eng_gnt_data[95]"), find("eng_req_valid[4]")
west_at, east_at = placed.search(records[west]), placed.search(records[east])
records[west] = placed.sub(f"+ {west_at.group(1)} ( {east_at.group(2)} {west_at.group(3)} ) N ;", records[west])
records[east] = placed.sub(f"+ {east_at.group(1)} ( {west_at.group(2)} {east_at.group(3)} ) N ;", records[east])

# tm_valid goes to the north edge, beside the clock pin.
moved = find("tm_valid")
clock_at = placed.search(records[find("clk")])
x = int(clock_at.group(2)) + 120
records[moved] = placed.sub(f"+ FIXED ( {x} {clock_at.group(3)} ) N ;", records[moved])
if not records[moved].count(f"( {x} "):
    sys.exit("make_bad: tm_valid was not moved")

with open(target, "w") as handle:
    handle.writelines(header)
    handle.write(pins[0])
    handle.writelines(records)
    handle.write(pins[-1])
    handle.write("END DESIGN\n")
print(f"make_bad: {target} with eng_gnt_data[95] and eng_req_valid[4] crossed, tm_valid on the north edge")
