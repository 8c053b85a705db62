#!/usr/bin/env python3
"""Pins of a LEF macro against a reference table: name, direction, use, and every port shape.

With --write, writes the table of a LEF (the reference is release 2.1's hand-off LEF). Otherwise
compares a LEF with a table and fails on a pin that is missing, added or different in any field,
listing each by name.
"""
import argparse
import re
import sys


def read_pins(path):
    pins = {}
    current = None
    layer = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "PIN" and len(words) == 2:
                current = words[1]
                pins[current] = {"direction": "", "use": "", "shapes": []}
                layer = None
            elif current is None:
                continue
            elif words[0] == "END" and len(words) == 2 and words[1] == current:
                pins[current]["shapes"].sort()
                current = None
            elif words[0] == "DIRECTION":
                pins[current]["direction"] = words[1]
            elif words[0] == "USE":
                pins[current]["use"] = words[1]
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                numbers = re.findall(r"-?[0-9.]+", line)
                if len(numbers) != 4 or layer is None:
                    sys.exit(f"lef_pins: unparsed shape of {current} in {path}: {line.strip()}")
                pins[current]["shapes"].append(f"{layer} " + " ".join(f"{float(n):.3f}" for n in numbers))
    if current is not None:
        sys.exit(f"lef_pins: {path} ends inside pin {current}")
    if not pins:
        sys.exit(f"lef_pins: no pins in {path}")
    return pins


def table(pins):
    lines = []
    for name in sorted(pins):
        pin = pins[name]
        lines.append(f"{name} {pin['direction']} {pin['use'] or '-'} " + " ; ".join(pin["shapes"]))
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef")
    parser.add_argument("table")
    parser.add_argument("--write", action="store_true")
    args = parser.parse_args()
    pins = read_pins(args.lef)
    if args.write:
        with open(args.table, "w") as handle:
            handle.write(table(pins))
        print(f"lef_pins: wrote {len(pins)} pins of {args.lef} to {args.table}")
        return
    with open(args.table) as handle:
        reference = {line.split(" ", 1)[0]: line.rstrip("\n") for line in handle if line.strip()}
    current = {line.split(" ", 1)[0]: line for line in table(pins).splitlines()}
    missing = sorted(set(reference) - set(current))
    added = sorted(set(current) - set(reference))
    moved = sorted(name for name in set(reference) & set(current) if reference[name] != current[name])
    for name in missing:
        print(f"lef_pins: missing pin {name}")
    for name in added:
        print(f"lef_pins: added pin {name}")
    for name in moved:
        print(f"lef_pins: pin {name} differs: {current[name]} against {reference[name]}")
    if missing or added or moved:
        print(f"lef_pins: FAIL, {len(missing)} missing, {len(added)} added, {len(moved)} different of {len(reference)}")
        sys.exit(1)
    print(f"lef_pins: PASS, all {len(reference)} pins of {args.lef} as in {args.table}")


if __name__ == "__main__":
    main()
