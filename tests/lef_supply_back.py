#!/usr/bin/env python3
"""Copy of a LEF with the named supply pins' shapes moved back along y, for lef-check.

Release 3.3 moved the top's TopMetal2 supply straps: VDD up by 0.07 um and VSS up by 3.07 um (top
floorplan description, Power grid). lef-check compares the LEFs with release 1.1's and release 2.1's
pins, which hold the straps where they were; moving them back by exactly that much makes every other
line and shape subject to the same comparison, and a strap that stands elsewhere fails it.

  lef_supply_back.py LEF OUT --back VDD=0.07 --back VSS=3.07
"""
import argparse
import re
import sys

RECT = re.compile(r"^(\s*RECT\s+)(-?[0-9.]+) (-?[0-9.]+) (-?[0-9.]+) (-?[0-9.]+)( ;\s*)$")


def number(value):
    """The LEF writer's form: up to three decimals, no trailing zeros."""
    text = f"{value:.3f}".rstrip("0").rstrip(".")
    return "0" if text == "-0" else text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef")
    parser.add_argument("out")
    parser.add_argument("--back", action="append", default=[], metavar="PIN=UM")
    args = parser.parse_args()
    back = {}
    for item in args.back:
        name, _, value = item.partition("=")
        back[name] = float(value)
    moved = {name: 0 for name in back}
    current = None
    lines = []
    with open(args.lef) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 2 and words[0] == "PIN":
                current = words[1]
            elif len(words) == 2 and words[0] == "END" and words[1] == current:
                current = None
            elif current in back and words and words[0] == "RECT":
                match = RECT.match(line)
                if not match:
                    sys.exit(f"lef_supply_back: FAIL, unparsed shape of {current}: {line.strip()}")
                x1, y1, x2, y2 = (float(v) for v in match.group(2, 3, 4, 5))
                dy = back[current]
                line = (f"{match.group(1)}{number(x1)} {number(y1 - dy)} {number(x2)} {number(y2 - dy)}"
                        f"{match.group(6)}")
                moved[current] += 1
            lines.append(line)
    for name, count in moved.items():
        if count == 0:
            sys.exit(f"lef_supply_back: FAIL, no shape of pin {name} in {args.lef}")
    with open(args.out, "w") as handle:
        handle.writelines(lines)
    print("lef_supply_back: " + ", ".join(f"{name} {count} shapes down {back[name]} um" for name, count in moved.items()))


if __name__ == "__main__":
    main()
