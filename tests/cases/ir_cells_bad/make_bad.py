#!/usr/bin/env python3
"""Cases of the static drop check: copies of the hand-typed good run, each with one change."""

import hashlib
import json
import os
import pathlib
import shutil
import sys

good, out = (pathlib.Path(argument) for argument in sys.argv[1:])


def edit(path, old, new):
    text = path.read_text()
    if text.count(old) != 1:
        sys.exit(f"make_bad: {old!r} is not found once in {path}")
    path.write_text(text.replace(old, new))


def append(path, line):
    with open(path, "a") as table:
        table.write(line + "\n")


def keep_lines(path, test):
    lines = path.read_text().splitlines(keepends=True)
    path.write_text("".join(line for number, line in enumerate(lines) if test(number, line)))


# The same drops on a 0.8 V supply
def other_supply(case):
    edit(case / "ir/VDD.log", "7.00e-01 V", "8.00e-01 V")
    table = case / "ir/VDD.voltage.csv"
    lines = table.read_text().splitlines()
    for index in range(1, len(lines)):
        fields = lines[index].split(",")
        fields[-1] = f"{float(fields[-1]) + 0.1:.6f}"
        lines[index] = ",".join(fields)
    table.write_text("\n".join(lines) + "\n")


CASES = {
    "good": lambda case: None,
    "no_record": lambda case: None,
    "cell_over_vdd": lambda case: edit(case / "ir/VDD.voltage.csv", "12.0810,1.3500,0.691000", "12.0810,1.3500,0.688000"),
    "cell_over_vss": lambda case: edit(case / "ir/VSS.voltage.csv", "15.0540,1.0800,0.004000", "15.0540,1.0800,0.011000"),
    "cell_at_limit": lambda case: (
        edit(case / "ir/VDD.voltage.csv", "12.0810,1.3500,0.691000", "12.0810,1.3500,0.689500"),
        edit(case / "ir/VSS.voltage.csv", "15.0540,1.0800,0.004000", "15.0540,1.0800,0.010500")),
    "memory_over_vdd": lambda case: edit(case / "ir/VDD.voltage.csv", "25.0000,5.0000,0.690500", "25.0000,5.0000,0.688000"),
    "memory_over_vss": lambda case: edit(case / "ir/VSS.voltage.csv", "25.0000,5.0000,0.007000", "25.0000,5.0000,0.011000"),
    "bank_far_over": lambda case: edit(case / "ir/VDD.voltage.csv", "5.0000,5.0000,0.660000", "5.0000,5.0000,0.500000"),
    "no_bank": lambda case: edit(case / "tsu_top.def", "u_bank_0 tsu_bank ", "u_bank_0 tsu_bank_old "),
    "cell_above_limit": lambda case: edit(case / "ir/VSS.voltage.csv", "15.0540,1.0800,0.004000", "15.0540,1.0800,0.010501"),
    "unparsed_line": lambda case: append(case / "ir/VDD.voltage.csv", "hold12,VDD,M1,12.0810,1.3500"),
    "unparsed_value": lambda case: edit(case / "ir/VSS.voltage.csv", "1.0800,0.006000", "1.0800,0.00600O"),
    "bad_header": lambda case: edit(case / "ir/VDD.voltage.csv", "Y location,Voltage", "Y location,Current"),
    "unknown_instance": lambda case: append(case / "ir/VSS.voltage.csv", "hold99,VSS,M1,13.0000,1.0800,0.001000"),
    "missing_supply": lambda case: keep_lines(case / "ir/VDD.log", lambda number, line: "Supply" not in line),
    "other_supply": other_supply,
    "missing_limit": lambda case: edit(case / "limits.toml", "ir_drop_pct = 1.5", "cells = 6"),
    "lower_limit": lambda case: edit(case / "limits.toml", "ir_drop_pct = 1.5", "ir_drop_pct = 1.2"),
    "empty_file": lambda case: (case / "ir/VSS.voltage.csv").write_text(""),
    "header_only": lambda case: keep_lines(case / "ir/VDD.voltage.csv", lambda number, line: number == 0),
    "missing_file": lambda case: (case / "ir/VSS.voltage.csv").unlink(),
    "no_cells": lambda case: keep_lines(case / "ir/VSS.voltage.csv",
                                        lambda number, line: number == 0 or line.startswith("u_")),
    "short_def": lambda case: edit(case / "tsu_top.def", "COMPONENTS 6 ;", "COMPONENTS 7 ;"),
    "stale_def": lambda case: None,
}


# The run's record of its inputs, as the sign-off report keeps it
def write_record(case, stale):
    design = case / "tsu_top.def"
    digest = hashlib.sha256(design.read_bytes()).hexdigest()
    if stale:
        digest = hashlib.sha256(b"an older layout").hexdigest()
    key = os.path.normpath(os.path.relpath(design))
    (case / "report.json").write_text(json.dumps({"inputs": {key: digest}}, indent=1) + "\n")


if out.exists():
    shutil.rmtree(out)
for name, change in CASES.items():
    case = out / name
    shutil.copytree(good, case)
    change(case)
    if name != "no_record":
        write_record(case, stale=name == "stale_def")
print(f"make_bad: {len(CASES)} cases in {out}")
