#!/usr/bin/env python3
"""Merge check of a block's GDS: each kit cell and each block drawn once, black boxes left empty."""

import argparse
import re
import sys
from collections import Counter

import klayout.db as db


def shape_counts(layout, cell):
    counts = Counter()
    for index in layout.layer_indexes():
        size = cell.shapes(index).size()
        if size:
            info = layout.get_info(index)
            counts[(info.layer, info.datatype)] = size
    return counts


def placements(layout, top):
    """Placements of every cell under the top, arrays counted out, through the whole hierarchy."""
    counts = Counter({top.cell_index(): 1})
    for index in layout.each_cell_top_down():
        if not counts[index]:
            continue
        for instance in layout.cell(index).each_inst():
            size = instance.na * instance.nb if instance.is_regular_array() else 1
            counts[instance.cell_index] += counts[index] * size
    return {layout.cell(index).name: count for index, count in counts.items()}


def read(path):
    layout = db.Layout()
    layout.read(path)
    return layout


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--kit-gds", nargs="+", required=True)
    parser.add_argument("--block", nargs="*", default=[], help="NAME=GDS of a block merged in")
    parser.add_argument("--black-box", default="", help="pattern of cells that must stay empty")
    parser.add_argument("--expect", nargs="*", default=[], help="NAME=COUNT of placements")
    parser.add_argument("--report")
    args = parser.parse_args()

    results = []
    try:
        layout = read(args.gds)
        kit = db.Layout()
        for path in args.kit_gds:
            kit.read(path)
        blocks = {}
        for item in args.block:
            name, path = item.split("=", 1)
            blocks[name] = read(path)
        expected = {name: int(count) for name, count in (item.split("=", 1) for item in args.expect)}
    except (RuntimeError, OSError, ValueError) as fault:
        print(f"gds_check: FAIL cannot read the inputs: {fault}")
        return 1
    black_box = re.compile(args.black_box) if args.black_box else None

    tops = [cell.name for cell in layout.top_cells()]
    results.append(("top", tops == [args.top], f"top cells {', '.join(tops) or 'none'}, {args.top} wanted"))
    top = layout.cell(args.top)
    if top is None:
        return finish(results, args.report)
    placed = placements(layout, top)

    # Kit cells against the kit's own layouts
    kit_cells = doubled = 0
    differing = []
    for cell in layout.each_cell():
        reference = kit.cell(cell.name)
        if reference is None:
            continue
        kit_cells += 1
        have, want = shape_counts(layout, cell), shape_counts(kit, reference)
        if have != want:
            total_have, total_want = sum(have.values()), sum(want.values())
            doubled += total_have == 2 * total_want
            differing.append(f"{cell.name} ({total_have} shapes for {total_want})")
    results.append(("kit_once", kit_cells > 0 and not differing,
                    f"{kit_cells} kit cells, {len(differing)} differ from the kit's layout, {doubled} of them twice over"
                    + (f": {', '.join(differing[:4])}" if differing else "")))

    # Block cells and the cells under them against the block's own GDS
    for name, block in blocks.items():
        cell, reference = layout.cell(name), block.cell(name)
        if cell is None or reference is None:
            results.append((f"block_{name}", False, f"{name} missing from {'the GDS' if cell is None else 'its own GDS'}"))
            continue
        same = shape_counts(layout, cell) == shape_counts(block, reference)
        results.append((f"block_{name}", same, f"{name} drawn {'as' if same else 'unlike'} its own GDS, "
                        f"{sum(shape_counts(layout, cell).values())} shapes at its top"))
        below = []
        for index in reference.called_cells():
            inner = block.cell(index)
            if kit.cell(inner.name) is not None or (black_box and black_box.fullmatch(inner.name)):
                continue
            merged = layout.cell(inner.name)
            if merged is None or shape_counts(layout, merged) != shape_counts(block, inner):
                below.append(inner.name)
        results.append((f"block_{name}_cells", not below,
                        f"{len(below)} of the other cells under {name} differ from its own GDS"
                        + (f": {', '.join(below[:4])}" if below else "")))

    # Black boxes
    if black_box:
        boxes = [cell for cell in layout.each_cell() if black_box.fullmatch(cell.name)]
        drawn = [cell.name for cell in boxes if not cell.is_empty()]
        results.append(("black_box", bool(boxes) and not drawn,
                        f"{len(boxes)} black-box cells ({', '.join(cell.name for cell in boxes)}), "
                        f"{len(drawn)} with shapes or instances"))

    for name, count in sorted(expected.items()):
        found = placed.get(name, 0)
        results.append((f"placed_{name}", found == count, f"{name} placed {found} times, {count} wanted"))
    return finish(results, args.report)


def finish(results, report):
    lines = [f"{'PASS' if ok else 'FAIL'} {key} {detail}" for key, ok, detail in results]
    failed = sum(1 for _, ok, _ in results if not ok)
    lines.append(f"gds_check: {len(results) - failed} passed, {failed} failed")
    print("\n".join(lines))
    if report:
        with open(report, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
