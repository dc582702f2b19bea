#!/usr/bin/env python3
# Hand-off GDS read back

import sys

import klayout.db as kdb

path, top_name = sys.argv[1], sys.argv[2]
print(f"read_gds: reading {path}")
layout = kdb.Layout()
layout.read(path)

# Find the one top cell
tops = [cell.name for cell in layout.top_cells()]
print(f"Top cells: {' '.join(tops)}")
if tops != [top_name]:
    print(f"FAIL expected the single top cell {top_name}")
    sys.exit(1)
top = layout.cell(top_name)
box = top.dbbox()
print(f"Top cell {top_name}: {box.width():.3f} x {box.height():.3f} um at ({box.left:.3f}, {box.bottom:.3f})")

# Count the placed blocks and the empty cells among the children
counts = {}
for instance in top.each_inst():
    name = layout.cell(instance.cell_index).name
    counts[name] = counts.get(name, 0) + instance.size()
blocks = {name: count for name, count in counts.items() if name.startswith(("fakeram", "rrb_port"))}
empty = sorted(layout.cell(index).name for index in top.each_child_cell() if layout.cell(index).is_empty())
print(f"Instances in the top cell: {sum(counts.values())} of {len(counts)} cells, vias and fill included")
for name, count in sorted(blocks.items()):
    print(f"  {name} x {count}")
print(f"Empty cells: {' '.join(empty) if empty else 'none'}")
layers = sorted(f"{info.layer}/{info.datatype}" for info in layout.layer_infos())
print(f"Layers: {len(layers)}")
