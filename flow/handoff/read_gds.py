#!/usr/bin/env python3
import sys

import klayout.db

# the chip's GDS must hold one top cell, with the seal ring, the fill and the partition inside it
path, top_name, *needed = sys.argv[1:]
layout = klayout.db.Layout()
layout.read(path)
tops = [cell.name for cell in layout.top_cells()]
if tops != [top_name]:
    print(f"Error: {path} has the top cells {tops}, not {top_name} alone")
    sys.exit(1)
top = layout.top_cell()
children = {layout.cell(index).name for index in top.each_child_cell()}
fill = sorted(name for name in children if name.endswith("_FILL_CELL"))
print(f"{path}: top cell {top_name}, {layout.cells()} cells, {len(fill)} fill cells, database unit {layout.dbu} um")
missing = [name for name in needed if name not in children]
if not fill:
    missing.append("fill")
if missing:
    print(f"Error: {top_name} holds no {', '.join(missing)}")
    sys.exit(1)
print("handoff session done")
