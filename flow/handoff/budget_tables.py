#!/usr/bin/env python3
"""Port budget tables of a level, from the hand-off constraints and the slack of the routed layouts."""

import argparse
import re
import sys
import textwrap
from pathlib import Path

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--level", required=True)
parser.add_argument("--grade", required=True, help="speed grade, as the hand-off files name it")
parser.add_argument("--work", required=True, help="folder with the delays and slack of every level")
parser.add_argument("--handoff", required=True, help="folder with the hand-off constraints")
parser.add_argument("--modes", nargs="+", required=True)
parser.add_argument("--corners", nargs="+", required=True)
parser.add_argument("--sources", nargs="+", required=True, help="the level's constraints, one a mode")
parser.add_argument("--parent", help="the level that places this one, for the slack in each placement")
parser.add_argument("--out", required=True)
args = parser.parse_args()


def fail(message):
    print(f"budgets: FAIL, {message}")
    sys.exit(1)


def read_delays(level, mode, corner):
    path = Path(args.work) / level / f"{level}_{args.grade}_{mode}_{corner}.delays"
    if not path.exists():
        fail(f"missing {path}")
    means = {}
    for line in path.read_text().splitlines():
        words = line.split(" ", 3)
        if words[0] == "mean":
            means[words[1]] = float(words[2])
    return means


def read_slack(level, mode, corner):
    path = Path(args.work) / level / f"{level}_{args.grade}_{mode}_{corner}.slack"
    if not path.exists():
        fail(f"missing {path}")
    lines = path.read_text().splitlines()
    header = lines[0].split("\t")
    rows = [dict(zip(header, line.split("\t"))) for line in lines[1:] if line]
    if not rows:
        fail(f"no rows in {path}")
    return rows


def handoff_sdc(mode):
    return Path(args.handoff) / args.level / f"{args.level}_{args.grade}_{mode}_{args.corners[0]}.sdc"


def periods(mode):
    text = handoff_sdc(mode).read_text()
    return {name: float(period) for name, period in re.findall(r"create_clock -name (\S+) -period (\S+)", text)}


def port_exceptions(mode):
    text = handoff_sdc(mode).read_text()
    return [line for line in text.splitlines()
            if re.match(r"(set_max_delay|set_min_delay|set_false_path|set_multicycle_path)\b", line)
            and "get_ports" in line]


def compress(patterns):
    """Write runs of bits of one bus as base[low:high]."""
    bits = {}
    order = []
    for name in patterns.split():
        match = re.fullmatch(r"(.+)\[(\d+)\]", name)
        if match:
            base = match.group(1)
            if base not in bits:
                bits[base] = []
                order.append(("bus", base))
            bits[base].append(int(match.group(2)))
        else:
            order.append(("name", name))
    words = []
    for kind, name in order:
        if kind == "name":
            words.append(name)
            continue
        indices = sorted(bits[name])
        start = previous = indices[0]
        for index in indices[1:] + [None]:
            if index is not None and index == previous + 1:
                previous = index
                continue
            words.append(f"{name}[{start}]" if start == previous else f"{name}[{start}:{previous}]")
            if index is not None:
                start = previous = index
    return " ".join(words)


def slack_text(value, corner=None):
    if value is None:
        return "none"
    text = f"{value:+.3f}"
    return f"{text} {corner}" if corner else text


def worst(values):
    """Least slack and its corner, from (slack, corner) pairs; None where no path was timed."""
    timed = [(slack, corner) for slack, corner in values if slack is not None]
    return min(timed) if timed else (None, None)


def number(text):
    return None if text in ("INF", "-inf", "inf", "") else float(text)


def groups(level, owner, mode):
    """Budget rows of one owner in one mode: the delays of each port group, merged over -min and
    -max, with the worst slack over the corners."""
    found = {}
    for corner in args.corners:
        for row in read_slack(level, mode, corner):
            if row["owner"] != owner:
                continue
            key = (row["kind"], row["clock"], row["patterns"])
            group = found.setdefault(key, {"min": None, "max": None, "count": int(row["count"]),
                                           "setup": [], "hold": []})
            budget = float(row["budget"])
            if row["min_max"] in ("min", "both"):
                group["min"] = budget
                group["hold"].append((number(row["hold"]), corner))
            if row["min_max"] in ("max", "both"):
                group["max"] = budget
                group["setup"].append((number(row["setup"]), corner))
    return found


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += [" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return "\n".join(lines)


def paragraph(text):
    return textwrap.fill(text, width=100)


def budget_rows(found, period_of):
    rows = []
    for (kind, clock, patterns), group in found.items():
        low = "-" if group["min"] is None else f"{group['min']:.3f}"
        high = "-" if group["max"] is None else f"{group['max']:.3f}"
        if group["max"] is None:
            edge = "-"
        elif kind == "input":
            edge = f"arrives by {group['max']:.3f}"
        else:
            edge = f"leaves by {period_of[clock] - group['max']:.3f}"
        setup = slack_text(*worst(group["setup"])) if group["setup"] else "-"
        hold = slack_text(*worst(group["hold"])) if group["hold"] else "-"
        rows.append([compress(patterns), kind, clock, low, high, edge, setup, hold])
    return rows


level = args.level
title = f"{level} port budgets, {args.grade} MHz grade"
out = [title, "=" * len(title), ""]
sources = dict(zip(args.modes, args.sources))
out.append(paragraph(
    f"The budgets are those of the constraints of {level} ({', '.join(args.sources)}). Each counts "
    f"from the mean arrival of its clock at the registers of {level}, which is given below for each "
    f"mode and corner. The hand-off constraints of a corner state the same budgets against the "
    f"clock's edge at its port, so an input delay there is the budget plus the mean and an output "
    f"delay the budget less the mean. An output that leaves by t ns is one whose output delay is "
    f"the period less t."))
out.append("")
out.append(paragraph(
    f"Slack is that of the routed layout against the hand-off constraints, with the parasitics of "
    f"each corner. The tables give the least slack over the corners and the corner where it "
    f"falls. A slack of none means that no timed path starts or ends at those ports, because they are "
    f"held by case analysis in that mode or reach no register."))
out.append("")

heading = "Mean clock arrival"
out += [heading, "-" * len(heading), ""]
mean_rows = []
for mode in args.modes:
    by_corner = {corner: read_delays(level, mode, corner) for corner in args.corners}
    period_of = periods(mode)
    for clock in by_corner[args.corners[0]]:
        mean_rows.append([mode, clock, f"{period_of[clock]:.2f}"]
                         + [f"{by_corner[corner][clock]:.3f}" for corner in args.corners])
out.append(table(["mode", "clock", "period (ns)"] + [f"{corner} (ns)" for corner in args.corners], mean_rows))
out.append("")

for mode in args.modes:
    heading = f"Mode {mode}, as {level} was closed" if args.parent else f"Mode {mode}"
    out += [heading, "-" * len(heading), ""]
    found = groups(level, level, mode)
    if not found:
        fail(f"no budget rows of {level} in mode {mode}")
    out.append(paragraph(f"Budgets of {sources[mode]}, in ns, with the slack of the routed {level} alone."))
    out.append("")
    out.append(table(["ports", "kind", "clock", "min", "max", "budget", "setup slack", "hold slack"],
                     budget_rows(found, periods(mode))))
    out.append("")
    exceptions = port_exceptions(mode)
    if exceptions:
        out.append("Bounds and exceptions on ports, as the hand-off constraints write them:")
        out.append("")
        out.append("::")
        out.append("")
        out += [f"  {line}" for line in exceptions]
        out.append("")

    if not args.parent:
        continue
    heading = f"Mode {mode}, in each placement"
    out += [heading, "-" * len(heading), ""]
    placements = sorted({row["owner"] for row in read_slack(args.parent, mode, args.corners[0])
                         if row["owner"] != args.parent})
    if not placements:
        fail(f"no placement of {level} in the slack of {args.parent}")
    out.append(paragraph(
        f"Setup and hold slack in ns at the pins of each placement of {level} in the routed "
        f"{args.parent}, timed with the timing views of {level} against the hand-off constraints of "
        f"{args.parent}, least over the corners."))
    out.append("")
    by_placement = {placement: groups(args.parent, placement, mode) for placement in placements}
    rows = []
    for key in found:
        kind, clock, patterns = key
        row = [compress(patterns), kind]
        for placement in placements:
            group = by_placement[placement].get(key)
            if group is None:
                fail(f"{placement} has no pins for {patterns} in mode {mode}")
            setup = slack_text(worst(group["setup"])[0]) if group["setup"] else "-"
            hold = slack_text(worst(group["hold"])[0]) if group["hold"] else "-"
            row.append(f"{setup} / {hold}")
        rows.append(row)
    out.append(table(["ports", "kind"] + placements, rows))
    out.append("")

Path(args.out).parent.mkdir(parents=True, exist_ok=True)
Path(args.out).write_text("\n".join(out).rstrip() + "\n")
print(f"budgets: {level} written to {args.out}")
