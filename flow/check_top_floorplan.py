#!/usr/bin/env python3
"""Top floorplan check: slice row, gaps between slices, aspect ratios and the band's cells, from the top's DEF."""

import argparse
import re
import sys

GAP_LIMIT = 30.0
SITE_WIDTH = 0.48
STRIP_ASPECT_TARGET = 16.0
SLICE_ASPECT_TARGET = 4.0
# Cells that may stand in the band under the slices: the code outputs' port and hold buffers, antenna
# diodes, tie cells, fill and decap
BAND_CELLS = re.compile(r"sg13g2_(buf|dlygate|antennanp|tiel|tieh|fill|decap)")


def fail(text):
    print("check_top_floorplan: FAIL, " + text)
    sys.exit(1)


def slice_size(lef_path, macro):
    inside = False
    with open(lef_path) as handle:
        for line in handle:
            if re.match(r"\s*MACRO\s+%s\s*$" % re.escape(macro), line):
                inside = True
            elif inside:
                match = re.match(r"\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", line)
                if match:
                    return float(match.group(1)), float(match.group(2))
    fail("no SIZE of %s in %s" % (macro, lef_path))


def read_def(def_path, macro):
    unit = None
    die = None
    slices = {}
    cells = []
    in_components = False
    with open(def_path) as handle:
        for line in handle:
            match = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)
            if match:
                unit = int(match.group(1))
            match = re.match(r"\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if match:
                die = [int(value) for value in match.groups()]
            if line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                in_components = False
            elif in_components and re.match(r"\s*-\s+\S+\s+%s\b" % re.escape(macro), line):
                match = re.match(r"\s*-\s+(\S+)\s+%s\s+.*\+\s+(FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)"
                                 % re.escape(macro), line)
                if not match:
                    fail("unreadable placement of a %s instance: %s" % (macro, line.strip()))
                name, _, x, y, orient = match.groups()
                slices[name] = (int(x), int(y), orient)
            elif in_components and re.match(r"\s*-\s", line):
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)\s+.*\+\s+(FIXED|PLACED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if match:
                    name, master, _, x, y = match.groups()
                    cells.append((name, master, int(x), int(y)))
                elif re.search(r"\+\s+(FIXED|PLACED|FIRM)\b", line):
                    fail("unreadable placement of a cell: %s" % line.strip())
    if unit is None or die is None:
        fail("no UNITS or DIEAREA in %s" % def_path)
    if not cells:
        fail("no placed standard cell in %s" % def_path)
    return unit, die, slices, cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", required=True, help="the slice's LEF")
    parser.add_argument("--macro", default="dmu_slice")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    width, height = slice_size(args.lef, args.macro)
    unit, die, slices, cells = read_def(args.def_path, args.macro)
    lines = []
    failed = 0

    def say(state, text):
        nonlocal failed
        failed += state == "FAIL"
        lines.append("%-5s %s" % (state, text))
        print("check_top_floorplan: %-5s %s" % (state, text))

    # Die and strip
    die_width = (die[2] - die[0]) / unit
    die_height = (die[3] - die[1]) / unit
    say("", "die %.2f x %.2f um, %.3f mm2" % (die_width, die_height, die_width * die_height / 1e6))
    say("", "strip aspect ratio %.1f:1 (about %.0f:1 asked)" % (die_width / die_height, STRIP_ASPECT_TARGET))
    say("", "slice %.2f x %.2f um, aspect ratio %.1f:1 (about %.0f:1 asked)"
        % (width, height, width / height, SLICE_ASPECT_TARGET))

    # Slices in one row, west to east, all R0
    if len(slices) != 4:
        say("FAIL", "%d instances of %s, 4 expected" % (len(slices), args.macro))
    else:
        say("ok", "4 instances of %s" % args.macro)
    order = sorted(slices, key=lambda name: slices[name][0])
    names = [re.sub(r"\D", "", name) for name in order]
    if names != sorted(names):
        say("FAIL", "slices not in index order from west to east: %s" % ", ".join(order))
    else:
        say("ok", "slices from west to east: %s" % ", ".join(order))
    rows = {slices[name][1] for name in order}
    if len(rows) != 1:
        say("FAIL", "slices at %d different heights" % len(rows))
    else:
        say("ok", "one row at y = %.2f um" % (rows.pop() / unit))
    turned = [name for name in order if slices[name][2] != "N"]
    if turned:
        say("FAIL", "not in orientation R0: %s" % ", ".join(turned))
    else:
        say("ok", "every slice in orientation R0")

    # Gaps between neighbours
    gaps = []
    for west, east in zip(order, order[1:]):
        gap = (slices[east][0] - slices[west][0]) / unit - width
        gaps.append(gap)
        pitch = (slices[east][0] - slices[west][0]) / unit
        if abs(pitch / SITE_WIDTH - round(pitch / SITE_WIDTH)) > 1e-6:
            say("FAIL", "pitch %s to %s of %.3f um is off the %.2f um site grid" % (west, east, pitch, SITE_WIDTH))
        state = "ok" if 0 <= gap <= GAP_LIMIT else "FAIL"
        say(state, "gap %s to %s %.2f um (at most %.0f um)" % (west, east, gap, GAP_LIMIT))
    if gaps and max(gaps) - min(gaps) > 1e-6:
        say("FAIL", "gaps differ: %s" % ", ".join("%.2f" % gap for gap in gaps))

    # Slices inside the die, and the spine above them
    for name in order:
        x0, y0 = slices[name][0] / unit, slices[name][1] / unit
        if x0 < die[0] / unit or y0 < die[1] / unit or x0 + width > die[2] / unit or y0 + height > die[3] / unit:
            say("FAIL", "%s lies outside the die" % name)
    if order:
        top = slices[order[0]][1] / unit + height
        say("", "band under the slices %.2f um, spine above them %.2f um"
            % (slices[order[0]][1] / unit - die[1] / unit, die[3] / unit - top))

    # Only the code outputs' buffers, antenna diodes and fill in the band under the slices
    if order:
        floor = slices[order[0]][1]
        band = [cell for cell in cells if cell[3] < floor]
        strays = [cell for cell in band if not BAND_CELLS.match(cell[1])]
        if strays:
            say("FAIL", "%d cells of the spine's logic in the band under the slices, first %s"
                % (len(strays), ", ".join("%s (%s at %.2f, %.2f um)" % (name, master, x / unit, y / unit)
                                         for name, master, x, y in strays[:5])))
        else:
            say("ok", "%d cells in the band under the slices, all buffers, delay cells, antenna diodes, "
                "ties, fill or decap" % len(band))

    verdict = "PASS, 0 failed" if not failed else "FAIL, %d failed" % failed
    with open(args.report, "w") as handle:
        handle.write("top floorplan check of %s: %s\n" % (args.def_path, verdict))
        handle.write("\n".join(lines) + "\n")
    print("check_top_floorplan: " + verdict)
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
