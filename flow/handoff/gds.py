"""Checks a hand-off GDS: its top cell, and the blocks merged into it."""

import sys

import klayout.db as db

path, top_name = sys.argv[1], sys.argv[2]
blocks = sys.argv[3:]

layout = db.Layout()
layout.read(path)
faults = []

tops = [cell.name for cell in layout.top_cells()]
if tops != [top_name]:
    faults.append(f"top cells are {tops}, not {top_name} alone")
top = layout.cell(top_name)

for block in blocks:
    cell = layout.cell(block)
    if cell is None:
        faults.append(f"no cell {block}")
        continue
    placed = sum(1 for inst in top.each_inst() if inst.cell.name == block) if top else 0
    shapes = sum(1 for layer in layout.layer_indexes() if not cell.begin_shapes_rec(layer).at_end())
    if not placed:
        faults.append(f"{block} is not placed in {top_name}")
    if not shapes:
        faults.append(f"{block} is empty, its GDS was not merged")
    print(f"{path}: {block} placed {placed} times, shapes on {shapes} layers")

if top is not None:
    box = top.dbbox()
    print(f"{path}: {top_name} {box.width():.3f} x {box.height():.3f} um, {len(list(layout.each_cell()))} cells")
for fault in faults:
    print(f"FAIL {path}: {fault}")
sys.exit(1 if faults else 0)
