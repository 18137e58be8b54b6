#!/usr/bin/env python3
"""Share of SLVT cells in final netlists, against the Vt mix's limit."""
import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+\\?\S+\s*\(", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}


def count(path, suffix, kit_suffixes, physical):
    cells = 0
    slvt = 0
    with open(path) as netlist:
        text = netlist.read()
    for match in INSTANCE.finditer(text):
        name = match.group(1)
        if name in KEYWORDS or not name.endswith(kit_suffixes) or name.startswith(physical):
            continue
        cells += 1
        if name.endswith(suffix):
            slvt += 1
    return cells, slvt


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--limit-pct", type=float, required=True)
    parser.add_argument("--slvt-suffix", default="_ASAP7_75t_SL")
    parser.add_argument("--kit-suffixes", nargs="+", default=["_ASAP7_75t_L", "_ASAP7_75t_SL"])
    parser.add_argument("--physical", nargs="+", default=["FILLER", "TAPCELL", "DECAP"],
                        help="prefixes of cells without logic, left out of the count")
    parser.add_argument("netlists", nargs="+")
    args = parser.parse_args()

    failed = 0
    for path in args.netlists:
        try:
            cells, slvt = count(path, args.slvt_suffix, tuple(args.kit_suffixes), tuple(args.physical))
        except OSError as error:
            print(f"vt: FAIL {path}: {error}")
            failed += 1
            continue
        if cells == 0:
            print(f"vt: FAIL {path}: no kit cells found")
            failed += 1
            continue
        share = 100.0 * slvt / cells
        verdict = "PASS" if share <= args.limit_pct else "FAIL"
        failed += verdict == "FAIL"
        print(f"vt: {verdict} {path}: {slvt} of {cells} cells SLVT, {share:.1f}%, at most {args.limit_pct:g}%")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
