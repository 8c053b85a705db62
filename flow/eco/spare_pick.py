#!/usr/bin/env python3
"""Choice of spare cells for a metal-only ECO, by distance"""

import argparse
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent.parent / "tests"))
import netlist  # noqa: E402

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)")
ROUNDS = 20
EXISTING_WEIGHT = 5


def fail(message):
    sys.exit(f"spare_pick: {message}")


def read_places(def_path):
    """Lower-left corner and master of every placed cell, in um."""
    places = {}
    units = 1000.0
    inside = False
    for line in open(def_path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside:
            match = COMPONENT.match(line)
            if match:
                name = netlist.plain(match.group(1)).replace("\\", "")
                places[name] = (match.group(2), float(match.group(3)) / units, float(match.group(4)) / units)
    if not places:
        fail(f"no placed cells in {def_path}")
    return places


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def mean(points):
    return (sum(point[0] for point in points) / len(points), sum(point[1] for point in points) / len(points))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--map", required=True, help="the mapped change, from spare_map.py")
    parser.add_argument("--netlist", required=True, help="routed netlist of the start")
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF of the start")
    parser.add_argument("--prefix", default="spare_", help="name prefix of the spare cells")
    parser.add_argument("--timed", nargs="*", default=[], help="pins whose new fan-in counts as release 2.0's nets")
    parser.add_argument("--commands", required=True, help="Tcl commands for the layout session")
    parser.add_argument("--record", required=True, help="table of the spares used")
    args = parser.parse_args()

    change = json.load(open(args.map))
    places = read_places(args.def_path)
    print(f"spare_pick: {len(places)} placed cells read from {args.def_path}")

    # Cells on each existing net
    module = netlist.read(args.netlist)
    module = module[next(iter(module))]
    cells_on = {}
    for cell, name, pins in module.instances:
        name = netlist.plain(name)
        for pin, nets in pins.items():
            cells_on.setdefault(nets[0], set()).add(name)

    # Free spares of each kind, flops and ties aside
    free = {}
    for name, (master, x, y) in places.items():
        if name.startswith(args.prefix) and master in change["kinds"]:
            free.setdefault(master, []).append(name)
    for master, count in change["kinds"].items():
        if len(free.get(master, [])) < count:
            fail(f"the change needs {count} {master}, the layout has {len(free.get(master, []))} spares")

    # Fixed points of each gate: the cells of the existing nets that it joins, and the pins that it takes over
    gates = change["gates"]
    fixed = {}
    links = {}
    for gate in gates:
        points = []
        for pin, connection in gate["pins"].items():
            if "net" in connection:
                net = connection["net"]
                drivers = [cell for cell in cells_on.get(net, ()) if cell in places and not cell.startswith(args.prefix)]
                if not drivers:
                    fail(f"net {net} joins no placed cell")
                points += [places[cell][1:] for cell in drivers]
            if "to" in connection:
                cell = connection["to"].rsplit("/", 1)[0]
                if cell not in places:
                    fail(f"no placed cell {cell}")
                points.append(places[cell][1:])
            if "new" in connection:
                links.setdefault(connection["new"], []).append(gate["gate"])
        fixed[gate["gate"]] = points

    # Let each gate settle at the mean of its fixed points and the gates that it joins
    where = {gate["gate"]: mean(fixed[gate["gate"]]) if fixed[gate["gate"]] else None for gate in gates}
    for _ in range(ROUNDS):
        for gate in gates:
            name = gate["gate"]
            points = list(fixed[name])
            for connection in gate["pins"].values():
                for other in links.get(connection.get("new"), []):
                    if other != name and where[other] is not None:
                        points.append(where[other])
            if points:
                where[name] = mean(points)
    if any(point is None for point in where.values()):
        fail("a gate joins no placed cell, even through other gates")

    # Take the nearest free spare of each gate's kind, the gates with the nearest choice first
    chosen = {}
    pending = list(gates)
    while pending:
        best = None
        for gate in pending:
            for spare in free[gate["cell"]]:
                cost = distance(where[gate["gate"]], places[spare][1:])
                if best is None or cost < best[0]:
                    best = (cost, gate, spare)
        cost, gate, spare = best
        chosen[gate["gate"]] = spare
        free[gate["cell"]].remove(spare)
        pending.remove(gate)

    # Then move single gates to other free spares of their kind while that shortens the nets that the
    # change touches, each net counted by the half perimeter of all its cells. A pin that the change
    # takes over leaves its old net for the new one. Release 2.0's nets count EXISTING_WEIGHT times,
    # since they carry its timed paths, the address decode into the read data among them, and so do
    # the new nets into a pin on such a path (--timed).
    pin_net = {}
    for cell, name, pins in module.instances:
        for pin, nets in pins.items():
            pin_net[f"{netlist.plain(name)}/{pin}"] = nets[0]
    members = {}
    fixed_points = {}
    for gate in gates:
        for connection in gate["pins"].values():
            net = connection.get("net") or connection["new"]
            members.setdefault(net, set()).add(gate["gate"])
            if net not in fixed_points:
                cells = {cell for cell in cells_on.get(net, ()) if cell in places and not cell.startswith(args.prefix)}
                fixed_points[net] = cells
            if "to" in connection:
                cell = connection["to"].rsplit("/", 1)[0]
                fixed_points[net].add(cell)
                old = pin_net.get(connection["to"])
                if old is None:
                    fail(f"no pin {connection['to']} in {args.netlist}")
                fixed_points.setdefault(old, {c for c in cells_on.get(old, ()) if c in places
                                              and not c.startswith(args.prefix)}).discard(cell)

    def net_length(net):
        points = [places[cell][1:] for cell in fixed_points[net]] + [places[chosen[gate]][1:] for gate in members[net]]
        xs = [point[0] for point in points]
        ys = [point[1] for point in points]
        return max(xs) - min(xs) + max(ys) - min(ys)

    existing = {connection["net"] for gate in gates for connection in gate["pins"].values() if "net" in connection}

    # New nets that lead into a timed pin count as release 2.0's too
    driver_of = {}
    for gate in gates:
        if "new" in gate["pins"]["Y"]:
            driver_of[gate["pins"]["Y"]["new"]] = gate
    leads = [gate for gate in gates for connection in gate["pins"].values() if connection.get("to") in args.timed]
    while leads:
        gate = leads.pop()
        for pin, connection in gate["pins"].items():
            if "new" in connection and connection["new"] not in existing:
                existing.add(connection["new"])
                if connection["new"] in driver_of and pin != "Y":
                    leads.append(driver_of[connection["new"]])

    def weight(net):
        return EXISTING_WEIGHT if net in existing else 1

    def total_cost():
        return sum(net_length(net) * weight(net) for net in members)

    # Move a gate to another spare of its kind; where that spare is taken, its gate moves to its own
    # best free spare, so that two gates can trade for a better whole
    for _ in range(ROUNDS):
        improved = False
        for gate in gates:
            name = gate["gate"]
            kind = gate["cell"]
            holder = {chosen[other["gate"]]: other["gate"] for other in gates if other["cell"] == kind}
            best = (total_cost(), None)
            for spare in free[kind] + [spare for spare in holder if spare != chosen[name]]:
                saved = dict(chosen)
                other = holder.get(spare)
                chosen[name] = spare
                if other:
                    pool = [item for item in free[kind] if item != spare] + [saved[name]]
                    options = []
                    for item in pool:
                        chosen[other] = item
                        options.append((total_cost(), item))
                    cost, item = min(options)
                    chosen[other] = item
                else:
                    cost = total_cost()
                if cost < best[0] - 1e-6:
                    best = (cost, dict(chosen))
                chosen.clear()
                chosen.update(saved)
            if best[1]:
                chosen.clear()
                chosen.update(best[1])
                taken = set(chosen.values())
                free[kind] = [spare for spare in places if spare.startswith(args.prefix) and places[spare][0] == kind
                              and spare not in taken]
                improved = True
        if not improved:
            break
    total = sum(net_length(net) for net in members)
    print(f"spare_pick: the touched nets span {total:.0f} um by half perimeter")

    # Commands for the layout session and the record
    commands = ["# Spare cells of the change, chosen by flow/eco/spare_pick.py (generated)"]
    record = ["spare\tcell\tgate\tfunction\tx_um\ty_um\testimate_um"]
    for gate in gates:
        spare = chosen[gate["gate"]]
        master, x, y = places[spare]
        points = list(fixed[gate["gate"]])
        for connection in gate["pins"].values():
            for other in links.get(connection.get("new"), []):
                if other != gate["gate"]:
                    points.append(places[chosen[other]][1:])
        estimate = sum(distance((x, y), point) for point in points)
        commands.append(f"eco_spare {spare} {gate['cell']}")
        inputs = []
        for pin, connection in sorted(gate["pins"].items()):
            net = connection.get("net") or connection["new"]
            commands.append(f"eco_pin {spare} {pin} {{{net}}}")
            if "to" in connection:
                cell, target_pin = connection["to"].rsplit("/", 1)
                commands.append(f"eco_move {{{cell}}} {target_pin} {{{net}}}")
            if pin != "Y":
                inputs.append(net)
        output = gate["pins"]["Y"]
        function = f"{gate['cell'].split('_')[1]}({', '.join(inputs)}) -> {output.get('to', output.get('new'))}"
        record.append(f"{spare}\t{master}\t{gate['gate']}\t{function}\t{x:.2f}\t{y:.2f}\t{estimate:.0f}")
    with open(args.commands, "w") as handle:
        handle.write("\n".join(commands) + "\n")
    with open(args.record, "w") as handle:
        handle.write("\n".join(record) + "\n")
    for line in record[1:]:
        print("spare_pick: " + line.replace("\t", "  "))
    print(f"spare_pick: {len(gates)} spares chosen, commands in {args.commands}")


if __name__ == "__main__":
    main()
