#!/usr/bin/env python3
"""Slice sign-off power sources: where the top's TopMetal2 straps feed the slice's TopMetal1 straps.

The slice's supply pins are its upright TopMetal1 straps. At the top, a TopVia2 joins each strap only
where a TopMetal2 strap of its net crosses it (Top floorplan, Power grid). Those straps run in pairs
37.8 um apart, VDD then VSS, 6.0 um wide and 5.0 um apart, the first pair below the slices, so in
the slice's own coordinates the centre lines of the VDD straps lie at y = 26.31 + 37.8 k um and
those of the VSS straps at y = 37.31 + 37.8 k um.

  power_sources.py write --def SLICE.def --config CONFIG   writes the sources lines under [power]
  power_sources.py check --def SLICE.def --config CONFIG   fails unless the configuration holds them
  power_sources.py check-top --def SLICE.def --config CONFIG --top-def TOP.def
      also fails unless every point lies on the centre line of a TopMetal2 strap of its net in the
      top's DEF, for every slice placed there, and every crossing of such a strap with a slice
      strap has its point
"""

import argparse
import re
import sys

PITCH = 37.8
FIRST = {"VDD": 26.31, "VSS": 37.31}
STRIPE = re.compile(r"TopMetal1 (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+) (\d+) \)")


def straps(path):
    """Return {net: [(x, y_low, y_high)]} of the upright TopMetal1 straps in the DEF, in um."""
    found = {"VDD": [], "VSS": []}
    unit = None
    net = None
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                unit = int(line.split()[3])
            elif line.startswith("SPECIALNETS"):
                inside = True
            elif line.startswith("END SPECIALNETS"):
                inside = False
            elif inside and line.lstrip().startswith("- "):
                net = line.split()[1]
            elif inside and net in found:
                match = STRIPE.search(line)
                if match:
                    x1, y1, x2, y2 = (int(value) for value in match.groups()[1:])
                    if x1 == x2:
                        found[net].append((x1 / unit, min(y1, y2) / unit, max(y1, y2) / unit))
    if unit is None:
        sys.exit(f"power_sources: FAIL, {path} has no UNITS line")
    for net, items in found.items():
        if not items:
            sys.exit(f"power_sources: FAIL, {path} has no upright TopMetal1 strap of {net}")
    return found


def sources(path):
    """Return the two sources lines, one entry for each crossing of a strap of the same net."""
    lines = []
    for net, items in straps(path).items():
        points = []
        for x, low, high in sorted(items):
            y = FIRST[net]
            while y < low:
                y += PITCH
            while y <= high:
                points.append(f'["TopMetal1", {x:.2f}, {y:.2f}]')
                y += PITCH
        lines.append(f"sources.{net} = [{', '.join(points)}]")
        print(f"power_sources: {net}: {len(items)} straps, {len(points)} feed points")
    return lines


TOP_STRIPE = re.compile(r"TopMetal2 (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+) (\d+) \)")
PLACED = re.compile(r"^\s*- (\S+) dmu_slice \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+) ;")


def top_crossings(slice_def, top_def):
    """Return {net: sorted points} where the top's TopMetal2 straps cross the slice's straps, in the
    slice's coordinates, the same for every slice placed in the top; fail where they differ."""
    slice_straps = straps(slice_def)
    unit = None
    placed = []
    top_straps = {"VDD": [], "VSS": []}
    net = None
    inside = False
    with open(top_def) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                unit = int(line.split()[3])
            elif line.startswith("SPECIALNETS"):
                inside = True
            elif line.startswith("END SPECIALNETS"):
                inside = False
            elif inside and line.lstrip().startswith("- "):
                net = line.split()[1]
            elif inside and net in top_straps:
                match = TOP_STRIPE.search(line)
                if match:
                    x1, y1, x2, y2 = (int(value) for value in match.groups()[1:])
                    if y1 != y2:
                        sys.exit(f"power_sources: FAIL, {top_def}: a TopMetal2 strap of {net} is not along x")
                    top_straps[net].append((min(x1, x2) / unit, max(x1, x2) / unit, y1 / unit))
            else:
                match = PLACED.match(line)
                if match:
                    placed.append((match.group(1), int(match.group(2)), int(match.group(3)), match.group(4)))
    if unit is None or not placed:
        sys.exit(f"power_sources: FAIL, {top_def} has no UNITS line or no placed dmu_slice")
    for net, items in top_straps.items():
        if not items:
            sys.exit(f"power_sources: FAIL, {top_def} has no TopMetal2 strap of {net}")
    result = None
    for name, x0, y0, orient in placed:
        if orient != "N":
            sys.exit(f"power_sources: FAIL, {name} is placed {orient}; only N is read")
        points = {}
        for net in ("VDD", "VSS"):
            found = set()
            for x, low, high in slice_straps[net]:
                top_x = x + x0 / unit
                for left, right, y in top_straps[net]:
                    local = round(y - y0 / unit, 3)
                    if left <= top_x <= right and low <= local <= high:
                        found.add(f'["TopMetal1", {x:.2f}, {local:.2f}]')
            points[net] = sorted(found)
        if result is None:
            result = points
        elif points != result:
            sys.exit(f"power_sources: FAIL, {name} meets the top's straps elsewhere than the first slice")
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("action", choices=["write", "check", "check-top"])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--top-def")
    args = parser.parse_args()
    if args.action == "check-top":
        if not args.top_def:
            sys.exit("power_sources: FAIL, check-top needs --top-def")
        crossings = top_crossings(args.def_file, args.top_def)
        with open(args.config) as handle:
            text = handle.read()
        for net in ("VDD", "VSS"):
            match = re.search(rf"^sources\.{net} = \[(.*)\]$", text, re.M)
            if not match:
                sys.exit(f"power_sources: FAIL, {args.config} has no sources line for {net}")
            held = sorted(re.findall(r'\["TopMetal1", [-0-9.]+, [-0-9.]+\]', match.group(1)))
            missing = [point for point in crossings[net] if point not in held]
            extra = [point for point in held if point not in crossings[net]]
            if missing or extra:
                sys.exit(f"power_sources: FAIL, {net}: {len(extra)} points of {args.config} off the top's "
                         f"straps (first {extra[:1]}), {len(missing)} crossings without a point (first {missing[:1]})")
            print(f"power_sources: {net}: {len(held)} points, each on a crossing with the top's straps")

    wanted = sources(args.def_file)
    if args.action == "check-top":
        args.action = "check"
    with open(args.config) as handle:
        text = handle.read()
    block = re.compile(r"^sources\.VDD = \[.*?\]\nsources\.VSS = \[.*?\]\n", re.S | re.M)
    if len(block.findall(text)) != 1:
        sys.exit(f"power_sources: FAIL, {args.config} holds no single pair of sources lines")
    new = "\n".join(wanted) + "\n"
    if args.action == "write":
        with open(args.config, "w") as handle:
            handle.write(block.sub(lambda _: new, text))
        print(f"power_sources: wrote VDD, VSS into {args.config}")
    elif block.search(text).group(0) != new:
        sys.exit(f"power_sources: FAIL, {args.config} differs from the straps of {args.def_file}")
    else:
        print("power_sources: configuration equal")


if __name__ == "__main__":
    main()
