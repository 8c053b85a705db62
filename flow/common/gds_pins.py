"""Pin shapes on the drawing layers."""

import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("gds")
parser.add_argument("--out", required=True)
parser.add_argument("--pin-datatype", type=int, default=2)
parser.add_argument("--drawing-datatype", type=int, default=0)
args = parser.parse_args()

layout = db.Layout()
layout.read(args.gds)
top = layout.top_cell()

# Copy each pin shape that the drawing layer does not already cover
pins = 0
copied = 0
for index in list(layout.layer_indexes()):
    info = layout.get_info(index)
    if info.datatype != args.pin_datatype:
        continue
    shapes = db.Region(top.shapes(index))
    if shapes.is_empty():
        continue
    pins += shapes.count()
    drawing = layout.layer(info.layer, args.drawing_datatype)
    missing = shapes - db.Region(top.begin_shapes_rec(drawing))
    if not missing.is_empty():
        top.shapes(drawing).insert(shapes)
        copied += shapes.count()
    print(f"gds_pins: layer {info.layer}: {shapes.count()} pin shapes, {missing.count()} not on drawing")

if not pins:
    print(f"gds_pins: FAIL, no pin shapes on datatype {args.pin_datatype} in {top.name}")
    sys.exit(1)

# Write no dates, so that the same layout always gives the same bytes
options = db.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(args.out, options)
print(f"gds_pins: {pins} pin shapes, {copied} copied to datatype {args.drawing_datatype}; wrote {args.out}")
