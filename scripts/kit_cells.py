#!/usr/bin/env python3
"""Cell models for a netlist's simulation, written from the kit's RVT models at run time."""

import argparse
import pathlib
import re
import sys

KIT_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
]
KIT_SUFFIX = "_ASAP7_75t_R"
CELL = re.compile(r"^\s*(\w+)(_ASAP7_75t_(?:R|L|SL|SRAM))\s", re.M)


def kit_models(kit_dir):
    modules = {}
    primitives = {}
    for name in KIT_FILES:
        text = (kit_dir / name).read_text()
        for match in re.finditer(r"^module\s+(\w+)" + KIT_SUFFIX + r"\b.*?^endmodule", text, re.M | re.S):
            modules.setdefault(match.group(1), match.group(0))
        for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive", text, re.M | re.S):
            primitives.setdefault(match.group(1), match.group(0))
    return modules, primitives


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit", required=True, type=pathlib.Path, help="the kit's stdcell Verilog folder")
    parser.add_argument("--out", required=True, type=pathlib.Path)
    parser.add_argument("netlists", nargs="+", type=pathlib.Path)
    args = parser.parse_args()

    used = set()
    for netlist in args.netlists:
        used.update(CELL.findall(netlist.read_text()))
    modules, primitives = kit_models(args.kit)

    missing = sorted(base + suffix for base, suffix in used if base not in modules)
    if missing:
        sys.exit(f"kit_cells: no kit model for {len(missing)} cells, such as {' '.join(missing[:5])}")

    # One copy of every UDP, then each used cell under its own threshold's suffix
    parts = ["// Written by scripts/kit_cells.py from the kit's RVT cell models\n"]
    parts += [text + "\n" for text in primitives.values()]
    for base, suffix in sorted(used):
        body = re.sub(r"\b" + base + KIT_SUFFIX + r"\b", base + suffix, modules[base], count=1)
        parts.append(f"`timescale 1ns/10ps\n`celldefine\n{body}\n`endcelldefine\n")
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("\n".join(parts))
    print(f"kit_cells: {len(used)} cells from {len(args.netlists)} netlists into {args.out}")


if __name__ == "__main__":
    main()
