#!/usr/bin/env python3
"""The project's DRC rule on space beside wide TopMetal2 lines (signoff/rules/wide_metal.drc).

Without --gds, runs the rule on small layouts drawn here and fails unless it marks exactly the gaps
that break the kit's rule TM2.bR:

  two 6.0 um lines 2.0 um apart over 1000 um          one marker
  two 6.0 um lines 4.9 um apart over 1000 um          one marker
  two 6.0 um lines 5.0 um apart over 1000 um          none
  two 5.0 um lines 2.0 um apart over 1000 um          none (neither is wider than 5.0 um)
  a 6.0 um line beside a 2.0 um line, 2.0 um apart, 50 um side by side    none
  the same over 60 um                                                     one marker

With --gds FILE --top CELL, runs it on that layout and fails on any marker, naming the first few.
The sign-off DRC runs the same rule on every level; this script shows it working on its own.

  wide_metal_rule.py [--gds FILE --top CELL] [--work DIR]
"""

import argparse
import os
import shutil
import subprocess
import sys
import tempfile

import klayout.db as kdb
import klayout.rdb as krdb

RULE = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "signoff", "rules", "wide_metal.drc")
TOPMETAL2 = (134, 0)

# name, [(x0, y0, x1, y1) in um], markers expected
CASES = [
    ("wide pair 2.0 apart", [(0, 0, 1000, 6), (0, 8, 1000, 14)], 1),
    ("wide pair 4.9 apart", [(0, 0, 1000, 6), (0, 10.9, 1000, 16.9)], 1),
    ("wide pair 5.0 apart", [(0, 0, 1000, 6), (0, 11, 1000, 17)], 0),
    ("5.0 um pair 2.0 apart", [(0, 0, 1000, 5), (0, 7, 1000, 12)], 0),
    ("wide and narrow, 50 um run", [(0, 0, 1000, 6), (100, 8, 150, 10)], 0),
    ("wide and narrow, 60 um run", [(0, 0, 1000, 6), (100, 8, 160, 10)], 1),
]


def run_rule(gds, top, report, log):
    """Run the rule with KLayout in batch mode; return the items by category, failing on any fault."""
    klayout = shutil.which("klayout")
    if klayout is None:
        sys.exit("wide_metal_rule: FAIL, klayout is not on PATH")
    command = [klayout, "-b", "-r", RULE, "-rd", f"input={gds}", "-rd", f"top_cell={top}",
               "-rd", f"report={report}"]
    with open(log, "w") as handle:
        status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT).returncode
    if status != 0:
        sys.exit(f"wide_metal_rule: FAIL, KLayout exited with {status} (log {log})")
    if not os.path.isfile(report):
        sys.exit(f"wide_metal_rule: FAIL, no report {report} (log {log})")
    database = krdb.ReportDatabase("")
    database.load(report)
    categories = {category.name(): category for category in database.each_category()}
    if "TM2.bR" not in categories:
        sys.exit(f"wide_metal_rule: FAIL, {report} has no TM2.bR category")
    boxes = []
    for item in database.each_item_per_category(categories["TM2.bR"].rdb_id()):
        for value in item.each_value():
            shape = value.polygon() if value.is_polygon() else None
            boxes.append(shape.bbox() if shape is not None else None)
    return boxes


def draw(path, shapes):
    layout = kdb.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell("case")
    layer = layout.layer(*TOPMETAL2)
    for x0, y0, x1, y1 in shapes:
        cell.shapes(layer).insert(kdb.DBox(x0, y0, x1, y1))
    layout.write(path)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds")
    parser.add_argument("--top")
    parser.add_argument("--work")
    args = parser.parse_args()
    if bool(args.gds) != bool(args.top):
        sys.exit("wide_metal_rule: FAIL, --gds and --top go together")
    # KLayout takes a relative report path from the input's folder, so every path it gets is absolute
    work = os.path.abspath(args.work or tempfile.mkdtemp(prefix="wide_metal_"))
    os.makedirs(work, exist_ok=True)
    if args.gds:
        args.gds = os.path.abspath(args.gds)

    if args.gds:
        if not os.path.isfile(args.gds):
            sys.exit(f"wide_metal_rule: FAIL, no GDS {args.gds}")
        boxes = run_rule(args.gds, args.top, os.path.join(work, f"{args.top}.lyrdb"),
                         os.path.join(work, f"{args.top}.log"))
        if boxes:
            places = ", ".join(f"({b.center().x:.2f}, {b.center().y:.2f})"
                               for b in boxes[:3] if b is not None)
            sys.exit(f"wide_metal_rule: FAIL, {args.top}: {len(boxes)} TM2.bR markers, at {places} um"
                     f"{' and more' if len(boxes) > 3 else ''}")
        print(f"wide_metal_rule: {args.top}: no TM2.bR marker")
        return

    failed = 0
    for number, (name, shapes, expected) in enumerate(CASES):
        gds = os.path.join(work, f"case{number}.gds")
        draw(gds, shapes)
        found = len(run_rule(gds, "case", os.path.join(work, f"case{number}.lyrdb"),
                             os.path.join(work, f"case{number}.log")))
        verdict = "ok" if found == expected else "FAIL"
        failed += found != expected
        print(f"wide_metal_rule: {name}: {found} markers, {expected} expected: {verdict}")
    if failed:
        sys.exit(f"wide_metal_rule: FAIL, {failed} of {len(CASES)} cases")
    print(f"wide_metal_rule: all {len(CASES)} cases as expected")


if __name__ == "__main__":
    main()
