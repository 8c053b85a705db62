#!/usr/bin/env python3
"""Timing view from a timing model, with each port's arcs moved to the netlist's slack."""

import argparse
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("model", help="the model as the router wrote it")
parser.add_argument("--model-slack", required=True, help="port slack of the model in a wrapper")
parser.add_argument("--netlist-slack", required=True, help="port slack of the netlist with its parasitics")
parser.add_argument("--sdc", required=True, help="the hand-off constraints that both were timed with")
parser.add_argument("--floor", type=float, default=0.001, help="ns of optimism left as written")
parser.add_argument("--out", required=True, help="the view")
parser.add_argument("--log", required=True, help="table of the arcs moved")
args = parser.parse_args()


def read_slack(path):
    table = {}
    for line in Path(path).read_text().splitlines():
        port, direction, setup, hold = line.split("\t")
        table[port] = (direction, setup, hold)
    return table


def pattern_regex(pattern):
    return re.compile("".join(".*" if c == "*" else "." if c == "?" else re.escape(c) for c in pattern) + "$")


# Ports that the check only holds to being timed: clocks, and ports under an exception
def untouched_ports(sdc, ports):
    text = Path(sdc).read_text().replace("\\\n", " ")
    patterns = []
    for line in text.splitlines():
        if not re.match(r"\s*(create_clock|set_max_delay|set_min_delay|set_false_path|set_multicycle_path)\s", line):
            continue
        for braced, bare in re.findall(r"\[get_ports (?:\{([^}]*)\}|([^\s\[\]{}]+))\]", line):
            patterns += (braced or bare).split()
    regexes = [pattern_regex(pattern) for pattern in patterns]
    return {port for port in ports if any(regex.match(port) for regex in regexes)}


model = read_slack(args.model_slack)
netlist = read_slack(args.netlist_slack)
missing = sorted(set(netlist) - set(model))
if missing:
    sys.exit(f"correct_view: ports of the netlist missing from the model: {' '.join(missing[:5])}")
skipped = untouched_ports(args.sdc, netlist)

# Optimism of the model at each port and side, as model slack less netlist slack
shifts = {}
for port, (direction, setup, hold) in sorted(netlist.items()):
    if port in skipped:
        continue
    for side, expected, actual in (("setup", setup, model[port][1]), ("hold", hold, model[port][2])):
        if "INF" in (expected, actual):
            continue
        optimism = float(actual) - float(expected)
        if optimism > args.floor:
            shifts[(port, side)] = (direction, float(actual), float(expected), optimism)

# Split the model into its groups, each with its header, first and last line and parent
lines = Path(args.model).read_text().splitlines(keepends=True)
groups = []
stack = []
for number, line in enumerate(lines):
    text = line.strip()
    if text.endswith("{"):
        groups.append({"header": text[:-1].strip(), "first": number, "last": None,
                       "parent": stack[-1] if stack else None, "attributes": {}, "children": []})
        if stack:
            groups[stack[-1]]["children"].append(len(groups) - 1)
        stack.append(len(groups) - 1)
    elif text == "}":
        groups[stack.pop()]["last"] = number
    elif stack:
        attribute = re.match(r"(\w+)\s*:\s*\"?([^\";]*)\"?\s*;", text)
        if attribute:
            groups[stack[-1]]["attributes"][attribute.group(1)] = attribute.group(2)


def pin_of(index):
    while index is not None:
        name = re.match(r'pin\s*\(\s*"?([^")]+)"?\s*\)', groups[index]["header"])
        if name:
            return name.group(1)
        index = groups[index]["parent"]
    return None


# Tables that carry each side of a port's slack
# An input's setup and recovery checks take the setup optimism and its hold and removal checks the
# hold optimism. An output's late delays take the setup optimism, its early ones (those with an
# sdf_cond) the hold optimism, with the sign that lowers the slack.
def tables_for(timing, direction, side):
    kind = timing["attributes"].get("timing_type", "combinational")
    if direction == "input":
        wanted = ("setup_", "recovery_") if side == "setup" else ("hold_", "removal_")
        if kind.startswith(wanted):
            return ("rise_constraint", "fall_constraint"), 1.0
        return (), 0.0
    if kind in ("rising_edge", "falling_edge", "combinational", "combinational_rise", "combinational_fall"):
        early = "sdf_cond" in timing["attributes"]
        if side == "setup" and not early:
            return ("cell_rise", "cell_fall"), 1.0
        if side == "hold" and early:
            return ("cell_rise", "cell_fall"), -1.0
    return (), 0.0


def moved(line, amount):
    def number(match):
        text = f"{float(match.group(0)) + amount:.5f}".rstrip("0").rstrip(".")
        return "0" if text == "-0" else text
    head, quote, rest = line.partition('"')
    if not quote:
        return line
    return head + quote + re.sub(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?", number, rest)


changed = {}
arcs = {}
for index, group in enumerate(groups):
    if not group["header"].startswith("timing"):
        continue
    pin = pin_of(index)
    for side in ("setup", "hold"):
        if (pin, side) not in shifts:
            continue
        direction, _, _, optimism = shifts[(pin, side)]
        names, sign = tables_for(group, direction, side)
        for child in group["children"]:
            table = groups[child]
            if table["header"].split("(")[0].strip() not in names:
                continue
            inside = False
            for number in range(table["first"] + 1, table["last"]):
                if "values" in lines[number]:
                    inside = True
                if inside:
                    changed[number] = moved(changed.get(number, lines[number]), sign * optimism)
                if inside and ");" in lines[number]:
                    inside = False
            arcs[(pin, side)] = arcs.get((pin, side), 0) + 1

unplaced = sorted(set(shifts) - set(arcs))
if unplaced:
    sys.exit("correct_view: no arc to move for " + ", ".join(f"{side} of {port}" for port, side in unplaced))

# Write the view with a note of the moves after the library's first line
output = []
note = (f"  /* Port arcs moved by the slack that each lacked against the netlist with its parasitics under\n"
        f"     the hand-off constraints: {len(shifts)} port slacks, the largest by "
        + (f"{max(shift[3] for shift in shifts.values()):.4f} ns" if shifts else "0 ns") + ". */\n")
for number, line in enumerate(lines):
    output.append(changed.get(number, line))
    if note and re.match(r"\s*library\s*\(", line):
        output.append(note)
        note = ""
Path(args.out).write_text("".join(output))

with open(args.log, "w") as log:
    log.write("port\tside\tmodel\tnetlist\tmoved\n")
    for (port, side), (_, actual, expected, optimism) in sorted(shifts.items(), key=lambda item: -item[1][3]):
        log.write(f"{port}\t{side}\t{actual:.6f}\t{expected:.6f}\t{optimism:.6f}\n")

largest = max(shifts.items(), key=lambda item: item[1][3], default=None)
summary = f"{len(shifts)} port slacks moved"
if largest:
    summary += f", largest {largest[1][3]:.4f} ns ({largest[0][1]} {largest[0][0]})"
library = re.search(r"^\s*library\s*\(\s*(\S+?)\s*\)", "".join(lines), re.M)
print(f"handoff: {library.group(1) if library else args.out}: {summary}, {len(skipped)} clock and exception ports"
      " left as written")
