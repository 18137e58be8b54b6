#!/usr/bin/env python3
"""A small top GDS with one kit cell drawn twice over and a register file that is no black box."""

import sys

import klayout.db as db

kit_path, cell_name, target = sys.argv[1:4]

layout = db.Layout()
merge = db.LoadLayoutOptions()
merge.cell_conflict_resolution = db.LoadLayoutOptions.AddToCell
layout.read(kit_path, merge)
layout.read(kit_path, merge)
kit_cell = layout.cell(cell_name)
if kit_cell is None:
    sys.exit(f"make_bad: no cell {cell_name} in {kit_path}")

top = layout.create_cell("tsu_top")
top.insert(db.CellInstArray(kit_cell.cell_index(), db.Trans(0, 0)))
memory = layout.create_cell("fakeregfile_128x64")
memory.shapes(layout.layer(20, 0)).insert(db.Box(0, 0, 1000, 1000))
top.insert(db.CellInstArray(memory.cell_index(), db.Trans(5000, 0)))

result = db.Layout()
result.dbu = layout.dbu
result.create_cell("tsu_top").copy_tree(top)
result.write(target)
print(f"make_bad: {target} with {cell_name} drawn twice and fakeregfile_128x64 drawn")
