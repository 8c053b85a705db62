"""Kit cells in a merged GDS."""

import argparse
import collections
import re
import struct
import sys

import klayout.db as db

ENDLIB = 0x04
STRNAME = 0x06
SHOWN = 20


def fail(message, code=1):
    print(f"check_gds_cells: FAIL, {message}")
    sys.exit(code)


def structure_names(path):
    with open(path, "rb") as stream:
        data = stream.read()
    if len(data) < 4 or data[2] != 0x00:
        raise ValueError("not a GDS stream")
    names = []
    position = 0
    while True:
        if position + 4 > len(data):
            raise ValueError(f"truncated at byte {position}, no end of library")
        length, record = struct.unpack_from(">HB", data, position)
        if length < 4 or position + length > len(data):
            raise ValueError(f"bad record at byte {position}")
        if record == STRNAME:
            names.append(data[position + 4:position + length].rstrip(b"\0").decode("ascii", "replace"))
        elif record == ENDLIB:
            return names
        position += length


def cell_contents(layout, cell):
    shapes = {}
    for index in layout.layer_indexes():
        size = cell.shapes(index).size()
        if size:
            info = layout.get_info(index)
            shapes[(info.layer, info.datatype)] = size
    return shapes, cell.child_instances()


def difference(shapes, kit_shapes):
    layers = sorted(set(shapes) | set(kit_shapes))
    changed = [f"{layer}/{datatype} {shapes.get((layer, datatype), 0)} (kit {kit_shapes.get((layer, datatype), 0)})"
               for layer, datatype in layers if shapes.get((layer, datatype)) != kit_shapes.get((layer, datatype))]
    return f"{sum(shapes.values())} shapes, kit {sum(kit_shapes.values())}, on " + ", ".join(changed)


parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("gds", help="merged GDS")
parser.add_argument("--kit", nargs="+", required=True, help="the kit's GDS files (standard cells, macros)")
args = parser.parse_args()

# Read the kit's cells
kit = {}
origin = {}
for path in args.kit:
    layout = db.Layout()
    try:
        names = structure_names(path)
        layout.read(path)
    except (OSError, RuntimeError, ValueError) as error:
        fail(f"cannot read kit file {path}: {error}", 2)
    if not names:
        fail(f"kit file {path} holds no cells", 2)
    for cell in layout.each_cell():
        if cell.name in origin:
            fail(f"cell {cell.name} is defined in both {origin[cell.name]} and {path}", 2)
        origin[cell.name] = path
        kit[cell.name] = cell_contents(layout, cell)
    print(f"check_gds_cells: kit {path}: {layout.cells()} cells")

# Scan the structure names as written first, because KLayout refuses a file that repeats one
try:
    written = structure_names(args.gds)
except (OSError, ValueError) as error:
    fail(f"cannot read {args.gds}: {error}", 2)
counts = collections.Counter(written)
repeated = sorted(name for name, count in counts.items() if count > 1)
for name in repeated[:SHOWN]:
    print(f"check_gds_cells:   {name}: written {counts[name]} times{' (kit cell)' if name in kit else ''}")
if repeated:
    fail(f"{len(repeated)} cell names written more than once in {args.gds}")

merged = db.Layout()
try:
    merged.read(args.gds)
except RuntimeError as error:
    fail(f"cannot read {args.gds}: {error}", 2)
total_shapes = sum(cell.shapes(index).size() for cell in merged.each_cell() for index in merged.layer_indexes())
print(f"check_gds_cells: {args.gds}: top {', '.join(cell.name for cell in merged.top_cells())}, "
      f"{merged.cells()} cells, {total_shapes} shapes")

problems = []

# Kit cells renamed by KLayout on a clash
variant = re.compile(r"^(.+)\$\d+$")
for cell in merged.each_cell():
    match = variant.match(cell.name)
    if match and match.group(1) in kit:
        problems.append(f"{cell.name}: variant of kit cell {match.group(1)}")

# Shapes per layer and instances of each kit cell against the kit
checked = 0
for cell in sorted(merged.each_cell(), key=lambda cell: cell.name):
    if cell.name not in kit:
        continue
    checked += 1
    shapes, instances = cell_contents(merged, cell)
    kit_shapes, kit_instances = kit[cell.name]
    if shapes != kit_shapes:
        problems.append(f"{cell.name}: {difference(shapes, kit_shapes)}")
    if instances != kit_instances:
        problems.append(f"{cell.name}: {instances} instances, kit {kit_instances}")

print(f"check_gds_cells: {checked} kit cells checked, {len(problems)} problems")
for problem in problems[:SHOWN]:
    print(f"check_gds_cells:   {problem}")
if len(problems) > SHOWN:
    print(f"check_gds_cells:   ... {len(problems) - SHOWN} more")

if not checked:
    fail(f"{args.gds} holds none of the kit's cells")
if problems:
    fail(f"{len(problems)} problems in kit cells of {args.gds}")
print(f"check_gds_cells: PASS, {checked} kit cells as in the kit")
