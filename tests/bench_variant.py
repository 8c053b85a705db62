#!/usr/bin/env python3
"""The testbench with another line spacing, for the 240 Hz power runs.

The locked testbench spaces the workload's lines LINE_CLOCKS = 387 clocks apart, a 168 Hz frame of
2,458 lines at 6.25 ns, and holds the coefficient source before frame 2 until the ring is empty, so
that it can time one line's beats from an empty ring. A 240 Hz frame leaves 271 clocks a line, in
which the ring cannot be refilled from empty before its line needs it. The variant changes the
spacing and lets the source run on across the frames, without the hold and the check of the empty
ring that goes with it. Every edit must match exactly once, or the script fails.
"""
import argparse
import sys

HOLD = """    // Frame 2 waits on the bus until the ring is empty
    coef_hold[coef_index(2, 0)] = NEVER;
"""
EMPTY = """    expect_register(REG_RING, 32'h0007_07FF, 32'h0, "RING after the last line of frame 1");
    coef_hold[coef_index(2, 0)] = 0;
"""


def edit(text, old, new, what):
    count = text.count(old)
    if count != 1:
        sys.exit(f"bench_variant: {what} found {count} times, expected once")
    print(f"bench_variant: {what}")
    return text.replace(old, new)


parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("bench")
parser.add_argument("--line-clocks", type=int, required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

with open(args.bench) as handle:
    text = handle.read()
text = edit(text, "localparam int LINE_CLOCKS = 387;", f"localparam int LINE_CLOCKS = {args.line_clocks};",
            f"lines every {args.line_clocks} clocks instead of 387")
text = edit(text, HOLD, "", "the workload's source runs on into frame 2")
text = edit(text, EMPTY, "", "no check of an empty ring after frame 1")
with open(args.out, "w") as handle:
    handle.write(text)
print(f"bench_variant: wrote {args.out}")
