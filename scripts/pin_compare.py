#!/usr/bin/env python3
"""Pins of a LEF macro or of a DEF's PINS section, compared with a reference list or written to one."""

import argparse
import csv
import hashlib
import re
import sys
from decimal import Decimal, InvalidOperation
from pathlib import Path

LEF_COLUMNS = ["pin", "direction", "use", "port", "layer", "x1", "y1", "x2", "y2"]
DEF_COLUMNS = ["pin", "net", "special", "direction", "use", "port", "layer", "x1", "y1", "x2", "y2",
               "status", "x", "y", "orient"]
ATTRIBUTES = {"lef": ["direction", "use"], "def": ["net", "special", "direction", "use"]}
SIDES = ("north", "south", "east", "west")

# Shape corners (x, y) as seen from the placement point, for each DEF orientation
ORIENT = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


class Fault(Exception):
    pass


def number(text, where):
    try:
        return Decimal(text)
    except InvalidOperation:
        raise Fault(f"{where}: {text!r} is not a number") from None


# LEF

def lef_tokens(path, digest):
    data = Path(path).read_bytes()
    digest.update(data)
    for line in data.decode("ascii", "replace").splitlines():
        yield from line.split("#", 1)[0].split()


def statement(tokens, where):
    words = []
    for token in tokens:
        if token == ";":
            return words
        if token.endswith(";"):
            words.append(token[:-1])
            return words
        words.append(token)
    raise Fault(f"{where}: file ends inside a statement")


def read_lef_port(tokens, pin):
    shapes = []
    layer = None
    for token in tokens:
        if token == "END":
            if not shapes:
                raise Fault(f"PIN {pin}: a PORT without shapes")
            return {"placement": None, "shapes": shapes}
        words = statement(tokens, f"PIN {pin}")
        if token == "LAYER" and len(words) == 1:
            layer = words[0]
        elif token == "RECT" and len(words) == 4 and layer:
            shapes.append((layer, *(number(word, f"PIN {pin}") for word in words)))
        else:
            raise Fault(f"PIN {pin}: unparsed PORT statement {' '.join([token] + words)}")
    raise Fault(f"PIN {pin}: file ends inside a PORT")


def read_lef_pin(tokens, name):
    pin = {"pin": name, "direction": "", "use": "", "ports": []}
    for token in tokens:
        if token == "END":
            end = next(tokens, None)
            if end != name:
                raise Fault(f"PIN {name} closed by END {end}")
            if not pin["ports"]:
                raise Fault(f"PIN {name} has no PORT")
            return pin
        if token == "PORT":
            pin["ports"].append(read_lef_port(tokens, name))
            continue
        words = statement(tokens, f"PIN {name}")
        if token in ("DIRECTION", "USE") and len(words) == 1:
            pin[token.lower()] = words[0]
        else:
            raise Fault(f"PIN {name}: unparsed statement {' '.join([token] + words)}")
    raise Fault(f"PIN {name}: file ends inside the pin")


def read_lef(path):
    digest = hashlib.sha256()
    tokens = lef_tokens(path, digest)
    units = None
    macros = []
    for token in tokens:
        if token == "MACRO":
            macros.append(read_lef_macro(tokens, next(tokens, "")))
        elif token == "UNITS":
            words = []
            for word in tokens:
                if word == "END":
                    break
                words.append(word)
            if next(tokens, None) != "UNITS":
                raise Fault("UNITS section not closed")
            text = " ".join(words)
            match = re.search(r"DATABASE MICRONS (\d+) ;", text)
            if not match:
                raise Fault(f"UNITS without DATABASE MICRONS: {text}")
            units = match.group(1)
        elif token in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE"):
            statement(tokens, token)
        elif token == "END" and next(tokens, None) == "LIBRARY":
            break
        else:
            raise Fault(f"unparsed LEF statement {token}")
    if len(macros) != 1:
        raise Fault(f"{len(macros)} MACROs, one wanted")
    macro = macros[0]
    macro.update(kind="lef", units=units or "", sha256=digest.hexdigest())
    return macro


def read_lef_macro(tokens, name):
    outline = None
    pins = []
    for token in tokens:
        if token == "PIN":
            pins.append(read_lef_pin(tokens, next(tokens, "")))
        elif token == "OBS":
            for word in tokens:
                if word == "END":
                    break
                statement(tokens, "OBS")
        elif token == "END":
            end = next(tokens, None)
            if end != name:
                raise Fault(f"MACRO {name} closed by END {end}")
            if outline is None:
                raise Fault(f"MACRO {name} has no SIZE")
            return {"design": name, "outline": outline, "pins": pins}
        else:
            words = statement(tokens, f"MACRO {name}")
            if token == "SIZE":
                if len(words) != 3 or words[1] != "BY":
                    raise Fault(f"MACRO {name}: unparsed SIZE {' '.join(words)}")
                outline = (Decimal(0), Decimal(0), number(words[0], "SIZE"), number(words[2], "SIZE"))
            elif token == "ORIGIN" and any(number(word, "ORIGIN") for word in words):
                # Shapes would need shifting to meet the outline, which no view of ours has needed.
                raise Fault(f"MACRO {name}: ORIGIN {' '.join(words)} is not read, only 0 0")
            elif token not in ("CLASS", "FOREIGN", "ORIGIN", "SYMMETRY", "SITE", "PROPERTY"):
                raise Fault(f"MACRO {name}: unparsed statement {token}")
    raise Fault(f"MACRO {name}: file ends inside the macro")


# DEF

def read_def(path):
    digest = hashlib.sha256()
    design = units = outline = None
    declared = None
    section = None
    with open(path, "rb") as handle:
        for raw in handle:
            digest.update(raw)
            if section is not None and not isinstance(section, list):
                continue
            line = raw.decode("ascii", "replace")
            if isinstance(section, list):
                if line.startswith("END PINS"):
                    section = "".join(section)
                else:
                    section.append(line)
            elif line.startswith("DESIGN "):
                design = line.split()[1]
            elif line.startswith("UNITS DISTANCE MICRONS"):
                units = line.split()[3]
            elif line.startswith("DIEAREA"):
                corners = re.findall(r"-?\d+", line)
                if len(corners) != 4:
                    raise Fault(f"DIEAREA is not a rectangle: {line.strip()}")
                outline = tuple(Decimal(value) for value in corners)
            elif line.startswith("PINS "):
                declared = int(line.split()[1])
                section = []
    if design is None or units is None or outline is None:
        raise Fault("no DESIGN, UNITS or DIEAREA line")
    if not isinstance(section, str):
        raise Fault("no complete PINS section")

    pins = []
    records = section.split(";")
    if records[-1].strip():
        raise Fault(f"unparsed text after the last pin: {records[-1].strip()[:60]}")
    for record in records[:-1]:
        pins.append(read_def_pin(record))
    if len(pins) != declared:
        raise Fault(f"PINS {declared} declared, {len(pins)} read")
    return {"kind": "def", "design": design, "units": units, "outline": outline, "pins": pins,
            "sha256": digest.hexdigest()}


def read_def_pin(record):
    tokens = re.findall(r"[()]|[^\s()]+", record)
    if len(tokens) < 2 or tokens[0] != "-":
        raise Fault(f"unparsed PINS record: {record.strip()[:80]}")
    name = tokens[1]
    pin = {"pin": name, "net": "", "special": "", "direction": "", "use": "", "ports": []}
    position = 2

    def take(count):
        nonlocal position
        if position + count > len(tokens):
            raise Fault(f"pin {name}: record ends early")
        words = tokens[position:position + count]
        position += count
        return words

    def point():
        open_, x, y, close = take(4)
        if open_ != "(" or close != ")":
            raise Fault(f"pin {name}: unparsed point {open_} {x} {y} {close}")
        return number(x, f"pin {name}"), number(y, f"pin {name}")

    def port():
        if not pin["ports"]:
            pin["ports"].append({"placement": None, "shapes": []})
        return pin["ports"][-1]

    while position < len(tokens):
        plus, keyword = take(2)
        if plus != "+":
            raise Fault(f"pin {name}: unparsed {plus} {keyword}")
        if keyword in ("NET", "DIRECTION", "USE"):
            pin[keyword.lower()] = take(1)[0]
        elif keyword == "SPECIAL":
            pin["special"] = "SPECIAL"
        elif keyword == "PORT":
            pin["ports"].append({"placement": None, "shapes": []})
        elif keyword == "LAYER":
            layer = take(1)[0]
            port()["shapes"].append((layer, *point(), *point()))
        elif keyword in ("FIXED", "PLACED", "COVER"):
            if port()["placement"]:
                raise Fault(f"pin {name}: two placements in one port")
            port()["placement"] = (keyword, *point(), take(1)[0])
        else:
            raise Fault(f"pin {name}: unparsed + {keyword}")

    if not pin["ports"]:
        raise Fault(f"pin {name} has no shapes")
    for index, each in enumerate(pin["ports"], 1):
        if not each["shapes"] or not each["placement"]:
            raise Fault(f"pin {name} port {index} lacks a shape or a placement")
        if each["placement"][3] not in ORIENT:
            raise Fault(f"pin {name}: unknown orientation {each['placement'][3]}")
    return pin


# Reference list

def write_reference(path, layout, source, note):
    columns = LEF_COLUMNS if layout["kind"] == "lef" else DEF_COLUMNS
    partial = Path(f"{path}.new")
    with open(partial, "w", newline="") as handle:
        handle.write(f"# generated by scripts/pin_compare.py from {source}, sha256 {layout['sha256']}"
                     + (f", {note}" if note else "") + "\n")
        handle.write(f"# {layout['kind']} {layout['design']} units {layout['units']} outline "
                     + " ".join(str(value) for value in layout["outline"]) + "\n")
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(columns)
        for pin in layout["pins"]:
            for index, port in enumerate(pin["ports"], 1):
                placement = port["placement"] or ()
                for shape in port["shapes"]:
                    values = dict(pin, port=index, layer=shape[0])
                    values.update(zip(("x1", "y1", "x2", "y2"), map(str, shape[1:])))
                    values.update(zip(("status", "x", "y", "orient"), map(str, placement)))
                    writer.writerow([values[column] for column in columns])
    partial.replace(path)


def read_reference(path):
    with open(path, newline="") as handle:
        text = handle.read()
    lines = text.splitlines()
    comments = [line for line in lines if line.startswith("#")]
    match = None
    for line in comments:
        match = match or re.match(r"#\s+(lef|def)\s+(\S+)\s+units\s+(\d+)\s+outline\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*$",
                                  line)
    if not match:
        raise Fault(f"reference {path} has no line naming its design, units and outline")
    kind, design, units = match.group(1, 2, 3)
    outline = tuple(number(value, "outline") for value in match.group(4, 5, 6, 7))
    columns = LEF_COLUMNS if kind == "lef" else DEF_COLUMNS
    rows = list(csv.reader(line for line in lines if not line.startswith("#")))
    if not rows or rows[0] != columns:
        raise Fault(f"reference {path} has columns {rows[0] if rows else 'none'}, {columns} wanted")

    pins = []
    for row_number, row in enumerate(rows[1:], 2):
        if len(row) != len(columns):
            raise Fault(f"reference {path} row {row_number} has {len(row)} fields")
        values = dict(zip(columns, row))
        where = f"reference {path} row {row_number}"
        if not pins or pins[-1]["pin"] != values["pin"]:
            if any(pin["pin"] == values["pin"] for pin in pins):
                raise Fault(f"{where}: pin {values['pin']} listed twice")
            pins.append({"pin": values["pin"], "ports": [], **{key: values[key] for key in ATTRIBUTES[kind]}})
        pin = pins[-1]
        if any(pin[key] != values[key] for key in ATTRIBUTES[kind]):
            raise Fault(f"{where}: pin {values['pin']} changes its attributes between rows")
        placement = None
        if kind == "def":
            placement = (values["status"], number(values["x"], where), number(values["y"], where), values["orient"])
            if placement[3] not in ORIENT:
                raise Fault(f"{where}: unknown orientation {placement[3]}")
        port_index = int(values["port"]) if values["port"].isdigit() else 0
        if port_index == len(pin["ports"]) + 1:
            pin["ports"].append({"placement": placement, "shapes": []})
        elif port_index != len(pin["ports"]) or pin["ports"][-1]["placement"] != placement:
            raise Fault(f"{where}: port {values['port']} out of sequence or placed twice")
        pin["ports"][-1]["shapes"].append((values["layer"], *(number(values[key], where)
                                                              for key in ("x1", "y1", "x2", "y2"))))
    return {"kind": kind, "design": design, "units": units, "outline": outline, "pins": pins,
            "source": comments[0].lstrip("# ") if comments else ""}


# Comparison

def absolute_boxes(pin):
    boxes = []
    for port in pin["ports"]:
        for _, x1, y1, x2, y2 in port["shapes"]:
            if port["placement"]:
                _, x, y, orient = port["placement"]
                corners = [ORIENT[orient](cx, cy) for cx, cy in ((x1, y1), (x2, y2))]
                xs = [x + cx for cx, _ in corners]
                ys = [y + cy for _, cy in corners]
                boxes.append((min(xs), min(ys), max(xs), max(ys)))
            else:
                boxes.append((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
    return boxes


def edge_of(pin, outline):
    boxes = absolute_boxes(pin)
    box = (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))
    touched = [side for side, hit in zip(SIDES, (box[3] == outline[3], box[1] == outline[1],
                                                 box[2] == outline[2], box[0] == outline[0])) if hit]
    centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
    return (touched[0] if len(touched) == 1 else "inside" if not touched else "on several edges"), centre


def edge_rows(layout):
    rows = {side: [] for side in SIDES}
    for pin in layout["pins"]:
        side, (x, y) = edge_of(pin, layout["outline"])
        if side in rows:
            along = x if side in ("north", "south") else y
            rows[side].append((along, x + y, pin["ports"][0]["shapes"][0][0], pin["pin"]))
    return {side: [entry[-1] for entry in sorted(entries)] for side, entries in rows.items()}


def box_text(values):
    return "(" + " ".join(str(value) for value in values) + ")"


def pin_differences(kind, have, want):
    notes = []
    for key in ATTRIBUTES[kind]:
        if have[key] != want[key]:
            notes.append(f"{key} {have[key] or 'none'}, reference {want[key] or 'none'}")
    if len(have["ports"]) != len(want["ports"]):
        notes.append(f"{len(have['ports'])} ports, reference {len(want['ports'])}")
        return notes
    for index, (port, reference) in enumerate(zip(have["ports"], want["ports"]), 1):
        label = f" (port {index})" if len(have["ports"]) > 1 else ""
        if port["placement"] != reference["placement"]:
            status, x, y, orient = port["placement"]
            was = reference["placement"]
            notes.append(f"placement{label} {status} ({x} {y}) {orient}, reference {was[0]} ({was[1]} {was[2]}) {was[3]}")
        layers = sorted({shape[0] for shape in port["shapes"]})
        reference_layers = sorted({shape[0] for shape in reference["shapes"]})
        if layers != reference_layers:
            notes.append(f"layer{label} {' '.join(layers)}, reference {' '.join(reference_layers)}")
        rects = sorted(shape[1:] for shape in port["shapes"])
        reference_rects = sorted(shape[1:] for shape in reference["shapes"])
        if rects != reference_rects:
            extra = [rect for rect in rects if rect not in reference_rects]
            lost = [rect for rect in reference_rects if rect not in rects]
            if len(rects) == len(reference_rects) == 1:
                notes.append(f"shape{label} {box_text(rects[0])}, reference {box_text(reference_rects[0])}")
            else:
                notes.append(f"shape{label} {len(extra)} of {len(rects)} shapes off the reference's {len(reference_rects)}"
                             + (f", first {box_text(extra[0])}" if extra else "")
                             + (f", reference {box_text(lost[0])}" if lost else ""))
        elif layers == reference_layers and sorted(port["shapes"]) != sorted(reference["shapes"]):
            notes.append(f"layer{label} shapes on other layers than the reference's")
    return notes


def pin_summary(pin, side):
    shapes = [shape for port in pin["ports"] for shape in port["shapes"]]
    layers = " ".join(sorted({shape[0] for shape in shapes}))
    where = f"{side} edge" if side in SIDES else side
    placement = pin["ports"][0]["placement"]
    at = f" at ({placement[1]} {placement[2]}) {placement[3]}" if placement and len(pin["ports"]) == 1 else ""
    if len(shapes) == 1:
        return f"{layers} {box_text(shapes[0][1:])}{at}, {where}"
    return f"{len(shapes)} shapes on {layers}{at}, {where}"


def compare(layout, reference):
    results = []
    kind = layout["kind"]
    same = (kind, layout["design"], layout["units"]) == (reference["kind"], reference["design"], reference["units"])
    results.append(("design", same, f"{kind.upper()} {layout['design']}, {layout['units']} units per micron"
                    + ("" if same else f", reference {reference['kind'].upper()} {reference['design']}, "
                       f"{reference['units']} units per micron")))
    if kind != reference["kind"]:
        return results
    results.append(("outline", layout["outline"] == reference["outline"], box_text(layout["outline"])
                    + ("" if layout["outline"] == reference["outline"] else
                       f", reference {box_text(reference['outline'])}")))

    have = {pin["pin"]: pin for pin in layout["pins"]}
    want = {pin["pin"]: pin for pin in reference["pins"]}
    missing = [name for name in want if name not in have]
    extra = [name for name in have if name not in want]
    results.append(("count", not missing and not extra,
                    f"{len(have)} pins, reference {len(want)}, {len(missing)} missing, {len(extra)} extra"
                    + (f" ({', '.join((missing + extra)[:4])})" if missing or extra else "")))

    for name, pin in want.items():
        if name not in have:
            results.append((f"pin {name}", False, f"missing ({pin_summary(pin, edge_of(pin, reference['outline'])[0])})"))
            continue
        notes = pin_differences(kind, have[name], pin)
        side = edge_of(have[name], layout["outline"])[0]
        results.append((f"pin {name}", not notes, "; ".join(notes) if notes else pin_summary(have[name], side)))
    for name in extra:
        pin = have[name]
        results.append((f"pin {name}", False, f"extra ({pin_summary(pin, edge_of(pin, layout['outline'])[0])})"))

    rows, reference_rows = edge_rows(layout), edge_rows(reference)
    for side in SIDES:
        row, reference_row = rows[side], reference_rows[side]
        if not row and not reference_row:
            continue
        if row == reference_row:
            results.append((f"edge {side}", True, f"{len(row)} pins in the reference's order"))
            continue
        # Order is compared over the pins on this edge in both, so that one lost pin does not shift the rest.
        common = set(row) & set(reference_row)
        only_here = [name for name in row if name not in common]
        only_reference = [name for name in reference_row if name not in common]
        kept, reference_kept = [name for name in row if name in common], [name for name in reference_row if name in common]
        moved = [index for index, (a, b) in enumerate(zip(kept, reference_kept)) if a != b]
        notes = [f"{len(row)} pins, reference {len(reference_row)}"]
        if only_here:
            notes.append(f"{len(only_here)} not on this edge in the reference ({', '.join(only_here[:3])})")
        if only_reference:
            notes.append(f"{len(only_reference)} on this edge only in the reference ({', '.join(only_reference[:3])})")
        if moved:
            first = moved[0]
            notes.append(f"{len(moved)} of {len(common)} shared pins out of order, first {kept[first]} "
                         f"where the reference has {reference_kept[first]}")
        else:
            notes.append(f"the {len(common)} shared pins in order")
        results.append((f"edge {side}", False, ", ".join(notes)))
    return results


def read_layout(args):
    layout = read_lef(args.lef) if args.lef else read_def(args.def_path)
    if not layout["pins"]:
        raise Fault(f"no pins in {args.lef or args.def_path}")
    return layout


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--lef")
    source.add_argument("--def", dest="def_path")
    target = parser.add_mutually_exclusive_group(required=True)
    target.add_argument("--reference", help="reference list to compare with")
    target.add_argument("--write-reference", help="reference list to write")
    parser.add_argument("--note", default="", help="layout named in the reference's first line")
    args = parser.parse_args()
    path = args.lef or args.def_path

    if args.write_reference:
        try:
            layout = read_layout(args)
            Path(args.write_reference).parent.mkdir(parents=True, exist_ok=True)
            write_reference(args.write_reference, layout, path, args.note)
        except (OSError, Fault) as fault:
            print(f"FAIL read {path}: {fault}")
            return 1
        shapes = sum(len(port["shapes"]) for pin in layout["pins"] for port in pin["ports"])
        print(f"pin_compare: wrote {args.write_reference}, {len(layout['pins'])} pins and {shapes} shapes of "
              f"{layout['design']} from {path}")
        return 0

    try:
        layout = read_layout(args)
        reference = read_reference(args.reference)
        if not reference["pins"]:
            raise Fault(f"no pins in {args.reference}")
    except (OSError, Fault) as fault:
        print(f"FAIL read {fault}")
        print("pin_compare: 0 passed, 1 failed")
        return 1

    print(f"pin_compare: {path} (sha256 {layout['sha256'][:12]}) against {args.reference}, {reference['source']}")
    results = compare(layout, reference)
    failed = 0
    for item, ok, detail in results:
        print(f"{'PASS' if ok else 'FAIL'} {item} {detail}")
        failed += not ok
    print(f"pin_compare: {len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
