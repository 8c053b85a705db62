#!/usr/bin/env python3
"""Slice sign-off power sources: where the top's TopMetal2 straps feed the slice's TopMetal1 straps.

The slice's supply pins are its upright TopMetal1 straps. At the top, a TopVia2 joins each strap only
where a TopMetal2 strap of its net crosses it (Top floorplan, Power grid). Those straps run in pairs
37.8 um apart, the first pair centred on the band under the slices, so in the slice's own coordinates
the VDD straps lie at y = 29.24 + 37.8 k um and the VSS straps at y = 37.24 + 37.8 k um.

  power_sources.py write --def SLICE.def --config CONFIG   writes the sources lines under [power]
  power_sources.py check --def SLICE.def --config CONFIG   fails unless the configuration holds them
"""

import argparse
import re
import sys

PITCH = 37.8
FIRST = {"VDD": 29.24, "VSS": 37.24}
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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("action", choices=["write", "check"])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    args = parser.parse_args()

    wanted = sources(args.def_file)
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
