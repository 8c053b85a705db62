"""Block GDS without the kit's cells."""

import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("gds")
parser.add_argument("--kit", nargs="+", required=True, help="GDS files that the merge reads beside this one")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# Collect the kit's cell names
kit_names = set()
for path in args.kit:
    kit = db.Layout()
    kit.read(path)
    kit_names.update(cell.name for cell in kit.each_cell())
    print(f"gds_strip_kit: {path}: {kit.cells()} cells")

layout = db.Layout()
layout.read(args.gds)
tops = list(layout.top_cells())
if len(tops) != 1 or tops[0].name in kit_names:
    print(f"gds_strip_kit: FAIL, {args.gds} has top cells {[cell.name for cell in tops]}, expected one block")
    sys.exit(1)
top = tops[0]
cells_before = layout.cells()

# Empty each kit cell but keep its name, so that the block's references bind to the kit's own
# cell in the merge. KLayout adds the shapes of a cell read twice, so a full copy would double them.
emptied = 0
shapes = 0
for cell in layout.each_cell():
    if cell.name in kit_names:
        shapes += sum(cell.shapes(index).size() for index in layout.layer_indexes())
        cell.clear()
        emptied += 1

if not emptied:
    print(f"gds_strip_kit: FAIL, {args.gds} holds none of the kit's cells")
    sys.exit(1)

# Drop the cells that only the emptied ones placed
used = set(top.called_cells()) | {top.cell_index()}
unused = [cell.cell_index() for cell in layout.each_cell() if cell.cell_index() not in used]
if unused:
    layout.delete_cells(unused)

options = db.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(args.out, options)
print(f"gds_strip_kit: {top.name}, {cells_before} cells, {emptied} kit cells emptied ({shapes} shapes), "
      f"{len(unused)} unused cells dropped; wrote {args.out}")
