"""Floorplan and scan check of a placed slice."""

import argparse
import os
import re
import sys

from openroad import Design, Tech

NORTH_PREFIXES = ("pix_", "halo_", "coef_", "cfg_", "ctl_", "stat_", "scan_")
NORTH_PORTS = ("clk", "rst_n", "test_mode")
SOUTH_PREFIXES = ("code_",)
REGION_LIMIT = 0.60
TARGET_UTILIZATION = 0.52
CLOCK_OFFSET_UM = 5.0
SIGNAL_LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5")
SUPPLY_LAYERS = ("Metal1", "Metal4", "Metal5", "TopMetal1")
CHAINS = 4


class Findings:
    def __init__(self):
        self.lines = []
        self.failed = 0

    def ok(self, text):
        self.lines.append("ok    " + text)
        print("check_floorplan: ok    " + text, flush=True)

    def fail(self, text):
        self.failed += 1
        self.lines.append("FAIL  " + text)
        print("check_floorplan: FAIL  " + text, flush=True)

    def note(self, text):
        self.lines.append("      " + text)
        print("check_floorplan:       " + text, flush=True)


def read_config(path):
    """The exported settings of an ORFS config.mk, with $(NAME) expanded where known."""
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*export\s+(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
            if match:
                value = re.sub(r"\$\((\w+)\)", lambda m: settings.get(m.group(1), m.group(0)), match.group(2))
                settings[match.group(1)] = value
    return settings


def plain(name):
    return name.replace("\\", "")


def box_of(rect):
    return (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())


def overlap(a, b):
    return max(0, min(a[2], b[2]) - max(a[0], b[0])) * max(0, min(a[3], b[3]) - max(a[1], b[1]))


def inside(point, box):
    return box[0] <= point[0] < box[2] and box[1] <= point[1] < box[3]


def load(def_path, platform):
    tech = Tech()
    for lef in ("sg13g2_tech.lef", "sg13g2_stdcell.lef", "RM_IHPSG13_1P_256x64_c2_bm_bist.lef"):
        path = os.path.join(platform, "lef", lef)
        if not os.path.exists(path):
            raise SystemExit("check_floorplan: missing " + path)
        tech.readLef(path)
    design = Design(tech)
    design.readDef(def_path)
    block = design.getBlock()
    if block is None or not block.getInsts():
        raise SystemExit("check_floorplan: no placed design in " + def_path)
    # The block lives only as long as its design and technology
    return tech, design, block


def check_settings(settings, findings):
    layers = (settings.get("MIN_ROUTING_LAYER"), settings.get("MAX_ROUTING_LAYER"))
    if layers[1] != "Metal5" or layers[0] not in SIGNAL_LAYERS:
        findings.fail("signal routing layers are %s to %s, not within Metal1 to Metal5" % layers)
    else:
        findings.ok("signal routing layers %s to %s" % layers)


def check_geometry(block, settings, findings):
    """Macro places and orientations, halos, and the regions they leave; returns the regions."""
    unit = block.getDbUnitsPerMicron()
    halo_x, halo_y = (round(float(v) * unit) for v in settings["MACRO_PLACE_HALO"].split())
    die = box_of(block.getDieArea())
    core = box_of(block.getCoreArea())
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    if len(macros) != 4:
        findings.fail("expected 4 SRAMs, found %d" % len(macros))
        return None

    middle_y = (die[1] + die[3]) / 2
    middle_x = (die[0] + die[2]) / 2
    banks = {}
    for inst in macros:
        match = re.search(r"bank[^0-9]*([0-9]+)", plain(inst.getName()))
        if not match:
            findings.fail("no bank number in " + plain(inst.getName()))
            continue
        box = box_of(inst.getBBox())
        upper = box[1] > middle_y
        west = box[2] < middle_x
        banks[int(match.group(1))] = (inst, box, upper, west)
        wanted = "R0" if upper else "MX"
        if inst.getOrient() != wanted:
            findings.fail("bank %s is %s, the %s row needs %s so that its pins face the channel"
                          % (match.group(1), inst.getOrient(), "upper" if upper else "lower", wanted))
        else:
            findings.ok("bank %s %s %s, %s" % (match.group(1), "west" if west else "east",
                                             "upper" if upper else "lower", inst.getOrient()))
        if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "FIXED", "COVER"):
            findings.fail("bank %s is not fixed (%s)" % (match.group(1), inst.getPlacementStatus()))
    if sorted(banks) != [0, 1, 2, 3]:
        findings.fail("banks found: %s" % sorted(banks))
        return None
    if banks[0][3] == banks[1][3] or banks[2][3] == banks[3][3] or banks[0][3] != banks[2][3]:
        findings.fail("the bank pairs {0,1} and {2,3} are not split between west and east as planned")
    else:
        findings.ok("bank pairs split: banks 0 and 2 in one column, 1 and 3 in the other")

    # Halos: no cell within a macro's halo
    keepouts = [(b[0] - halo_x, b[1] - halo_y, b[2] + halo_x, b[3] + halo_y) for _, b, _, _ in banks.values()]
    intruders = [plain(inst.getName()) for inst in block.getInsts()
                 if not inst.getMaster().isBlock() and any(overlap(box_of(inst.getBBox()), k) for k in keepouts)]
    if intruders:
        findings.fail("%d cells inside a macro halo, such as %s" % (len(intruders), intruders[0]))
    else:
        findings.ok("no cell inside the %.1f x %.1f um halos" % (halo_x / unit, halo_y / unit))

    # Regions that the macros and halos leave
    west_right = max(b[2] for _, b, _, w in banks.values() if w) + halo_x
    east_left = min(b[0] for _, b, _, w in banks.values() if not w) - halo_x
    channel_bottom = max(b[3] for _, b, u, _ in banks.values() if not u) + halo_y
    channel_top = min(b[1] for _, b, u, _ in banks.values() if u) - halo_y
    regions = {
        "centre column": (west_right, core[1], east_left, core[3]),
        "west channel": (core[0], channel_bottom, west_right, channel_top),
        "east channel": (east_left, channel_bottom, core[2], channel_top),
    }
    free = sum((r[2] - r[0]) * (r[3] - r[1]) for r in regions.values())
    clipped = [(max(k[0], core[0]), max(k[1], core[1]), min(k[2], core[2]), min(k[3], core[3])) for k in keepouts]
    other = (core[2] - core[0]) * (core[3] - core[1]) - sum((k[2] - k[0]) * (k[3] - k[1]) for k in clipped)
    if abs(other - free) > unit * unit:
        findings.fail("the three regions cover %.0f um2, but the macros leave %.0f um2 free"
                      % (free / unit ** 2, other / unit ** 2))
    findings.note("centre column %.1f um wide, channels %.1f um high"
                  % ((east_left - west_right) / unit, (channel_top - channel_bottom) / unit))
    return {"banks": banks, "regions": regions, "free": other, "unit": unit, "die": die}


def check_utilization(block, geometry, findings, frozen):
    unit = geometry["unit"]
    area = {name: 0 for name in geometry["regions"]}
    total = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getName().startswith("sg13g2_fill") or master.getName().startswith("sg13g2_decap"):
            continue
        size = master.getWidth() * master.getHeight()
        total += size
        box = box_of(inst.getBBox())
        centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        for name, region in geometry["regions"].items():
            if inside(centre, region):
                area[name] += size
                break
    slice_util = total / geometry["free"]
    findings.note("cell area %.0f um2 in %.0f um2 free" % (total / unit ** 2, geometry["free"] / unit ** 2))
    if slice_util > REGION_LIMIT:
        findings.fail("slice utilization %.1f%% over %.0f%%" % (100 * slice_util, 100 * REGION_LIMIT))
    else:
        findings.ok("slice utilization %.1f%% (target %.0f%% at RTL freeze)" % (100 * slice_util, 100 * TARGET_UTILIZATION))
    if frozen and abs(slice_util - TARGET_UTILIZATION) > 0.03:
        findings.fail("slice utilization %.1f%% is not within 3 points of the target" % (100 * slice_util))
    for name, region in geometry["regions"].items():
        share = area[name] / ((region[2] - region[0]) * (region[3] - region[1]))
        text = "%s utilization %.1f%% (%.0f um2)" % (name, 100 * share, area[name] / unit ** 2)
        if share > REGION_LIMIT:
            findings.fail(text + ", over %.0f%%" % (100 * REGION_LIMIT))
        else:
            findings.ok(text)


def check_fences(block, geometry, findings):
    groups = {g.getName(): g for g in block.getGroups()}
    for side in ("west", "east"):
        name = "lanes_" + side
        region = block.findRegion(name)
        if region is None or name not in groups:
            findings.fail("no lane fence " + name)
            continue
        fence = box_of(region.getBoundaries()[0])
        channel = geometry["regions"][side + " channel"]
        if not (channel[0] <= fence[0] and fence[2] <= channel[2] and channel[1] <= fence[1] and fence[3] <= channel[3]):
            findings.fail("fence %s leaves its channel" % name)
        outside = [plain(i.getName()) for i in groups[name].getInsts()
                   if overlap(box_of(i.getBBox()), fence) < i.getMaster().getWidth() * i.getMaster().getHeight()]
        unit = geometry["unit"]
        members = groups[name].getInsts()
        used = sum(i.getMaster().getWidth() * i.getMaster().getHeight() for i in members)
        share = used / ((fence[2] - fence[0]) * (fence[3] - fence[1]))
        if outside:
            findings.fail("%d members of %s lie outside it, such as %s" % (len(outside), name, outside[0]))
        elif share > REGION_LIMIT:
            findings.fail("fence %s is %.1f%% full" % (name, 100 * share))
        else:
            findings.ok("fence %s: %d cells, %.1f%% full, %.0f x %.0f um"
                        % (name, len(members), 100 * share, (fence[2] - fence[0]) / unit, (fence[3] - fence[1]) / unit))


def check_capture(block, geometry, settings, findings):
    unit = geometry["unit"]
    limit = float(settings["SLICE_CAPTURE_DISTANCE"]) * unit
    worst = 0
    count = 0
    faults = []
    for number, (inst, _, _, _) in sorted(geometry["banks"].items()):
        for iterm in inst.getITerms():
            if not iterm.getMTerm().getName().startswith("A_DOUT"):
                continue
            net = iterm.getNet()
            loads = [i for i in net.getITerms() if i.isInputSignal()] if net is not None else []
            if len(loads) != 1:
                faults.append("bank %d %s loads %d pins, not its capture register alone"
                              % (number, iterm.getMTerm().getName(), len(loads)))
                continue
            pin = box_of(iterm.getBBox())
            cell = box_of(loads[0].getInst().getBBox())
            distance = (abs((pin[0] + pin[2]) / 2 - (cell[0] + cell[2]) / 2)
                        + abs((pin[1] + pin[3]) / 2 - (cell[1] + cell[3]) / 2))
            worst = max(worst, distance)
            count += 1
            if distance > limit:
                faults.append("%s lies %.1f um from its pin" % (plain(loads[0].getInst().getName()), distance / unit))
    text = "%d read-capture registers, the farthest %.1f um from its A_DOUT pin (limit %.0f um)" \
        % (count, worst / unit, limit / unit)
    if faults or count != 256:
        findings.fail(text + "; %d faults, such as %s" % (len(faults), "; ".join(faults[:3])))
    else:
        findings.ok(text)


def check_pins(block, geometry, findings):
    unit = geometry["unit"]
    die = geometry["die"]
    column = geometry["regions"]["centre column"]
    wrong = []
    for bterm in block.getBTerms():
        name = plain(bterm.getName())
        pins = bterm.getBPins()
        if bterm.getSigType() in ("POWER", "GROUND"):
            layers = {b.getTechLayer().getName() for p in pins for b in p.getBoxes()}
            if layers != {"TopMetal1"}:
                wrong.append("%s on %s, not TopMetal1" % (name, sorted(layers)))
            continue
        if not pins:
            wrong.append(name + " has no pin")
            continue
        boxes = [box_of(b) for b in pins[0].getBoxes()]
        layers = [b.getTechLayer().getName() for b in pins[0].getBoxes()]
        box = boxes[0]
        centre_x = (box[0] + box[2]) / 2
        if any(layer not in SIGNAL_LAYERS for layer in layers):
            wrong.append("%s on %s" % (name, layers))
        if name.startswith(SOUTH_PREFIXES):
            edge_ok = box[1] == die[1]
        elif name.startswith(NORTH_PREFIXES) or name in NORTH_PORTS:
            edge_ok = box[3] == die[3]
        else:
            wrong.append(name + " belongs to no edge")
            continue
        if not edge_ok:
            wrong.append(name + " on the wrong edge")
        elif not column[0] <= centre_x <= column[2]:
            wrong.append(name + " outside the centre column")
        if name == "clk" and abs(centre_x - (die[0] + die[2]) / 2) > CLOCK_OFFSET_UM * unit:
            wrong.append("clk %.1f um from the north edge's centre" % (abs(centre_x - (die[0] + die[2]) / 2) / unit))
    if wrong:
        findings.fail("%d pins misplaced: %s" % (len(wrong), "; ".join(wrong[:8])))
    else:
        findings.ok("%d signal pins on their edges over the centre column, clk at the north centre, supplies on TopMetal1"
                    % sum(1 for b in block.getBTerms() if b.getSigType() not in ("POWER", "GROUND")))


def sync_first_stages(flops):
    first = set()
    names = {plain(f.getName()): f for f in flops}
    for name, inst in names.items():
        scope = name[:name.rfind(".")] if "." in name else ""
        if "sync" not in scope.lower():
            continue
        net = inst.findITerm("D").getNet()
        inside_driver = False
        if net is not None:
            for iterm in net.getITerms():
                driver = iterm.getInst()
                if iterm.isOutputSignal() and driver.getMaster().isSequential() \
                        and plain(driver.getName()).startswith(scope + "."):
                    inside_driver = True
        if not inside_driver:
            first.add(name)
    return first


def repeater(master):
    """1 for an inverter, 0 for a buffer or delay cell, None for any other cell."""
    name = master.getName()
    if name.startswith("sg13g2_buf") or name.startswith("sg13g2_dlygate"):
        return 0
    if name.startswith("sg13g2_inv"):
        return 1
    return None


def downstream(net):
    """Scan data inputs and output ports that a net reaches through buffers and inverters, with
    the number of inversions on the way."""
    scan_inputs = []
    ports = []
    pending = [(net, 0)]
    while pending:
        current, parity = pending.pop()
        ports.extend((plain(b.getName()), parity) for b in current.getBTerms())
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            kind = repeater(iterm.getInst().getMaster())
            if iterm.getMTerm().getName() == "SCD":
                scan_inputs.append((iterm.getInst(), parity))
            elif kind is not None:
                following = [t.getNet() for t in iterm.getInst().getITerms()
                             if t.isOutputSignal() and t.getNet() is not None]
                pending.extend((n, parity ^ kind) for n in following)
    return scan_inputs, ports


def check_chains(block, findings):
    flops = [i for i in block.getInsts() if i.getMaster().getName().startswith("sg13g2_sdf")]
    plain_flops = [i for i in block.getInsts()
                   if i.getMaster().isSequential() and not i.getMaster().isBlock()
                   and i.getMaster().getName().startswith("sg13g2_df")]
    if plain_flops:
        findings.fail("%d flops were not scan-replaced, such as %s" % (len(plain_flops), plain(plain_flops[0].getName())))
    first_stages = sync_first_stages(flops)
    seen = set()
    lengths = []
    for chain in range(CHAINS):
        start = block.findBTerm("scan_in[%d]" % chain)
        out_name = "scan_out[%d]" % chain
        if start is None or start.getNet() is None or block.findBTerm(out_name) is None:
            findings.fail("chain %d has no ports" % chain)
            continue
        net = start.getNet()
        length = 0
        last = None
        reached = False
        while True:
            followers, ports = downstream(net)
            for name, parity in ports:
                if name == out_name:
                    reached = True
                    if parity:
                        findings.fail("chain %d reaches %s inverted" % (chain, out_name))
            if len(followers) > 1:
                findings.fail("chain %d forks after %s" % (chain, plain(net.getName())))
                break
            if not followers:
                break
            last, parity = followers[0]
            if parity:
                findings.fail("chain %d is inverted before %s" % (chain, plain(last.getName())))
            if last.getName() in seen:
                findings.fail("chain %d loops at %s" % (chain, plain(last.getName())))
                break
            seen.add(last.getName())
            length += 1
            net = last.findITerm("Q").getNet()
            if net is None:
                findings.fail("chain %d stops at %s, whose Q is open" % (chain, plain(last.getName())))
                break
        if not reached:
            findings.fail("chain %d does not reach %s" % (chain, out_name))
        if last is not None and plain(last.getName()) in first_stages:
            findings.fail("chain %d ends on the synchronizer first stage %s" % (chain, plain(last.getName())))
        lengths.append(length)
        findings.note("chain %d: %d flops" % (chain, length))
    if len(seen) != len(flops):
        findings.fail("%d of %d scan flops are on no chain" % (len(flops) - len(seen), len(flops)))
    elif lengths and max(lengths) - min(lengths) > 1:
        findings.fail("chain lengths %s are not balanced" % lengths)
    elif len(lengths) == CHAINS:
        findings.ok("%d chains of %s flops, all %d scan flops stitched, none ends on one of %d first stages"
                    % (CHAINS, "/".join(map(str, lengths)), len(flops), len(first_stages)))


def check_scan_enable(block, findings):
    port = block.findBTerm("scan_en")
    if port is None or port.getNet() is None:
        findings.fail("scan_en is not connected")
        return
    reached = 0
    inverted = 0
    worst_fanout = 0
    pending = [(port.getNet(), 0)]
    buffers = 0
    while pending:
        net, parity = pending.pop()
        loads = [i for i in net.getITerms() if i.isInputSignal()]
        worst_fanout = max(worst_fanout, len(loads))
        for iterm in loads:
            kind = repeater(iterm.getInst().getMaster())
            if iterm.getMTerm().getName() == "SCE":
                reached += 1
                inverted += parity
            elif kind is not None:
                buffers += 1
                pending.extend((t.getNet(), parity ^ kind) for t in iterm.getInst().getITerms()
                               if t.isOutputSignal() and t.getNet() is not None)
    if inverted:
        findings.fail("scan_en reaches %d SCE pins inverted" % inverted)
    total = sum(1 for i in block.getInsts() for t in i.getITerms() if t.getMTerm().getName() == "SCE")
    if reached != total:
        findings.fail("scan_en reaches %d of %d SCE pins" % (reached, total))
    elif worst_fanout > 8:
        findings.fail("scan_en tree has a net of fanout %d" % worst_fanout)
    else:
        findings.ok("scan_en reaches all %d SCE pins through %d buffers, fanout at most %d" % (total, buffers, worst_fanout))


def check_supply_layers(block, findings):
    used = set()
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for box in swire.getWires():
                layer = box.getTechLayer()
                if layer is not None and not box.isVia():
                    used.add(layer.getName())
    if not used:
        findings.fail("the supply nets have no wires")
    elif used - set(SUPPLY_LAYERS):
        findings.fail("supply wires on %s" % sorted(used - set(SUPPLY_LAYERS)))
    else:
        findings.ok("supply wires on %s" % ", ".join(sorted(used)))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--frozen", action="store_true", help="hold the slice to the 52%% target")
    args = parser.parse_args(sys.argv[1:])
    settings = read_config(args.config)
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2")

    findings = Findings()
    tech, design, block = load(args.def_path, platform)
    check_settings(settings, findings)
    geometry = check_geometry(block, settings, findings)
    if geometry is not None:
        check_utilization(block, geometry, findings, args.frozen)
        check_fences(block, geometry, findings)
        check_capture(block, geometry, settings, findings)
        check_pins(block, geometry, findings)
    check_chains(block, findings)
    check_scan_enable(block, findings)
    check_supply_layers(block, findings)

    verdict = "FAIL" if findings.failed else "PASS"
    with open(args.report, "w") as handle:
        handle.write("floorplan check of %s: %s\n" % (args.def_path, verdict))
        handle.write("\n".join(findings.lines) + "\n")
    print("check_floorplan: %s, %d failed" % (verdict, findings.failed), flush=True)
    sys.exit(1 if findings.failed else 0)


main()
