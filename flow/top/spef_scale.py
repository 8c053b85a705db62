#!/usr/bin/env python3
"""Scale the capacitance of an extracted SPEF for a process corner."""

import argparse
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("spef")
parser.add_argument("--factor", type=float, required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

# The extraction rules are nominal only, and sign-off takes the slow corner's wires at 1.12 times
# their capacitance and the fast corner's at 0.88. Resistance stays as extracted.
scaled = 0
section = None
with open(args.spef) as source, open(args.out, "w") as target:
    for line in source:
        words = line.split()
        if words and words[0].startswith("*"):
            keyword = words[0]
            if keyword == "*D_NET" and len(words) == 3:
                line = f"{words[0]} {words[1]} {float(words[2]) * args.factor:.6g}\n"
                scaled += 1
            section = keyword
        elif section == "*CAP" and len(words) in (3, 4):
            words[-1] = f"{float(words[-1]) * args.factor:.6g}"
            line = " ".join(words) + "\n"
            scaled += 1
        target.write(line)

if not scaled:
    print(f"spef_scale: FAIL, no capacitance found in {args.spef}")
    sys.exit(1)
print(f"spef_scale: {scaled} capacitances of {args.spef} scaled by {args.factor}")
