#!/usr/bin/env python3
"""Bank LEFs and top DEFs written from the pin references, clean and with one fault each."""

import csv
import sys
from pathlib import Path

bank_reference, top_reference, folder = sys.argv[1:4]
folder = Path(folder)
folder.mkdir(parents=True, exist_ok=True)

M4_TRACK = 0.048


def read(path):
    lines = Path(path).read_text().splitlines()
    kind, design, _, units, _, *outline = next(line for line in lines[:3] if line.startswith("# lef ")
                                                or line.startswith("# def ")).split()[1:]
    rows = list(csv.DictReader(line for line in lines if not line.startswith("#")))
    if not rows:
        sys.exit(f"make_bad: no pins in {path}")
    return {"kind": kind, "design": design, "units": units, "outline": outline, "rows": rows}


def pin_rows(layout, name):
    rows = [row for row in layout["rows"] if row["pin"] == name]
    if not rows:
        sys.exit(f"make_bad: no pin {name} in the {layout['design']} reference")
    return rows


def write_lef(layout, path, extra_statement=None):
    lines = ["VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;', "UNITS",
             f"    DATABASE MICRONS {layout['units']} ;", "END UNITS", "",
             f"MACRO {layout['design']}", f"  FOREIGN {layout['design']} 0 0 ;", "  CLASS BLOCK ;",
             f"  SIZE {layout['outline'][2]} BY {layout['outline'][3]} ;"]
    pins = {}
    for row in layout["rows"]:
        pins.setdefault(row["pin"], []).append(row)
    for name, rows in pins.items():
        lines += [f"  PIN {name}", f"    DIRECTION {rows[0]['direction']} ;", f"    USE {rows[0]['use']} ;"]
        if extra_statement and name == extra_statement[0]:
            lines.append(f"    {extra_statement[1]}")
        for port in dict.fromkeys(row["port"] for row in rows):
            lines.append("    PORT")
            layer = None
            for row in rows:
                if row["port"] != port:
                    continue
                if row["layer"] != layer:
                    layer = row["layer"]
                    lines.append(f"      LAYER {layer} ;")
                lines.append(f"        RECT  {row['x1']} {row['y1']} {row['x2']} {row['y2']} ;")
            lines.append("    END")
        lines.append(f"  END {name}")
    lines += [f"END {layout['design']}", "END LIBRARY", ""]
    Path(path).write_text("\n".join(lines))


def write_def(layout, path):
    pins = {}
    for row in layout["rows"]:
        pins.setdefault(row["pin"], []).append(row)
    x1, y1, x2, y2 = layout["outline"]
    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', f"DESIGN {layout['design']} ;",
             f"UNITS DISTANCE MICRONS {layout['units']} ;", f"DIEAREA ( {x1} {y1} ) ( {x2} {y2} ) ;",
             f"PINS {len(pins)} ;"]
    for name, rows in pins.items():
        first = rows[0]
        head = f"    - {name} + NET {first['net']}" + (" + SPECIAL" if first["special"] else "")
        lines.append(f"{head} + DIRECTION {first['direction']} + USE {first['use']}")
        for port in dict.fromkeys(row["port"] for row in rows):
            shapes = [row for row in rows if row["port"] == port]
            lines.append("      + PORT")
            for row in shapes:
                lines.append(f"        + LAYER {row['layer']} ( {row['x1']} {row['y1']} ) ( {row['x2']} {row['y2']} )")
            lines.append(f"        + {shapes[0]['status']} ( {shapes[0]['x']} {shapes[0]['y']} ) {shapes[0]['orient']}")
        lines[-1] += " ;"
    lines += ["END PINS", "END DESIGN", ""]
    Path(path).write_text("\n".join(lines))


bank = read(bank_reference)
top = read(top_reference)
write_lef(bank, folder / "bank_clean.lef")
write_def(top, folder / "top_clean.def")

# gnt_n_credit one M4 track north, into a free track
moved = pin_rows(bank, "gnt_n_credit")[0]
low, high = float(moved["y1"]) + M4_TRACK, float(moved["y2"]) + M4_TRACK
for row in bank["rows"]:
    if row is not moved and row["layer"] == "M4" and float(row["y1"]) <= high and float(row["y2"]) >= low:
        sys.exit(f"make_bad: the track above gnt_n_credit holds {row['pin']}")
moved["y1"], moved["y2"] = f"{low:.3f}", f"{high:.3f}"
write_lef(bank, folder / "bank_moved.lef")
bank = read(bank_reference)

# err_parity from M4 to M6 with its shape kept
pin_rows(bank, "err_parity")[0]["layer"] = "M6"
write_lef(bank, folder / "bank_layer.lef")
bank = read(bank_reference)

# A pin statement that the check does not read
write_lef(bank, folder / "bank_unparsed.lef", ("clk", "SHAPE ABUTMENT ;"))

# eng_gnt_data[95] and scan_en trade places on the north edge, both on M5
west, east = pin_rows(top, "eng_gnt_data[95]")[0], pin_rows(top, "scan_en")[0]
if west["layer"] != east["layer"]:
    sys.exit("make_bad: eng_gnt_data[95] and scan_en are on different layers")
for key in ("x", "y"):
    west[key], east[key] = east[key], west[key]
write_def(top, folder / "top_swapped.def")
top = read(top_reference)

# tm_valid left out
top["rows"] = [row for row in top["rows"] if row["pin"] != "tm_valid"]
write_def(top, folder / "top_removed.def")

# No pins at all
top["rows"] = []
write_def(top, folder / "top_empty.def")

print(f"make_bad: clean and bad copies of both levels' pins in {folder}")
