# GDS of a block from its final DEF and the kit's cell layouts, in the platform's layers

import argparse
import collections
import os
import re
import sys
import tempfile

import klayout.db as db

# A via placed on a wire follows the wire's last point, perhaps as an array.
VIA_AFTER_POINT = re.compile(r"\)\s+([^\s()+;]+)(?:\s+DO\s+(\d+)\s+BY\s+(\d+))?")
NOT_VIAS = {"NEW", "RECT", "MASK", "VIRTUAL"}


def via_references(def_path):
    """Count the vias that the wiring of the DEF places, by name."""
    with open(def_path) as handle:
        text = handle.read()
    counts = collections.Counter()
    for section in ("SPECIALNETS", "NETS"):
        match = re.search(rf"^{section} .*?^END {section}$", text, re.S | re.M)
        if not match:
            continue
        for via in VIA_AFTER_POINT.finditer(match.group(0)):
            name, columns, rows = via.groups()
            if name in NOT_VIAS:
                continue
            counts[name] += int(columns or 1) * int(rows or 1)
    return counts


def placed_cells(cell):
    """Count the cells placed in a cell, by name, arrays counted out."""
    counts = collections.Counter()
    for instance in cell.each_inst():
        size = instance.na * instance.nb if instance.is_regular_array() else 1
        counts[instance.cell.name] += size
    return counts


def same_drawing(first, second):
    """Whether two cells hold the same shapes on the same layers and the same child cells."""
    def drawing(cell):
        layout = cell.layout()
        shapes = {}
        for index in layout.layer_indexes():
            region = db.Region(cell.shapes(index))
            if not region.is_empty():
                info = layout.get_info(index)
                shapes[(info.layer, info.datatype)] = region
        children = sorted((instance.cell.name, str(instance.trans)) for instance in cell.each_inst())
        return shapes, children

    first_shapes, first_children = drawing(first)
    second_shapes, second_children = drawing(second)
    if first_children != second_children or set(first_shapes) != set(second_shapes):
        return False
    if first.layout().dbu != second.layout().dbu:
        return False
    return all((first_shapes[key] ^ second_shapes[key]).is_empty() for key in first_shapes)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True)
    parser.add_argument("--allow-empty", default="")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # The .lyt names its LEF relative to the DEF's folder, and a DEF read from anywhere else
    # loses every via that the LEF defines, with a warning only. We give the LEF files in full.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = args.lef
    layout = db.Layout()
    layout.read(args.def_path, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds: the DEF has no cell {args.top}")

    # Cells drawn from their LEF give way to their layouts in the kit's GDS.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    # A block's GDS carries its own copies of the kit's cells and of the vias it shares with this
    # level. Those go in once: a copy that is drawn already is emptied before the merge.
    merge = db.LoadLayoutOptions()
    merge.cell_conflict_resolution = db.LoadLayoutOptions.AddToCell
    with tempfile.TemporaryDirectory() as scratch:
        for number, path in enumerate(args.gds):
            incoming = db.Layout()
            incoming.read(path)
            for cell in incoming.each_cell():
                drawn = layout.cell(cell.name)
                if drawn is None or drawn.is_empty():
                    continue
                if same_drawing(drawn, cell):
                    cell.clear()
                    continue
                # Two levels can give one name to different vias. The block keeps its own,
                # renamed after the block.
                owner = next(incoming.each_top_cell())
                renamed = f"{cell.name}_{incoming.cell(owner).name}"
                print(f"gds: {cell.name} of {path} differs from this level's, kept as {renamed}")
                cell.name = renamed
            trimmed = os.path.join(scratch, f"{number}.gds")
            incoming.write(trimmed)
            layout.read(trimmed, merge)

    # Only the block's own tree goes out.
    result = db.Layout()
    result.dbu = layout.dbu
    result_top = result.create_cell(args.top)
    result_top.copy_tree(top)

    faults = []
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    for cell in result.each_cell():
        if cell.cell_index() == result_top.cell_index() or not cell.is_empty():
            continue
        if allowed and allowed.fullmatch(cell.name):
            print(f"gds: {cell.name} has no layout and stays empty")
        else:
            faults.append(f"{cell.name} has no layout")

    placed = placed_cells(result_top)
    references = via_references(args.def_path)
    for name, count in sorted(references.items()):
        found = placed.get(f"VIA_{name}", 0)
        if found != count:
            faults.append(f"via {name} is placed {count} times in the DEF and {found} times in the GDS")

    for fault in faults:
        print(f"gds: {fault}")
    if faults:
        sys.exit(f"gds: {len(faults)} faults, no GDS written")

    # Without a date in it, the same layout gives the same file.
    save = db.SaveLayoutOptions()
    save.gds2_write_timestamps = False
    result.write(args.out, save)
    print(f"gds: {args.out} written with {sum(placed.values())} instances, {sum(references.values())} of them vias")


if __name__ == "__main__":
    main()
