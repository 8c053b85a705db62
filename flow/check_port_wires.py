"""Port wire check of a placed or routed level."""

import argparse
import fnmatch
import math
import os
import sys

from openroad import Design, Tech

# Bound on the port net
# A view is characterized with its pins at the first cells, so a wire between a pin and its first
# cell shows up only as a difference between views. The bound is the length over which an
# sg13g2_buf_2 driving 10 fF changes the delay by 0.015 ns (Elmore delay of a driver resistance and
# a distributed wire). The drive resistance is the slope of cell_rise of sg13g2_buf_2 in the slow
# Liberty between loads of 1 fF and 46.8 fF at an input slew of 0.097 ns, (0.2380 - 0.1285) ns over
# 0.0458 pF, the larger of rise and fall. The wire is the flow's signal estimate in setRC.tcl.
DRIVE_KOHM = 2.392
WIRE_KOHM_PER_UM = 2.07259e-3
WIRE_PF_PER_UM = 1.73072e-4
LOAD_PF = 0.010
VIEW_DIFFERENCE_NS = 0.015

# Bound on the register behind port buffers
# The wire behind a port buffer lies inside the view, so it needs no correction; the bound only
# keeps the first register at its pin, as the distance of its pin from the port's pin. 100 um
# leaves room for three columns of scan registers (16.8 um each) beside a row of pins. The routed
# wire through the port buffer and any hold buffers that repair put behind it is reported too,
# but not judged, since it lies inside the view.
CELL_BOUND_UM = 100.0

# Ports with their own rule
# Clock pins meet the clock tree, whose insertion delay the view carries as latency. The reset and
# test controls (rst_n, presetn, scan_en, test_mode) fan out to hundreds of cells and are judged by
# their own timing bounds, and the scan ports are timed at the shift clock. Their wires are listed
# but not judged, and so are inputs that load no cell. An output without a driver fails.
CLOCK_PORTS = ("clk", "pclk")
OWN_RULE_PORTS = ("rst_n", "presetn", "scan_en", "test_mode", "scan_in*", "scan_out*")

REPEATER_PREFIXES = ("sg13g2_buf_", "sg13g2_dlygate", "sg13g2_inv_", "sg13g2_clkbuf_")


def port_bound_um():
    driver = DRIVE_KOHM * WIRE_PF_PER_UM + WIRE_KOHM_PER_UM * LOAD_PF
    wire = WIRE_KOHM_PER_UM * WIRE_PF_PER_UM / 2.0
    return (-driver + math.sqrt(driver * driver + 4.0 * wire * VIEW_DIFFERENCE_NS)) / (2.0 * wire)


def say(text):
    print("check_port_wires: " + text, flush=True)


def load(def_path, lefs):
    tech = Tech()
    for path in lefs:
        if not os.path.exists(path):
            raise SystemExit("check_port_wires: FAIL, missing " + path)
        tech.readLef(path)
    if not os.path.exists(def_path):
        raise SystemExit("check_port_wires: FAIL, missing " + def_path)
    design = Design(tech)
    design.readDef(def_path)
    block = design.getBlock()
    if block is None or not block.getInsts() or not block.getBTerms():
        raise SystemExit("check_port_wires: FAIL, no placed design in " + def_path)
    return tech, design, block


def is_repeater(inst):
    master = inst.getMaster()
    if not master.getName().startswith(REPEATER_PREFIXES):
        return False
    signals = [mterm for mterm in master.getMTerms() if mterm.getSigType() == "SIGNAL"]
    return len(signals) == 2


def signal_iterms(net):
    """Pins of cells on a net, without antenna diodes, fill and power."""
    found = []
    for iterm in net.getITerms():
        if iterm.getSigType() != "SIGNAL":
            continue
        if not iterm.isInputSignal() and not iterm.isOutputSignal():
            continue
        inst = iterm.getInst()
        if inst.getMaster().getType() != "BLOCK" and not any(other.isOutputSignal() for other in inst.getITerms()):
            continue
        found.append(iterm)
    return found


def position(iterm):
    ok, x, y = iterm.getAvgXY()
    if not ok:
        box = iterm.getInst().getBBox()
        x, y = (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2
    return x, y


def hop(net, start, iterm, unit):
    """Wire from a point to a pin: the routed length of the net where it has wires, else Manhattan."""
    wire = net.getWire()
    if wire is not None and wire.getLength() > 0:
        return wire.getLength() / unit, "routed"
    x, y = position(iterm)
    return (abs(x - start[0]) + abs(y - start[1])) / unit, "manhattan"


def follow(net, start, unit, upstream, depth=0):
    """The first cells behind a port net, through repeaters: (distance, cell, pin, kind) for each."""
    found = []
    for iterm in signal_iterms(net):
        if upstream != iterm.isOutputSignal():
            continue
        distance, kind = hop(net, start, iterm, unit)
        inst = iterm.getInst()
        if depth < 16 and is_repeater(inst):
            other = [term for term in inst.getITerms()
                     if term.getSigType() == "SIGNAL" and term.isOutputSignal() != iterm.isOutputSignal()]
            if other and other[0].getNet() is not None:
                for behind, cell, pin, _, place in follow(other[0].getNet(), position(other[0]), unit, upstream,
                                                          depth + 1):
                    found.append((distance + behind, cell, pin, kind, place))
                continue
        found.append((distance, inst.getName(), iterm.getMTerm().getName(), kind, position(iterm)))
    return found


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first, then cells and macros")
    parser.add_argument("--report", required=True)
    parser.add_argument("--list", type=int, default=10, help="longest wires to list")
    args = parser.parse_args()

    tech, design, block = load(args.def_path, args.lef)
    unit = block.getDbUnitsPerMicron()
    port_bound = port_bound_um()
    say("%s: %d ports, %d cells" % (args.def_path, len(block.getBTerms()), len(block.getInsts())))
    say("bounds: port net %.1f um (%.3f ns behind sg13g2_buf_2 with %.0f fF), first cell %.0f um"
        % (port_bound, VIEW_DIFFERENCE_NS, LOAD_PF * 1000, CELL_BOUND_UM))

    # Measure every signal port
    rows = []
    for bterm in block.getBTerms():
        name = bterm.getName()
        net = bterm.getNet()
        if bterm.getSigType() in ("POWER", "GROUND") or net is None:
            continue
        box = bterm.getBBox()
        start = ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)
        upstream = bterm.getIoType() == "OUTPUT"
        first = []
        for iterm in signal_iterms(net):
            if upstream == iterm.isOutputSignal():
                first.append(hop(net, start, iterm, unit) + (iterm.getInst().getName(),))
        cells = follow(net, start, unit, upstream)
        cells = [entry[:4] + ((abs(entry[4][0] - start[0]) + abs(entry[4][1] - start[1])) / unit,) for entry in cells]
        if matches(name, CLOCK_PORTS):
            rule = "clock"
        elif matches(name, OWN_RULE_PORTS):
            rule = "own"
        else:
            rule = "judged"
        port_wire = max((entry[0] for entry in first), default=None)
        cell = max(cells, key=lambda entry: entry[4], default=None)
        if cell is None and not upstream:
            rule = "unused"
        rows.append((name, rule, port_wire, first, cell, len(cells)))

    # Judge the ports
    failed = []
    unconnected = []
    for name, rule, port_wire, first, cell, count in rows:
        if rule != "judged":
            continue
        if port_wire is None or cell is None:
            unconnected.append(name)
            continue
        if port_wire > port_bound:
            failed.append("%s port net %.1f um to %s" % (name, port_wire, max(first)[2]))
        if cell[4] > CELL_BOUND_UM:
            failed.append("%s first cell %.1f um from the pin, %s/%s" % (name, cell[4], cell[1], cell[2]))

    # Report the longest wires
    judged = [row for row in rows if row[1] == "judged" and row[2] is not None and row[4] is not None]
    lines = []
    lines.append("%-28s %-7s %10s %10s %10s  %s" % ("port", "rule", "net um", "cell um", "wire um",
                                                    "first cell (pin), cells behind"))
    for name, rule, port_wire, first, cell, count in sorted(rows, key=lambda row: -(row[4][4] if row[4] else 0)):
        if cell is None:
            lines.append("%-28s %-7s %10s %10s %10s  unconnected" % (name, rule, "-", "-", "-"))
            continue
        lines.append("%-28s %-7s %10.1f %10.1f %10.1f  %s (%s), %d, %s" % (name, rule, port_wire, cell[4], cell[0],
                                                                         cell[1], cell[2], count, cell[3]))
    for label, pick in (("port net", lambda row: row[2]), ("first cell distance", lambda row: row[4][4]),
                        ("wire to the first cell (not judged)", lambda row: row[4][0])):
        ordered = sorted(judged, key=lambda row: -pick(row))
        say("longest %s:" % label)
        for row in ordered[:args.list]:
            say("  %-28s %8.1f um  %s" % (row[0], pick(row), row[4][1]))
    for name, rule, port_wire, first, cell, count in rows:
        if rule != "judged" and cell is not None:
            say("%-5s %-22s net %.1f um, %d first cells, farthest %.1f um (not judged)"
                % (rule, name, port_wire, count, cell[4]))
    for name in [row[0] for row in rows if row[1] == "unused"]:
        say("note  input %s loads no cell (not judged)" % name)
    for name in unconnected:
        say("FAIL  %s has no cell on its net" % name)
    for text in failed:
        say("FAIL  " + text)

    total = len(failed) + len(unconnected)
    verdict = "PASS, %d ports judged, 0 over the bounds" % len(judged) if not total else \
        "FAIL, %d of %d ports judged, %d over the bounds" % (len(judged), len(judged) + len(unconnected), total)
    with open(args.report, "w") as handle:
        handle.write("port wire check of %s: %s\n" % (args.def_path, verdict))
        handle.write("bounds: port net %.1f um, first cell %.0f um\n" % (port_bound, CELL_BOUND_UM))
        handle.write("\n".join("FAIL  " + text for text in failed) + ("\n" if failed else ""))
        handle.write("\n".join(lines) + "\n")
    say(verdict)
    sys.exit(1 if total else 0)


if __name__ == "__main__":
    main()
