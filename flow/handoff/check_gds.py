#!/usr/bin/env python3
"""Check a hand-off GDS against its LEF: one top cell of the level's name and size, and each block
placed in it with its contents merged."""

import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("gds")
parser.add_argument("--lef", required=True)
parser.add_argument("--name", required=True)
parser.add_argument("--block", help="a block that the level places")
parser.add_argument("--placements", type=int, default=0, help="how many times the netlist places it")
args = parser.parse_args()

problems = []
layout = db.Layout()
layout.read(args.gds)
tops = [cell.name for cell in layout.top_cells()]
if tops != [args.name]:
    problems.append(f"top cells {tops}, expected only {args.name}")
else:
    text = open(args.lef).read()
    macro = re.search(rf"MACRO {re.escape(args.name)}\b(.*?)END {re.escape(args.name)}\b", text, re.S)
    size = macro and re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)", macro.group(1))
    origin = macro and re.search(r"ORIGIN\s+(\S+)\s+(\S+)", macro.group(1))
    if not size:
        problems.append(f"no SIZE for {args.name} in {args.lef}")
    else:
        left, bottom = (-float(origin.group(1)), -float(origin.group(2))) if origin else (0.0, 0.0)
        expected = db.DBox(left, bottom, left + float(size.group(1)), bottom + float(size.group(2)))
        box = layout.cell(args.name).dbbox()
        if box != expected:
            problems.append(f"{args.name} spans {box} in the GDS and {expected} in the LEF")

    # Each placement of the block, with its layout inside
    if args.block:
        block = layout.cell(args.block)
        placed = 0
        if block is not None:
            placed = sum(1 for instance in layout.cell(args.name).each_inst() if instance.cell.name == args.block)
        if placed != args.placements:
            problems.append(f"{placed} placements of {args.block} in the GDS, {args.placements} in the netlist")
        elif block.child_cells() == 0 and all(block.shapes(layer).is_empty() for layer in layout.layer_indexes()):
            problems.append(f"{args.block} is empty in the GDS: its layout was not merged")

for problem in problems:
    print(f"gds: FAIL {args.gds}: {problem}")
if problems:
    sys.exit(1)
summary = f", {args.placements} placements of {args.block} merged" if args.block else ""
print(f"gds: {args.gds} holds {args.name} at the size of its LEF{summary}")
