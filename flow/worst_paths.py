#!/usr/bin/env python3
"""Worst setup and hold path of each mode and corner of sign-off runs, as a reStructuredText table.

Each argument is NAME=RUN, a sign-off run folder whose timing/MODE/CORNER/ holds setup.rpt and
hold.rpt. Fails on a run without them or a report without a slack.
"""
import argparse
import re
import sys
from pathlib import Path


def worst(report):
    best = None
    start = end = None
    for line in report.read_text().splitlines():
        if line.startswith("Startpoint:"):
            start = line.split()[1]
        elif line.startswith("Endpoint:"):
            end = line.split()[1]
        match = re.match(r"\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)", line)
        if match:
            slack = float(match.group(1))
            if best is None or slack < best[0]:
                best = (slack, start, end)
    if best is None:
        sys.exit(f"worst_paths: FAIL no slack in {report}")
    return best


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="+", help="NAME=RUN")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    rows = []
    for item in args.runs:
        name, path = item.split("=", 1)
        timing = Path(path) / "timing"
        if not timing.is_dir():
            sys.exit(f"worst_paths: FAIL {timing} is missing")
        for mode in sorted(p.name for p in timing.iterdir() if p.is_dir()):
            for corner in sorted(p.name for p in (timing / mode).iterdir() if p.is_dir()):
                for kind in ("setup", "hold"):
                    report = timing / mode / corner / f"{kind}.rpt"
                    if not report.is_file():
                        sys.exit(f"worst_paths: FAIL {report} is missing")
                    slack, start, end = worst(report)
                    rows.append([name, mode, corner.split("_")[0], kind, f"{slack:+.3f}",
                                 f"``{start}`` to ``{end}``"])
        print(f"worst_paths: {name}: {path}")
    header = ["run", "mode", "corner", "check", "slack ns", "worst path"]
    widths = [max(len(r[i]) for r in rows + [header]) for i in range(len(header))]
    rule = " ".join("=" * w for w in widths)
    lines = [rule, " ".join(h.ljust(w) for h, w in zip(header, widths)).rstrip(), rule]
    lines += [" ".join(c.ljust(w) for c, w in zip(r, widths)).rstrip() for r in rows]
    lines.append(rule)
    Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"worst_paths: wrote {args.out}")


if __name__ == "__main__":
    main()
