#!/usr/bin/env python3
"""DRC markers against the kit's SRAMs in a merged GDS"""
import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--lyrdb", required=True)
parser.add_argument("--macro", default="RM_IHPSG13_1P_256x64_c2_bm_bist")
args = parser.parse_args()

# Find every placement of the macro, through the hierarchy
layout = db.Layout()
layout.read(args.gds)
top = layout.top_cell()
macro = layout.cell(args.macro)
if macro is None:
    sys.exit("drc_in_macros: %s is not in %s" % (args.macro, args.gds))
boxes = []
iterator = top.begin_instances_rec()
iterator.targets = [macro.cell_index()]
while not iterator.at_end():
    boxes.append((iterator.trans() * iterator.inst_trans() * macro.bbox()).to_dtype(layout.dbu))
    iterator.next()
print("drc_in_macros: %d placements of %s" % (len(boxes), args.macro))
if not boxes:
    sys.exit("drc_in_macros: no placement found")

# Read every marker's first point
text = open(args.lyrdb).read()
markers = re.findall(r"<category>'?([^<']*)'?</category>.*?<value>[a-z-]*: *\(([-\d.]+),([-\d.]+)", text, re.S)
items = text.count("<item>")
if items and not markers:
    sys.exit("drc_in_macros: %d markers but none could be read" % items)
outside = [(rule, float(x), float(y)) for rule, x, y in markers
           if not any(box.contains(db.DPoint(float(x), float(y))) for box in boxes)]
print("drc_in_macros: %d of %d markers read, %d outside every macro" % (len(markers), items, len(outside)))
for rule, x, y in outside[:10]:
    print("drc_in_macros: outside: %s at (%.3f, %.3f)" % (rule, x, y))
sys.exit(1 if outside or len(markers) != items else 0)
